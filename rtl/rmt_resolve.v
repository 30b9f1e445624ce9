module rmt_resolve (
  input  wire        r4_clk,
  input  wire [3:0]  r3_subif_hit,
  input  wire [47:0] r3_subif_interface,
  input  wire [39:0] r3_subif_vrf,
  input  wire [3:0]  r3_subif_l3_enable,
  input  wire        r3_default_valid,
  input  wire [11:0] r3_default_interface,
  input  wire [9:0]  r3_default_vrf,
  input  wire        r3_default_l3_enable,
  input  wire [1:0]  r3_mac_hit,
  input  wire [19:0] r3_mac_vrf,
  input  wire        r3_masked_hit,
  input  wire [3:0]  r3_masked_index,
  input  wire        r3_masked_override,
  input  wire [9:0]  r3_masked_vrf,
  output reg  [11:0] r4_interface,
  output reg  [9:0]  r4_vrf,
  output reg         r4_l3_enable,
  output reg         r4_interface_found,
  output reg         r4_subif_hit,
  output reg  [1:0]  r4_subif_way,
  output reg         r4_default_hit,
  output reg         r4_exact_hit,
  output reg         r4_exact_way,
  output reg         r4_masked_hit,
  output reg  [3:0]  r4_masked_index,
  output reg         r4_masked_override,
  output reg         r4_mac_from_masked,
  output reg  [9:0]  r4_mac_vrf
);

  // subinterface way select, lowest way first
  wire subif_hit   = |r3_subif_hit;
  wire default_hit = ~subif_hit & r3_default_valid;

  reg [1:0]  subif_way;
  reg [11:0] selected_interface;
  reg [9:0]  selected_vrf;
  reg        selected_l3_enable;

  always @* begin
    subif_way = 2'd0;
    selected_interface = 12'd0;
    selected_vrf = 10'd0;
    selected_l3_enable = 1'b0;
    if (r3_subif_hit[0]) begin
      selected_interface = r3_subif_interface[11:0];
      selected_vrf = r3_subif_vrf[9:0];
      selected_l3_enable = r3_subif_l3_enable[0];
    end else if (r3_subif_hit[1]) begin
      subif_way = 2'd1;
      selected_interface = r3_subif_interface[23:12];
      selected_vrf = r3_subif_vrf[19:10];
      selected_l3_enable = r3_subif_l3_enable[1];
    end else if (r3_subif_hit[2]) begin
      subif_way = 2'd2;
      selected_interface = r3_subif_interface[35:24];
      selected_vrf = r3_subif_vrf[29:20];
      selected_l3_enable = r3_subif_l3_enable[2];
    end else if (r3_subif_hit[3]) begin
      subif_way = 2'd3;
      selected_interface = r3_subif_interface[47:36];
      selected_vrf = r3_subif_vrf[39:30];
      selected_l3_enable = r3_subif_l3_enable[3];
    end else if (r3_default_valid) begin
      selected_interface = r3_default_interface;
      selected_vrf = r3_default_vrf;
      selected_l3_enable = r3_default_l3_enable;
    end
  end

  // exact router-mac, way 0 first
  wire       exact_hit = |r3_mac_hit;
  wire       exact_way = ~r3_mac_hit[0] & r3_mac_hit[1];
  wire [9:0] exact_vrf = r3_mac_hit[0] ? r3_mac_vrf[9:0] : r3_mac_vrf[19:10];

  // an exact hit wins over a masked hit
  wire       mac_from_masked = r3_masked_hit & ~exact_hit;
  wire [9:0] mac_vrf         = mac_from_masked ? r3_masked_vrf : exact_vrf;

  always @(posedge r4_clk) begin
    r4_interface <= selected_interface;
    r4_vrf <= selected_vrf;
    r4_l3_enable <= selected_l3_enable;
    r4_interface_found <= subif_hit | r3_default_valid;
    r4_subif_hit <= subif_hit;
    r4_subif_way <= subif_way;
    r4_default_hit <= default_hit;
    r4_exact_hit <= exact_hit;
    r4_exact_way <= exact_way;
    r4_masked_hit <= r3_masked_hit;
    r4_masked_index <= r3_masked_index;
    r4_masked_override <= r3_masked_override;
    r4_mac_from_masked <= mac_from_masked;
    r4_mac_vrf <= mac_vrf;
  end

endmodule
