module rmt_masked_table #(
  parameter MASKED_ENTRIES = 16
) (
  input  wire                         core_clk,
  input  wire                         r3_clk,
  input  wire                         rst_q,
  input  wire                         scan_en,
  input  wire                         command_write,
  input  wire [5:0]                   command_index,
  input  wire [59:0]                  command_data,
  input  wire [59:0]                  r2_key,
  input  wire [5:0]                   read_index,
  output reg  [63:0]                  read_data,
  output reg  [MASKED_ENTRIES-1:0]    r3_hit,
  output wire [MASKED_ENTRIES-1:0]    entry_override,
  output wire [MASKED_ENTRIES*10-1:0] entry_vrf
);

  wire [MASKED_ENTRIES-1:0]    entry_hit;
  wire [MASKED_ENTRIES-1:0]    entry_valid;
  wire [MASKED_ENTRIES*60-1:0] entry_value;
  wire [MASKED_ENTRIES*60-1:0] entry_mask;

  // word select of a write
  wire write_value   = command_write & (command_index[5:4] == 2'd0);
  wire write_mask    = command_write & (command_index[5:4] == 2'd1);
  wire write_control = command_write & (command_index[5:4] == 2'd2);

  // key against a value word being written
  wire [59:0] written_difference = r2_key ^ command_data;

  genvar e;
  generate
    for (e = 0; e < MASKED_ENTRIES; e = e + 1) begin : entry
      wire selected = (command_index[3:0] == e);

      rmt_masked_entry u_masked_entry (
        .core_clk           (core_clk),
        .rst_q              (rst_q),
        .scan_en            (scan_en),
        .write_value        (write_value & selected),
        .write_mask         (write_mask & selected),
        .write_control      (write_control & selected),
        .write_data         (command_data),
        .key                (r2_key),
        .written_difference (written_difference),
        .hit                (entry_hit[e]),
        .value              (entry_value[e*60 +: 60]),
        .mask               (entry_mask[e*60 +: 60]),
        .valid              (entry_valid[e]),
        .override           (entry_override[e]),
        .vrf                (entry_vrf[e*10 +: 10])
      );
    end
  endgenerate

  always @(posedge r3_clk) begin
    r3_hit <= entry_hit;
  end

  // command read, absent entries and word 3 read as zero
  integer i;

  always @* begin
    read_data = 64'd0;
    for (i = 0; i < MASKED_ENTRIES; i = i + 1) begin
      if (read_index[3:0] == i[3:0]) begin
        case (read_index[5:4])
          2'd0: read_data = {4'd0, entry_value[i*60 +: 60]};
          2'd1: read_data = {4'd0, entry_mask[i*60 +: 60]};
          2'd2: read_data = {52'd0, entry_valid[i], entry_override[i], entry_vrf[i*10 +: 10]};
          default: read_data = 64'd0;
        endcase
      end
    end
  end

endmodule
