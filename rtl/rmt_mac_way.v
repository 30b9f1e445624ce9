module rmt_mac_way (
  input  wire        core_clk,
  input  wire        r2_clk,
  input  wire        r3_clk,
  input  wire        init_active,
  input  wire [7:0]  init_index,
  input  wire        lookup_enable,
  input  wire [7:0]  lookup_address,
  input  wire        command_select,
  input  wire        command_write,
  input  wire [7:0]  command_index,
  input  wire [63:0] command_data,
  input  wire [51:0] r2_key_high,
  input  wire        command_hit,
  output wire [63:0] read_data,
  output reg         r3_hit,
  output reg  [9:0]  r3_vrf
);

  // sram pins
  wire        sram_ce    = init_active | lookup_enable | command_select;
  wire        sram_we    = init_active | command_write;
  wire [7:0]  sram_addr  = lookup_enable ? lookup_address : (init_active ? init_index : command_index);

  rmt_sram_256x64 u_sram (
    .clk   (core_clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (command_data),
    .rdata (read_data)
  );

  reg [7:0] r2_address;

  always @(posedge r2_clk) begin
    r2_address <= lookup_address;
  end

  // same-cycle bypass, the written entry is compared in parallel with the sram read
  wire       bypass = command_write & (r2_address == command_index);
  wire [9:0] vrf    = bypass ? command_data[61:52] : read_data[61:52];

  // key bits 7:0 are implied by the index
  wire sram_hit = read_data[63] & (read_data[51:0] == r2_key_high);
  wire hit      = bypass ? command_hit : sram_hit;

  always @(posedge r3_clk) begin
    r3_hit <= hit;
    r3_vrf <= vrf;
  end

endmodule
