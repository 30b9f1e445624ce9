module rmt_merge (
  input  wire        core_clk,
  input  wire        r5_clk,
  input  wire        rst_q,
  input  wire        r4_valid,
  input  wire        r4_init,
  input  wire [11:0] r4_interface,
  input  wire [9:0]  r4_vrf,
  input  wire        r4_l3_enable,
  input  wire        r4_interface_found,
  input  wire        r4_subif_hit,
  input  wire [1:0]  r4_subif_way,
  input  wire        r4_default_hit,
  input  wire        r4_exact_hit,
  input  wire        r4_exact_way,
  input  wire        r4_masked_hit,
  input  wire [3:0]  r4_masked_index,
  input  wire        r4_masked_override,
  input  wire        r4_mac_from_masked,
  input  wire [9:0]  r4_mac_vrf,
  output reg  [39:0] r5_result,
  output reg         evt_subif_hit,
  output reg         evt_subif_miss,
  output reg         evt_mac_hit,
  output reg         evt_mac_miss
);

  // l3 decision
  wire mac_hit   = r4_exact_hit | r4_masked_hit;
  wire vrf_match = mac_hit & r4_interface_found & (r4_mac_vrf == r4_vrf);
  wire l3        = vrf_match & r4_l3_enable;

  // exception of a looked-up header, in priority order
  reg [2:0] exception;

  always @* begin
    if (!r4_interface_found) begin
      exception = 3'd3;
    end else if (mac_hit & ~r4_l3_enable) begin
      exception = 3'd1;
    end else if (mac_hit & ~vrf_match) begin
      exception = 3'd2;
    end else begin
      exception = 3'd0;
    end
  end

  wire [39:0] lookup_result = {vrf_match,
                               r4_mac_from_masked,
                               r4_masked_override,
                               r4_masked_index,
                               r4_masked_hit,
                               r4_exact_way,
                               r4_exact_hit,
                               r4_default_hit,
                               r4_subif_way,
                               r4_subif_hit,
                               exception,
                               l3,
                               r4_vrf,
                               r4_interface};

  // an init header carries only its exception code
  wire [39:0] init_result = {14'd0, 3'd4, 23'd0};

  always @(posedge r5_clk) begin
    r5_result <= r4_init ? init_result : lookup_result;
  end

  // counter events, one pair per looked-up header
  wire counted = r4_valid & ~r4_init;

  always @(posedge core_clk) begin
    if (!rst_q) begin
      evt_subif_hit <= 1'b0;
      evt_subif_miss <= 1'b0;
      evt_mac_hit <= 1'b0;
      evt_mac_miss <= 1'b0;
    end else begin
      evt_subif_hit <= counted & r4_subif_hit;
      evt_subif_miss <= counted & ~r4_subif_hit;
      evt_mac_hit <= counted & mac_hit;
      evt_mac_miss <= counted & ~mac_hit;
    end
  end

endmodule
