module rmt_command (
  input  wire        core_clk,
  input  wire        rst_q,
  input  wire        scan_en,
  input  wire        r1_valid,
  input  wire        cmd_valid,
  input  wire        cmd_read,
  input  wire [2:0]  cmd_target,
  input  wire [7:0]  cmd_index,
  input  wire [63:0] cmd_data,
  input  wire [63:0] subif_read_data0,
  input  wire [63:0] subif_read_data1,
  input  wire [63:0] subif_read_data2,
  input  wire [63:0] subif_read_data3,
  input  wire [63:0] mac_read_data0,
  input  wire [63:0] mac_read_data1,
  input  wire [27:0] default_read_data,
  input  wire [63:0] masked_read_data,
  output wire [6:0]  command_select,
  output wire [7:0]  command_write,
  output reg  [7:0]  cmd_index_q,
  output reg  [63:0] cmd_data_q,
  output wire        masked_read,
  output wire        init_active,
  output reg  [7:0]  init_index,
  output reg         init_done,
  output reg         cmd_ack,
  output reg         rsp_valid,
  output reg  [63:0] rsp_data
);

  // table initialization
  wire init_done_next = rst_q & (init_done | (init_index == 8'd255));

  assign init_active = rst_q & ~init_done;

  // command register
  reg       cmd_valid_q;
  reg       cmd_read_q;
  reg [2:0] cmd_target_q;

  // the data register holds zeros while the tables initialize, so every macro takes its
  // write data from this one bus without a gate of its own
  always @(posedge core_clk) begin
    cmd_valid_q <= cmd_valid;
    cmd_read_q <= cmd_read;
    cmd_target_q <= cmd_target;
    cmd_index_q <= cmd_index;
    cmd_data_q <= {64{init_done_next}} & cmd_data;
  end

  always @(posedge core_clk) begin
    if (!rst_q) begin
      init_index <= 8'd0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_index <= init_index + 8'd1;
      if (init_index == 8'd255) begin
        init_done <= 1'b1;
      end
    end
  end

  // execution in an idle slot
  reg busy;

  wire execute = rst_q & init_done & cmd_valid_q & ~r1_valid & ~busy;

  wire [7:0] target_decode = 8'd1 << cmd_target_q;

  assign command_select = {7{execute}} & target_decode[6:0];
  assign command_write  = {8{execute & ~cmd_read_q}} & target_decode;

  // busy until cmd_valid has been seen low
  always @(posedge core_clk) begin
    if (!rst_q) begin
      busy <= 1'b0;
      cmd_ack <= 1'b0;
    end else begin
      cmd_ack <= execute;
      if (execute) begin
        busy <= 1'b1;
      end else if (!cmd_valid_q) begin
        busy <= 1'b0;
      end
    end
  end

  // read response, the sram data arrives one cycle after the slot
  reg       read_pending;
  reg [2:0] read_target_q;

  always @(posedge core_clk) begin
    if (!rst_q) begin
      read_pending <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      read_pending <= execute & cmd_read_q;
      rsp_valid <= read_pending;
    end
  end

  always @(posedge core_clk) begin
    read_target_q <= cmd_target_q;
  end

  // a read of the masked entries executes: the table registers the addressed word at the edge
  // that ends the cycle, as an sram registers its read data
  assign masked_read = execute & cmd_read_q & target_decode[7];

  // read data, gated per table and collected west to east in the order of the macro pairs,
  // so that one 64-bit bus runs along the band instead of every way meeting at one mux.
  // the partial words are kept through synthesis, which would otherwise regroup the tables.
  wire [7:0] read_select = 8'd1 << read_target_q;

  (* keep *)
  wire [63:0] west_read_data = ({64{read_select[7]}} & masked_read_data)
                             | ({64{read_select[6]}} & {36'd0, default_read_data});
  (* keep *)
  wire [63:0] pair0_read_data = west_read_data
                              | ({64{read_select[0]}} & subif_read_data0)
                              | ({64{read_select[1]}} & subif_read_data1);
  (* keep *)
  wire [63:0] pair1_read_data = pair0_read_data
                              | ({64{read_select[2]}} & subif_read_data2)
                              | ({64{read_select[3]}} & subif_read_data3);
  wire [63:0] read_data = pair1_read_data
                        | ({64{read_select[4]}} & mac_read_data0)
                        | ({64{read_select[5]}} & mac_read_data1);

  wire rsp_clk;

  rmt_clock_gate u_rsp_gate (
    .clk         (core_clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (rsp_clk)
  );

  always @(posedge rsp_clk) begin
    rsp_data <= read_data;
  end

endmodule
