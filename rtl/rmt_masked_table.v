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
  input  wire                         read_capture,
  output wire [63:0]                  read_data,
  output wire                         r3_hit,
  output reg  [3:0]                   r3_index,
  output wire                         r3_override,
  output reg  [9:0]                   r3_vrf
);

  wire [MASKED_ENTRIES-1:0]    entry_hit;
  wire [MASKED_ENTRIES-1:0]    entry_valid;
  wire [MASKED_ENTRIES-1:0]    entry_override;
  wire [MASKED_ENTRIES*10-1:0] entry_vrf;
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

  reg [MASKED_ENTRIES-1:0] r3_entry_hit;

  always @(posedge r3_clk) begin
    r3_entry_hit <= entry_hit;
  end

  // s3 priority, lowest entry first. the select sits beside the entries, so only the
  // winner's fields cross the macro band to the merge stage.
  // the vrf and override of the winner are read from the entry flops in s3. a control
  // write lands one cycle after the s2 compare that saw it through the bypass, so the
  // compare and these fields always agree
  reg [MASKED_ENTRIES-1:0] first;
  reg                      earlier;
  integer                  i;

  always @* begin
    earlier = 1'b0;
    for (i = 0; i < MASKED_ENTRIES; i = i + 1) begin
      first[i] = r3_entry_hit[i] & ~earlier;
      earlier = earlier | r3_entry_hit[i];
    end
  end

  integer j;

  always @* begin
    r3_index = 4'd0;
    r3_vrf = 10'd0;
    for (j = 0; j < MASKED_ENTRIES; j = j + 1) begin
      r3_index = r3_index | ({4{first[j]}} & j[3:0]);
      r3_vrf = r3_vrf | ({10{first[j]}} & entry_vrf[j*10 +: 10]);
    end
  end

  assign r3_hit      = |r3_entry_hit;
  assign r3_override = |(first & entry_override);

  // command read, absent entries and word 3 read as zero. the word is selected by the index of
  // the executing read and registered at the edge that ends its cycle, as the srams register
  // theirs, so that the response register's path starts from a register beside the entries
  // rather than from the index register across the slice.
  reg [59:0] read_word;
  integer    k;

  always @* begin
    read_word = 60'd0;
    for (k = 0; k < MASKED_ENTRIES; k = k + 1) begin
      if (command_index[3:0] == k[3:0]) begin
        case (command_index[5:4])
          2'd0: read_word = entry_value[k*60 +: 60];
          2'd1: read_word = entry_mask[k*60 +: 60];
          2'd2: read_word = {48'd0, entry_valid[k], entry_override[k], entry_vrf[k*10 +: 10]};
          default: read_word = 60'd0;
        endcase
      end
    end
  end

  wire       read_clk;
  reg [59:0] read_q;

  rmt_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (read_capture),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    read_q <= read_word;
  end

  assign read_data = {4'd0, read_q};

endmodule
