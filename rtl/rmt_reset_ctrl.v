module rmt_reset_ctrl (
  input  wire       core_clk,
  input  wire       core_rst_n,
  input  wire [7:0] init_done,
  input  wire       flush_req,
  output reg        core_reset,
  output wire [7:0] slice_rst_n,
  output wire       tables_ready,
  output reg        core_ready,
  output wire       flush_ack
);

  // core reset synchronizer and distribution
  wire core_rst_n_sync;

  rmt_sync u_sync_core_rst (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  always @(posedge core_clk) begin
    core_reset <= ~core_rst_n_sync;
  end

  // one register per slice, kept apart so that synthesis does not merge them into one with a long net
  genvar k;

  generate
    for (k = 0; k < 8; k = k + 1) begin : g_slice_reset
      reg rst_n_q;

      (* keep *)
      always @(posedge core_clk) begin
        rst_n_q <= core_rst_n_sync;
      end

      assign slice_rst_n[k] = rst_n_q;
    end
  endgenerate

  // commands and reads are served only after every slice has initialized
  assign tables_ready = ~core_reset & (&init_done);

  always @(posedge core_clk) begin
    core_ready <= tables_ready;
  end

  // fabric reset handshake, core side
  rmt_sync u_sync_flush_req (
    .clk (core_clk),
    .d   (flush_req),
    .q   (flush_ack)
  );

endmodule
