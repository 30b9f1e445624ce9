module rmt_ahb_subordinate (
  input  wire         hclk,
  input  wire         scan_en,
  input  wire         ahb_hresetn,
  input  wire         ahb_hsel,
  input  wire [11:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output reg  [31:0]  ahb_hrdata,
  output reg          ahb_hreadyout,
  output reg          ahb_hresp,

  input  wire         core_ready,
  input  wire [7:0]   init_done,
  input  wire         flush_ack,
  output reg          flush_req,

  output wire         buffer_reset,
  output wire [7:0]   push,
  output wire         push_commit,
  output wire [11:0]  push_command,
  output wire [511:0] write_data,
  input  wire [7:0]   full,
  input  wire [7:0]   nearly_full,

  output reg          req_phase,
  output reg          req_table,
  output reg  [2:0]   req_slice,
  output reg  [1:0]   req_counter,
  input  wire         ack_phase,
  input  wire [63:0]  response_data,
  input  wire         response_error
);

  // must match the slice's parameter
  localparam [4:0] MASKED_ENTRIES = 5'd16;

  // core-domain status
  wire       core_ready_sync;
  wire       flush_ack_sync;
  wire       ack_sync;
  wire [7:0] init_done_sync;

  rmt_sync u_sync_core_ready (
    .clk (hclk),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  rmt_sync u_sync_flush_ack (
    .clk (hclk),
    .d   (flush_ack),
    .q   (flush_ack_sync)
  );

  rmt_sync u_sync_ack (
    .clk (hclk),
    .d   (ack_phase),
    .q   (ack_sync)
  );

  genvar k;

  generate
    for (k = 0; k < 8; k = k + 1) begin : g_init_sync
      rmt_sync u_sync_init_done (
        .clk (hclk),
        .d   (init_done[k]),
        .q   (init_done_sync[k])
      );
    end
  endgenerate

  // the write pointers and the request phase restart with the core, never with the fabric reset
  assign buffer_reset = ~core_ready_sync;

  // fabric reset handshake
  // the request stays up after ahb_hresetn rises until the core has answered it, which covers a reset of any length
  always @(posedge hclk) begin
    if (!ahb_hresetn) begin
      flush_req <= 1'b1;
    end else if (flush_ack_sync) begin
      flush_req <= 1'b0;
    end
  end

  wire flushing = flush_req | flush_ack_sync;

  // address phase decode
  wire       start = ahb_hsel & ahb_hready & ahb_htrans[1];
  wire       global_page = (ahb_haddr[11:6] == 6'd0);
  wire       slice_page = (ahb_haddr[11:10] == 2'd0) & (ahb_haddr[9] ^ ahb_haddr[8]);
  wire [2:0] addr_slice = {ahb_haddr[9], ahb_haddr[7:6]};
  wire [3:0] offset = ahb_haddr[5:2];

  wire hit_config = global_page & (offset == 4'd0);
  wire hit_status = global_page & (offset == 4'd1);
  wire hit_read_hi = global_page & (offset == 4'd2);
  wire hit_wdata_lo = slice_page & (offset == 4'd0);
  wire hit_wdata_hi = slice_page & (offset == 4'd1);
  wire hit_write_cmd = slice_page & (offset == 4'd2);
  wire hit_read_sel = slice_page & (offset == 4'd3);
  wire hit_read_lo = slice_page & (offset == 4'd4);
  wire hit_counter = slice_page & (offset[3:2] == 2'd2);

  wire mapped = hit_config | hit_status | hit_read_hi | hit_wdata_lo | hit_wdata_hi | hit_write_cmd | hit_read_sel | hit_read_lo | hit_counter;
  wire bad_format = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0);
  wire core_write = ahb_hwrite & hit_write_cmd;
  wire core_read = ~ahb_hwrite & (hit_read_lo | hit_counter);
  wire access_bad = bad_format | ~mapped | ((core_write | core_read) & ~core_ready_sync);

  // data phase state
  reg       dp_wdata_lo;
  reg       dp_wdata_hi;
  reg       dp_read_sel;
  reg       dp_status;
  reg       dp_write_cmd;
  reg       dp_read;
  reg       dp_table;
  reg       dp_sent;
  reg [2:0] dp_slice;
  reg [1:0] dp_counter;

  wire error_first = ~ahb_hreadyout & ahb_hresp;
  wire stalled = ~ahb_hreadyout & ~ahb_hresp;
  wire data_end = ahb_hreadyout;

  // buffer room, counting a push at this edge
  wire [7:0] room = ~full & ~(push & nearly_full);
  wire       room_addr = room[addr_slice];
  wire       room_dp = ~full[dp_slice];

  wire stall_abort = stalled & ~core_ready_sync;
  wire grant_write = stalled & dp_write_cmd & core_ready_sync & ~flushing & room_dp;
  wire send = stalled & dp_read & ~dp_sent & core_ready_sync & ~flushing & (~dp_table | room_dp);
  wire done = stalled & dp_read & dp_sent & core_ready_sync & (ack_sync == req_phase);
  wire done_error = done & response_error;
  wire new_error = data_end & start & access_bad;
  wire error_set = new_error | stall_abort | done_error;

  // pushes
  // ahb_hresetn may fall at any moment, so it stays out of the next state of every register that keeps its value
  // through a fabric reset: the request register, and the buffers' storage and write pointers. A push writes its
  // storage word at this edge whatever the port; the port decides, in one register of each buffer, whether the
  // write pointer takes the word at the next edge (see rmt_cmd_buffer). A request goes out whatever the port, and
  // the flush that the reset starts discards it.
  wire       push_write = data_end & dp_write_cmd;
  wire       push_read = send & dp_table;
  wire [7:0] slice_select = 8'd1 << dp_slice;

  assign push = {8{push_write | push_read}} & slice_select;
  assign push_commit = ahb_hresetn;

  // registers
  reg  [31:0]  read_hi;
  reg          access_error;
  wire [255:0] wdata_lo_value;
  wire [255:0] wdata_hi_value;
  wire [87:0]  read_sel_value;

  // clock gates open for a write, and for the reset so that it reaches the registers
  wire [31:0] write_word = {32{ahb_hresetn}} & ahb_hwdata;

  generate
    for (k = 0; k < 8; k = k + 1) begin : g_slice_regs
      reg  [31:0] wdata_lo;
      reg  [31:0] wdata_hi;
      reg  [10:0] read_sel;
      wire        write_here = data_end & (dp_slice == k);
      wire        wdata_lo_clk;
      wire        wdata_hi_clk;
      wire        read_sel_clk;

      rmt_clock_gate u_wdata_lo_gate (
        .clk         (hclk),
        .enable      (~ahb_hresetn | (write_here & dp_wdata_lo)),
        .test_enable (scan_en),
        .gated_clk   (wdata_lo_clk)
      );

      rmt_clock_gate u_wdata_hi_gate (
        .clk         (hclk),
        .enable      (~ahb_hresetn | (write_here & dp_wdata_hi)),
        .test_enable (scan_en),
        .gated_clk   (wdata_hi_clk)
      );

      rmt_clock_gate u_read_sel_gate (
        .clk         (hclk),
        .enable      (~ahb_hresetn | (write_here & dp_read_sel)),
        .test_enable (scan_en),
        .gated_clk   (read_sel_clk)
      );

      always @(posedge wdata_lo_clk) begin
        wdata_lo <= write_word;
      end

      always @(posedge wdata_hi_clk) begin
        wdata_hi <= write_word;
      end

      always @(posedge read_sel_clk) begin
        read_sel <= write_word[10:0];
      end

      assign wdata_lo_value[32 * k +: 32] = wdata_lo;
      assign wdata_hi_value[32 * k +: 32] = wdata_hi;
      assign read_sel_value[11 * k +: 11] = read_sel;
      assign write_data[64 * k +: 64] = {wdata_hi, wdata_lo};
    end
  endgenerate

  // target and index of a table read
  reg [10:0] read_sel_pushed;
  integer    j;

  always @* begin
    read_sel_pushed = 11'd0;
    for (j = 0; j < 8; j = j + 1) begin
      if (dp_slice == j[2:0]) begin
        read_sel_pushed = read_sel_pushed | read_sel_value[11 * j +: 11];
      end
    end
  end

  assign push_command = push_read ? {1'b1, read_sel_pushed} : {1'b0, ahb_hwdata[10:0]};

  // status, write one to clear
  wire status_write = data_end & dp_status;
  wire access_error_next = error_set | (access_error & ~(status_write & ahb_hwdata[16]));

  always @(posedge hclk) begin
    if (!ahb_hresetn) begin
      access_error <= 1'b0;
    end else begin
      access_error <= access_error_next;
    end
  end

  // read data of registers that answer without wait state
  wire [31:0] config_word = {20'd0, 4'd8, 3'd0, MASKED_ENTRIES};
  wire [31:0] status_word = {15'd0, access_error_next, 8'd0, init_done_sync};
  reg  [31:0] slice_word;
  integer     n;

  always @* begin
    slice_word = 32'd0;
    for (n = 0; n < 8; n = n + 1) begin
      if (addr_slice == n[2:0]) begin
        slice_word = slice_word | ({32{hit_wdata_lo}} & wdata_lo_value[32 * n +: 32]);
        slice_word = slice_word | ({32{hit_wdata_hi}} & wdata_hi_value[32 * n +: 32]);
        slice_word = slice_word | {21'd0, {11{hit_read_sel}} & read_sel_value[11 * n +: 11]};
      end
    end
  end

  // a read right behind a write of the same register returns the data written at this edge
  wire rewrite = data_end & (dp_slice == addr_slice) & ((dp_wdata_lo & hit_wdata_lo) | (dp_wdata_hi & hit_wdata_hi) | (dp_read_sel & hit_read_sel));
  wire [31:0] rewrite_word = hit_read_sel ? {21'd0, ahb_hwdata[10:0]} : ahb_hwdata;

  wire [31:0] read_value = rewrite ? rewrite_word
                         : ({32{hit_config}} & config_word)
                         | ({32{hit_status}} & status_word)
                         | ({32{hit_read_hi}} & read_hi)
                         | slice_word;

  // transfer control
  always @(posedge hclk) begin
    if (!ahb_hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= 32'd0;
      read_hi <= 32'd0;
      dp_wdata_lo <= 1'b0;
      dp_wdata_hi <= 1'b0;
      dp_read_sel <= 1'b0;
      dp_status <= 1'b0;
      dp_write_cmd <= 1'b0;
      dp_read <= 1'b0;
      dp_table <= 1'b0;
      dp_sent <= 1'b0;
      dp_slice <= 3'd0;
      dp_counter <= 2'd0;
    end else if (error_first) begin
      ahb_hreadyout <= 1'b1;
    end else if (stalled) begin
      if (stall_abort | done_error) begin
        ahb_hresp <= 1'b1;
        dp_write_cmd <= 1'b0;
        dp_read <= 1'b0;
        dp_sent <= 1'b0;
      end else if (grant_write) begin
        ahb_hreadyout <= 1'b1;
      end else if (done) begin
        ahb_hreadyout <= 1'b1;
        ahb_hrdata <= response_data[31:0];
        read_hi <= response_data[63:32];
        dp_read <= 1'b0;
        dp_sent <= 1'b0;
      end else if (send) begin
        dp_sent <= 1'b1;
      end
    end else if (start) begin
      dp_slice <= addr_slice;
      dp_counter <= offset[1:0];
      dp_table <= hit_read_lo;
      if (access_bad) begin
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b1;
        dp_wdata_lo <= 1'b0;
        dp_wdata_hi <= 1'b0;
        dp_read_sel <= 1'b0;
        dp_status <= 1'b0;
        dp_write_cmd <= 1'b0;
        dp_read <= 1'b0;
      end else begin
        ahb_hreadyout <= ~core_read & ~(core_write & (flushing | ~room_addr));
        ahb_hresp <= 1'b0;
        dp_wdata_lo <= ahb_hwrite & hit_wdata_lo;
        dp_wdata_hi <= ahb_hwrite & hit_wdata_hi;
        dp_read_sel <= ahb_hwrite & hit_read_sel;
        dp_status <= ahb_hwrite & hit_status;
        dp_write_cmd <= core_write;
        dp_read <= core_read;
        if (!ahb_hwrite) begin
          ahb_hrdata <= read_value;
        end
      end
    end else begin
      ahb_hresp <= 1'b0;
      dp_wdata_lo <= 1'b0;
      dp_wdata_hi <= 1'b0;
      dp_read_sel <= 1'b0;
      dp_status <= 1'b0;
      dp_write_cmd <= 1'b0;
      dp_read <= 1'b0;
    end
  end

  // request register, held while the core works on it
  always @(posedge hclk) begin
    if (buffer_reset) begin
      req_phase <= 1'b0;
    end else if (send) begin
      req_phase <= ~req_phase;
    end
  end

  always @(posedge hclk) begin
    if (send) begin
      req_table <= dp_table;
      req_slice <= dp_slice;
      req_counter <= dp_counter;
    end
  end

endmodule
