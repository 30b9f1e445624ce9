module rmt_masked_entry (
  input  wire        core_clk,
  input  wire        rst_q,
  input  wire        scan_en,
  input  wire        write_value,
  input  wire        write_mask,
  input  wire        write_control,
  input  wire [59:0] write_data,
  input  wire [59:0] key,
  input  wire [59:0] written_difference,
  output wire        hit,
  output reg  [59:0] value,
  output reg  [59:0] mask,
  output reg         valid,
  output reg         override,
  output reg  [9:0]  vrf
);

  // word clock gates
  wire value_clk;
  wire mask_clk;
  wire control_clk;

  rmt_clock_gate u_value_gate (
    .clk         (core_clk),
    .enable      (write_value),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  rmt_clock_gate u_mask_gate (
    .clk         (core_clk),
    .enable      (write_mask),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  // the reset opens the control gate too, so a valid entry never survives a reset
  rmt_clock_gate u_control_gate (
    .clk         (core_clk),
    .enable      (write_control | ~rst_q),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always @(posedge value_clk) begin
    value <= write_data;
  end

  always @(posedge mask_clk) begin
    mask <= write_data;
  end

  always @(posedge control_clk) begin
    if (!rst_q) begin
      valid <= 1'b0;
      override <= 1'b0;
      vrf <= 10'd0;
    end else begin
      valid <= write_data[11];
      override <= write_data[10];
      vrf <= write_data[9:0];
    end
  end

  // stored words and each word being written are compared in parallel, so the
  // bypass select drives only the final mux
  wire [59:0] stored_difference = key ^ value;

  wire stored_match        = ~|(stored_difference & mask);
  wire written_value_match = ~|(written_difference & mask);
  wire written_mask_match  = ~|(stored_difference & write_data);

  reg compare_match;

  always @* begin
    if (write_value) begin
      compare_match = written_value_match;
    end else if (write_mask) begin
      compare_match = written_mask_match;
    end else begin
      compare_match = stored_match;
    end
  end

  wire compare_valid = write_control ? write_data[11] : valid;

  assign hit = compare_valid & compare_match;

endmodule
