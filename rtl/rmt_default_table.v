module rmt_default_table (
  input  wire        core_clk,
  input  wire        r3_clk,
  input  wire        init_active,
  input  wire [5:0]  init_index,
  input  wire        lookup_enable,
  input  wire [5:0]  lookup_address,
  input  wire        command_select,
  input  wire        command_write,
  input  wire [5:0]  command_index,
  input  wire [27:0] command_data,
  input  wire [5:0]  r2_source_port,
  output wire [27:0] read_data,
  output reg         r3_valid,
  output reg  [11:0] r3_interface,
  output reg  [9:0]  r3_vrf,
  output reg         r3_l3_enable
);

  // sram pins
  wire        sram_ce    = init_active | lookup_enable | command_select;
  wire        sram_we    = init_active | command_write;
  wire [5:0]  sram_addr  = lookup_enable ? lookup_address : (init_active ? init_index : command_index);

  rmt_sram_64x28 u_sram (
    .clk   (core_clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (command_data),
    .rdata (read_data)
  );

  // same-cycle bypass
  wire        bypass = command_write & (r2_source_port == command_index);
  wire        valid  = bypass ? command_data[27] : read_data[27];
  wire [22:0] fields = bypass ? command_data[22:0] : read_data[22:0];

  always @(posedge r3_clk) begin
    r3_valid <= valid;
    r3_interface <= fields[11:0];
    r3_vrf <= fields[21:12];
    r3_l3_enable <= fields[22];
  end

endmodule
