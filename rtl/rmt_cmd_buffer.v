module rmt_cmd_buffer (
  input  wire        scan_en,

  input  wire        hclk,
  input  wire        buffer_reset,
  input  wire        push,
  input  wire        push_commit,
  input  wire [11:0] push_command,
  input  wire [63:0] push_data,
  output wire        full,
  output wire        nearly_full,

  input  wire        core_clk,
  input  wire        core_reset,
  input  wire        tables_ready,
  input  wire        flush_ack,
  output reg         cmd_valid,
  output reg         cmd_read,
  output reg  [2:0]  cmd_target,
  output reg  [7:0]  cmd_index,
  output reg  [63:0] cmd_data,
  input  wire        cmd_ack,
  input  wire        rsp_valid,
  output wire        rsp_keep
);

  // write pointer
  // A push writes the storage word at the free slot at its edge, and the pointer takes the word one edge later,
  // when the push was committed: push_commit (the fabric reset's port, which may fall at any moment) reaches only
  // the one register write_pending, so the pointer registers and the storage gates never sample the port, and the
  // pointer never moves without its word. A word written but not committed lies beyond the pointer, where the
  // next push writes it again before its own commit.
  reg  [2:0] write_gray;
  reg        write_pending;
  wire [2:0] write_bin = {write_gray[2], write_gray[2] ^ write_gray[1], write_gray[2] ^ write_gray[1] ^ write_gray[0]};
  wire [2:0] write_bin_next = write_bin + 3'd1;
  wire [2:0] write_slot = write_bin + {2'd0, write_pending};
  wire       store = push & ~full;

  always @(posedge hclk) begin
    if (buffer_reset) begin
      write_gray <= 3'd0;
    end else if (write_pending) begin
      write_gray <= write_bin_next ^ {1'b0, write_bin_next[2:1]};
    end
  end

  always @(posedge hclk) begin
    write_pending <= ~buffer_reset & store & push_commit;
  end

  // storage words, written in the hclk domain
  wire [303:0] words;

  genvar i;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_word
      wire       word_clk;
      reg [75:0] word;

      rmt_clock_gate u_word_gate (
        .clk         (hclk),
        .enable      (store & (write_slot[1:0] == i)),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always @(posedge word_clk) begin
        word <= {push_command, push_data};
      end

      assign words[76 * i +: 76] = word;
    end
  endgenerate

  // pointer crossings
  wire [2:0] read_gray_sync;
  wire [2:0] write_gray_sync;
  reg  [2:0] read_gray;

  generate
    for (i = 0; i < 3; i = i + 1) begin : g_pointer_sync
      rmt_sync u_sync_read (
        .clk (hclk),
        .d   (read_gray[i]),
        .q   (read_gray_sync[i])
      );

      rmt_sync u_sync_write (
        .clk (core_clk),
        .d   (write_gray[i]),
        .q   (write_gray_sync[i])
      );
    end
  endgenerate

  // fill level seen from the hclk side, a push counted from the edge after it
  wire [2:0] read_bin_sync = {read_gray_sync[2], read_gray_sync[2] ^ read_gray_sync[1], read_gray_sync[2] ^ read_gray_sync[1] ^ read_gray_sync[0]};
  wire [2:0] fill = write_slot - read_bin_sync;

  assign full = fill[2];
  assign nearly_full = (fill == 3'd3);

  // read pointer
  // while the core side cannot execute commands the read pointer follows the write pointer, so the buffer
  // drains with neither pointer moving back and no stale word can look valid
  wire       catch_up = ~tables_ready | flush_ack;
  wire [2:0] read_bin = {read_gray[2], read_gray[2] ^ read_gray[1], read_gray[2] ^ read_gray[1] ^ read_gray[0]};
  wire [2:0] read_bin_next = read_bin + 3'd1;
  wire       empty = (read_gray == write_gray_sync);
  wire       move = ~catch_up & ~cmd_valid & ~empty;

  always @(posedge core_clk) begin
    if (catch_up) begin
      read_gray <= write_gray_sync;
    end else if (move) begin
      read_gray <= read_bin_next ^ {1'b0, read_bin_next[2:1]};
    end
  end

  // command register
  reg  [75:0] head;
  wire        command_clk;
  integer     j;

  always @* begin
    head = 76'd0;
    for (j = 0; j < 4; j = j + 1) begin
      if (read_bin[1:0] == j[1:0]) begin
        head = head | words[76 * j +: 76];
      end
    end
  end

  rmt_clock_gate u_command_gate (
    .clk         (core_clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always @(posedge command_clk) begin
    cmd_read <= head[75];
    cmd_target <= head[74:72];
    cmd_index <= head[71:64];
    cmd_data <= head[63:0];
  end

  // cleared the cycle after cmd_ack, so cmd_valid drops for a cycle between commands
  always @(posedge core_clk) begin
    if (core_reset) begin
      cmd_valid <= 1'b0;
    end else if (move) begin
      cmd_valid <= 1'b1;
    end else if (cmd_ack) begin
      cmd_valid <= 1'b0;
    end
  end

  // reads cut off by a fabric reset
  reg read_outstanding;
  reg read_discard;

  always @(posedge core_clk) begin
    if (core_reset) begin
      read_outstanding <= 1'b0;
    end else if (move & head[75]) begin
      read_outstanding <= 1'b1;
    end else if (rsp_valid) begin
      read_outstanding <= 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (core_reset) begin
      read_discard <= 1'b0;
    end else if (rsp_valid) begin
      read_discard <= 1'b0;
    end else if (flush_ack & read_outstanding) begin
      read_discard <= 1'b1;
    end
  end

  assign rsp_keep = rsp_valid & ~read_discard;

endmodule
