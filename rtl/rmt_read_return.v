module rmt_read_return (
  input  wire         core_clk,
  input  wire         scan_en,
  input  wire         tables_ready,
  input  wire         flush_ack,

  input  wire         req_phase,
  input  wire         req_table,
  input  wire [2:0]   req_slice,
  input  wire [1:0]   req_counter,
  output reg          ack_phase,

  input  wire [7:0]   rsp_keep,
  input  wire [511:0] rsp_data,
  output reg  [2:0]   select_slice,
  output reg  [1:0]   select_counter,
  input  wire [47:0]  count,

  output reg  [63:0]  response_data,
  output reg          response_error
);

  wire req_sync;

  rmt_sync u_sync_req (
    .clk (core_clk),
    .d   (req_phase),
    .q   (req_sync)
  );

  // request capture
  // the request fields are held in the hclk domain until the acknowledge and are sampled only after the
  // synchronized phase has moved
  reg seen_phase;
  reg read_table;

  wire quiet = ~tables_ready | flush_ack;
  wire waiting = seen_phase ^ ack_phase;
  wire start = ~quiet & ~waiting & (req_sync ^ seen_phase);

  always @(posedge core_clk) begin
    if (start) begin
      read_table <= req_table;
      select_slice <= req_slice;
      select_counter <= req_counter;
    end
  end

  // completion
  wire load_count = ~quiet & waiting & ~read_table;
  wire load_table = ~quiet & waiting & read_table & rsp_keep[select_slice];
  wire load_error = ~tables_ready & (req_sync ^ ack_phase);
  wire load = load_count | load_table | load_error;

  // a fabric reset realigns both phases, a core reset does the same and reports an error
  always @(posedge core_clk) begin
    if (quiet) begin
      seen_phase <= req_sync;
      ack_phase <= req_sync;
    end else begin
      if (start) begin
        seen_phase <= req_sync;
      end
      if (load_count | load_table) begin
        ack_phase <= seen_phase;
      end
    end
  end

  // response register, held until the next request
  wire response_clk;

  rmt_clock_gate u_response_gate (
    .clk         (core_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  reg [63:0] table_data;
  integer    j;

  always @* begin
    table_data = 64'd0;
    for (j = 0; j < 8; j = j + 1) begin
      if (select_slice == j[2:0]) begin
        table_data = table_data | rsp_data[64 * j +: 64];
      end
    end
  end

  always @(posedge response_clk) begin
    response_error <= load_error;
    if (read_table) begin
      response_data <= table_data;
    end else begin
      response_data <= {16'd0, count};
    end
  end

endmodule
