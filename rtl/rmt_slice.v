module rmt_slice #(
  parameter MASKED_ENTRIES = 16
) (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         in_valid,
  input  wire [191:0] in_header,
  output wire         out_valid,
  output wire [191:0] out_header,
  output wire [39:0]  out_result,
  input  wire         cmd_valid,
  input  wire         cmd_read,
  input  wire [2:0]   cmd_target,
  input  wire [7:0]   cmd_index,
  input  wire [63:0]  cmd_data,
  output wire         cmd_ack,
  output wire         rsp_valid,
  output wire [63:0]  rsp_data,
  output wire         evt_subif_hit,
  output wire         evt_subif_miss,
  output wire         evt_mac_hit,
  output wire         evt_mac_miss,
  output wire         init_done,
  input  wire         scan_en,
  input  wire [5:0]   scan_in,
  output wire [5:0]   scan_out
);

  // chains are stitched after synthesis
  assign scan_out = 6'd0;

  reg rst_q;

  always @(posedge core_clk) begin
    rst_q <= rst_n;
  end

  // stage valid bits
  reg r1_valid;
  reg r2_valid;
  reg r3_valid;
  reg r4_valid;
  reg r5_valid;
  reg r6_valid;
  reg r7_valid;

  always @(posedge core_clk) begin
    if (!rst_q) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
      r4_valid <= 1'b0;
      r5_valid <= 1'b0;
      r6_valid <= 1'b0;
      r7_valid <= 1'b0;
    end else begin
      r1_valid <= in_valid;
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
      r4_valid <= r3_valid;
      r5_valid <= r4_valid;
      r6_valid <= r5_valid;
      r7_valid <= r6_valid;
    end
  end

  // stage clock gates, open when the stage loads a header
  wire r1_clk;
  wire r2_clk;
  wire r3_clk;
  wire r4_clk;
  wire r5_clk;
  wire r6_clk;
  wire r7_clk;

  rmt_clock_gate u_r1_gate (
    .clk         (core_clk),
    .enable      (rst_q & in_valid),
    .test_enable (scan_en),
    .gated_clk   (r1_clk)
  );

  rmt_clock_gate u_r2_gate (
    .clk         (core_clk),
    .enable      (rst_q & r1_valid),
    .test_enable (scan_en),
    .gated_clk   (r2_clk)
  );

  rmt_clock_gate u_r3_gate (
    .clk         (core_clk),
    .enable      (rst_q & r2_valid),
    .test_enable (scan_en),
    .gated_clk   (r3_clk)
  );

  rmt_clock_gate u_r4_gate (
    .clk         (core_clk),
    .enable      (rst_q & r3_valid),
    .test_enable (scan_en),
    .gated_clk   (r4_clk)
  );

  rmt_clock_gate u_r5_gate (
    .clk         (core_clk),
    .enable      (rst_q & r4_valid),
    .test_enable (scan_en),
    .gated_clk   (r5_clk)
  );

  rmt_clock_gate u_r6_gate (
    .clk         (core_clk),
    .enable      (rst_q & r5_valid),
    .test_enable (scan_en),
    .gated_clk   (r6_clk)
  );

  rmt_clock_gate u_r7_gate (
    .clk         (core_clk),
    .enable      (rst_q & r6_valid),
    .test_enable (scan_en),
    .gated_clk   (r7_clk)
  );

  // header transport
  reg [191:0] r1_header;
  reg [191:0] r2_header;
  reg [191:0] r3_header;
  reg [191:0] r4_header;
  reg [191:0] r5_header;
  reg [191:0] r6_header;
  reg [191:0] r7_header;

  always @(posedge r1_clk) begin
    r1_header <= in_header;
  end

  always @(posedge r2_clk) begin
    r2_header <= r1_header;
  end

  always @(posedge r3_clk) begin
    r3_header <= r2_header;
  end

  always @(posedge r4_clk) begin
    r4_header <= r3_header;
  end

  always @(posedge r5_clk) begin
    r5_header <= r4_header;
  end

  always @(posedge r6_clk) begin
    r6_header <= r5_header;
  end

  always @(posedge r7_clk) begin
    r7_header <= r6_header;
  end

  // commands and initialization
  wire [6:0]  command_select;
  wire [7:0]  command_write;
  wire [7:0]  cmd_index_q;
  wire [63:0] cmd_data_q;
  wire        masked_read;
  wire        init_active;
  wire [7:0]  init_index;
  wire [63:0] subif_read_data0;
  wire [63:0] subif_read_data1;
  wire [63:0] subif_read_data2;
  wire [63:0] subif_read_data3;
  wire [63:0] mac_read_data0;
  wire [63:0] mac_read_data1;
  wire [27:0] default_read_data;
  wire [63:0] masked_read_data;

  rmt_command u_command (
    .core_clk          (core_clk),
    .rst_q             (rst_q),
    .scan_en           (scan_en),
    .r1_valid          (r1_valid),
    .cmd_valid         (cmd_valid),
    .cmd_read          (cmd_read),
    .cmd_target        (cmd_target),
    .cmd_index         (cmd_index),
    .cmd_data          (cmd_data),
    .subif_read_data0  (subif_read_data0),
    .subif_read_data1  (subif_read_data1),
    .subif_read_data2  (subif_read_data2),
    .subif_read_data3  (subif_read_data3),
    .mac_read_data0    (mac_read_data0),
    .mac_read_data1    (mac_read_data1),
    .default_read_data (default_read_data),
    .masked_read_data  (masked_read_data),
    .command_select    (command_select),
    .command_write     (command_write),
    .cmd_index_q       (cmd_index_q),
    .cmd_data_q        (cmd_data_q),
    .masked_read       (masked_read),
    .init_active       (init_active),
    .init_index        (init_index),
    .init_done         (init_done),
    .cmd_ack           (cmd_ack),
    .rsp_valid         (rsp_valid),
    .rsp_data          (rsp_data)
  );

  // init mark, taken in s1
  reg r2_init;
  reg r3_init;
  reg r4_init;

  always @(posedge r2_clk) begin
    r2_init <= ~init_done;
  end

  always @(posedge r3_clk) begin
    r3_init <= r2_init;
  end

  always @(posedge r4_clk) begin
    r4_init <= r3_init;
  end

  // keys and hashes
  wire        lookup_enable = r1_valid & init_done;
  wire [7:0]  subif_address0;
  wire [7:0]  subif_address1;
  wire [7:0]  subif_address2;
  wire [7:0]  subif_address3;
  wire [7:0]  mac_address0;
  wire [7:0]  mac_address1;
  wire [5:0]  default_address;
  wire [31:0] r2_subif_key;
  wire [59:0] r2_mac_key;

  rmt_key_builder u_key_builder (
    .r2_clk          (r2_clk),
    .r1_header       (r1_header[79:0]),
    .subif_address0  (subif_address0),
    .subif_address1  (subif_address1),
    .subif_address2  (subif_address2),
    .subif_address3  (subif_address3),
    .mac_address0    (mac_address0),
    .mac_address1    (mac_address1),
    .default_address (default_address),
    .r2_subif_key    (r2_subif_key),
    .r2_mac_key      (r2_mac_key)
  );

  // written entry against the s2 keys, shared by the ways of a table
  wire command_subif_hit = cmd_data_q[63] & (cmd_data_q[31:0] == r2_subif_key);
  wire command_mac_hit   = cmd_data_q[63] & (cmd_data_q[51:0] == r2_mac_key[59:8]);

  // subinterface ways
  wire [3:0]  r3_subif_hit;
  wire [47:0] r3_subif_interface;
  wire [39:0] r3_subif_vrf;
  wire [3:0]  r3_subif_l3_enable;

  rmt_subif_way u_subif_way0 (
    .core_clk       (core_clk),
    .r2_clk         (r2_clk),
    .r3_clk         (r3_clk),
    .init_active    (init_active),
    .init_index     (init_index),
    .lookup_enable  (lookup_enable),
    .lookup_address (subif_address0),
    .command_select (command_select[0]),
    .command_write  (command_write[0]),
    .command_index  (cmd_index_q),
    .command_data   (cmd_data_q),
    .r2_key         (r2_subif_key),
    .command_hit    (command_subif_hit),
    .read_data      (subif_read_data0),
    .r3_hit         (r3_subif_hit[0]),
    .r3_interface   (r3_subif_interface[11:0]),
    .r3_vrf         (r3_subif_vrf[9:0]),
    .r3_l3_enable   (r3_subif_l3_enable[0])
  );

  rmt_subif_way u_subif_way1 (
    .core_clk       (core_clk),
    .r2_clk         (r2_clk),
    .r3_clk         (r3_clk),
    .init_active    (init_active),
    .init_index     (init_index),
    .lookup_enable  (lookup_enable),
    .lookup_address (subif_address1),
    .command_select (command_select[1]),
    .command_write  (command_write[1]),
    .command_index  (cmd_index_q),
    .command_data   (cmd_data_q),
    .r2_key         (r2_subif_key),
    .command_hit    (command_subif_hit),
    .read_data      (subif_read_data1),
    .r3_hit         (r3_subif_hit[1]),
    .r3_interface   (r3_subif_interface[23:12]),
    .r3_vrf         (r3_subif_vrf[19:10]),
    .r3_l3_enable   (r3_subif_l3_enable[1])
  );

  rmt_subif_way u_subif_way2 (
    .core_clk       (core_clk),
    .r2_clk         (r2_clk),
    .r3_clk         (r3_clk),
    .init_active    (init_active),
    .init_index     (init_index),
    .lookup_enable  (lookup_enable),
    .lookup_address (subif_address2),
    .command_select (command_select[2]),
    .command_write  (command_write[2]),
    .command_index  (cmd_index_q),
    .command_data   (cmd_data_q),
    .r2_key         (r2_subif_key),
    .command_hit    (command_subif_hit),
    .read_data      (subif_read_data2),
    .r3_hit         (r3_subif_hit[2]),
    .r3_interface   (r3_subif_interface[35:24]),
    .r3_vrf         (r3_subif_vrf[29:20]),
    .r3_l3_enable   (r3_subif_l3_enable[2])
  );

  rmt_subif_way u_subif_way3 (
    .core_clk       (core_clk),
    .r2_clk         (r2_clk),
    .r3_clk         (r3_clk),
    .init_active    (init_active),
    .init_index     (init_index),
    .lookup_enable  (lookup_enable),
    .lookup_address (subif_address3),
    .command_select (command_select[3]),
    .command_write  (command_write[3]),
    .command_index  (cmd_index_q),
    .command_data   (cmd_data_q),
    .r2_key         (r2_subif_key),
    .command_hit    (command_subif_hit),
    .read_data      (subif_read_data3),
    .r3_hit         (r3_subif_hit[3]),
    .r3_interface   (r3_subif_interface[47:36]),
    .r3_vrf         (r3_subif_vrf[39:30]),
    .r3_l3_enable   (r3_subif_l3_enable[3])
  );

  // router-mac ways
  wire [1:0]  r3_mac_hit;
  wire [19:0] r3_mac_vrf;

  rmt_mac_way u_mac_way0 (
    .core_clk       (core_clk),
    .r2_clk         (r2_clk),
    .r3_clk         (r3_clk),
    .init_active    (init_active),
    .init_index     (init_index),
    .lookup_enable  (lookup_enable),
    .lookup_address (mac_address0),
    .command_select (command_select[4]),
    .command_write  (command_write[4]),
    .command_index  (cmd_index_q),
    .command_data   (cmd_data_q),
    .r2_key_high    (r2_mac_key[59:8]),
    .command_hit    (command_mac_hit),
    .read_data      (mac_read_data0),
    .r3_hit         (r3_mac_hit[0]),
    .r3_vrf         (r3_mac_vrf[9:0])
  );

  rmt_mac_way u_mac_way1 (
    .core_clk       (core_clk),
    .r2_clk         (r2_clk),
    .r3_clk         (r3_clk),
    .init_active    (init_active),
    .init_index     (init_index),
    .lookup_enable  (lookup_enable),
    .lookup_address (mac_address1),
    .command_select (command_select[5]),
    .command_write  (command_write[5]),
    .command_index  (cmd_index_q),
    .command_data   (cmd_data_q),
    .r2_key_high    (r2_mac_key[59:8]),
    .command_hit    (command_mac_hit),
    .read_data      (mac_read_data1),
    .r3_hit         (r3_mac_hit[1]),
    .r3_vrf         (r3_mac_vrf[19:10])
  );

  // default interface
  wire        r3_default_valid;
  wire [11:0] r3_default_interface;
  wire [9:0]  r3_default_vrf;
  wire        r3_default_l3_enable;

  rmt_default_table u_default_table (
    .core_clk       (core_clk),
    .r3_clk         (r3_clk),
    .init_active    (init_active),
    .init_index     (init_index[5:0]),
    .lookup_enable  (lookup_enable),
    .lookup_address (default_address),
    .command_select (command_select[6]),
    .command_write  (command_write[6]),
    .command_index  (cmd_index_q[5:0]),
    .command_data   (cmd_data_q[27:0]),
    .r2_source_port (r2_subif_key[5:0]),
    .read_data      (default_read_data),
    .r3_valid       (r3_default_valid),
    .r3_interface   (r3_default_interface),
    .r3_vrf         (r3_default_vrf),
    .r3_l3_enable   (r3_default_l3_enable)
  );

  // masked my-mac entries and their s3 priority
  wire       r3_masked_hit;
  wire [3:0] r3_masked_index;
  wire       r3_masked_override;
  wire [9:0] r3_masked_vrf;

  rmt_masked_table #(
    .MASKED_ENTRIES (MASKED_ENTRIES)
  ) u_masked_table (
    .core_clk       (core_clk),
    .r3_clk         (r3_clk),
    .rst_q          (rst_q),
    .scan_en        (scan_en),
    .command_write  (command_write[7]),
    .command_index  (cmd_index_q[5:0]),
    .command_data   (cmd_data_q[59:0]),
    .r2_key         (r2_mac_key),
    .read_capture   (masked_read),
    .read_data      (masked_read_data),
    .r3_hit         (r3_masked_hit),
    .r3_index       (r3_masked_index),
    .r3_override    (r3_masked_override),
    .r3_vrf         (r3_masked_vrf)
  );

  // s3 selection
  wire [11:0] r4_interface;
  wire [9:0]  r4_vrf;
  wire        r4_l3_enable;
  wire        r4_interface_found;
  wire        r4_subif_hit;
  wire [1:0]  r4_subif_way;
  wire        r4_default_hit;
  wire        r4_exact_hit;
  wire        r4_exact_way;
  wire        r4_masked_hit;
  wire [3:0]  r4_masked_index;
  wire        r4_masked_override;
  wire        r4_mac_from_masked;
  wire [9:0]  r4_mac_vrf;

  rmt_resolve u_resolve (
    .r4_clk               (r4_clk),
    .r3_subif_hit         (r3_subif_hit),
    .r3_subif_interface   (r3_subif_interface),
    .r3_subif_vrf         (r3_subif_vrf),
    .r3_subif_l3_enable   (r3_subif_l3_enable),
    .r3_default_valid     (r3_default_valid),
    .r3_default_interface (r3_default_interface),
    .r3_default_vrf       (r3_default_vrf),
    .r3_default_l3_enable (r3_default_l3_enable),
    .r3_mac_hit           (r3_mac_hit),
    .r3_mac_vrf           (r3_mac_vrf),
    .r3_masked_hit        (r3_masked_hit),
    .r3_masked_index      (r3_masked_index),
    .r3_masked_override   (r3_masked_override),
    .r3_masked_vrf        (r3_masked_vrf),
    .r4_interface         (r4_interface),
    .r4_vrf               (r4_vrf),
    .r4_l3_enable         (r4_l3_enable),
    .r4_interface_found   (r4_interface_found),
    .r4_subif_hit         (r4_subif_hit),
    .r4_subif_way         (r4_subif_way),
    .r4_default_hit       (r4_default_hit),
    .r4_exact_hit         (r4_exact_hit),
    .r4_exact_way         (r4_exact_way),
    .r4_masked_hit        (r4_masked_hit),
    .r4_masked_index      (r4_masked_index),
    .r4_masked_override   (r4_masked_override),
    .r4_mac_from_masked   (r4_mac_from_masked),
    .r4_mac_vrf           (r4_mac_vrf)
  );

  // s4 merge and events
  wire [39:0] r5_result;

  rmt_merge u_merge (
    .core_clk           (core_clk),
    .r5_clk             (r5_clk),
    .rst_q              (rst_q),
    .r4_valid           (r4_valid),
    .r4_init            (r4_init),
    .r4_interface       (r4_interface),
    .r4_vrf             (r4_vrf),
    .r4_l3_enable       (r4_l3_enable),
    .r4_interface_found (r4_interface_found),
    .r4_subif_hit       (r4_subif_hit),
    .r4_subif_way       (r4_subif_way),
    .r4_default_hit     (r4_default_hit),
    .r4_exact_hit       (r4_exact_hit),
    .r4_exact_way       (r4_exact_way),
    .r4_masked_hit      (r4_masked_hit),
    .r4_masked_index    (r4_masked_index),
    .r4_masked_override (r4_masked_override),
    .r4_mac_from_masked (r4_mac_from_masked),
    .r4_mac_vrf         (r4_mac_vrf),
    .r5_result          (r5_result),
    .evt_subif_hit      (evt_subif_hit),
    .evt_subif_miss     (evt_subif_miss),
    .evt_mac_hit        (evt_mac_hit),
    .evt_mac_miss       (evt_mac_miss)
  );

  // result transport
  reg [39:0] r6_result;
  reg [39:0] r7_result;

  always @(posedge r6_clk) begin
    r6_result <= r5_result;
  end

  always @(posedge r7_clk) begin
    r7_result <= r6_result;
  end

  assign out_valid  = r7_valid;
  assign out_header = r7_header;
  assign out_result = r7_result;

endmodule
