module riverine_rmt (
  input  wire          core_clk,
  input  wire          core_rst_n,
  input  wire [7:0]    in_valid,
  input  wire [1535:0] in_header,
  output wire [7:0]    out_valid,
  output wire [1535:0] out_header,
  output wire [319:0]  out_result,

  input  wire          hclk,
  input  wire          ahb_hresetn,
  input  wire          ahb_hsel,
  input  wire [11:0]   ahb_haddr,
  input  wire [1:0]    ahb_htrans,
  input  wire          ahb_hwrite,
  input  wire [2:0]    ahb_hsize,
  input  wire [31:0]   ahb_hwdata,
  input  wire          ahb_hready,
  output wire [31:0]   ahb_hrdata,
  output wire          ahb_hreadyout,
  output wire          ahb_hresp,

  input  wire          scan_en,
  input  wire [56:0]   scan_in,
  output wire [56:0]   scan_out
);

  // top chains are stitched after synthesis
  assign scan_out[56:48] = 9'd0;

  // resets
  wire       core_reset;
  wire [7:0] slice_rst_n;
  wire       tables_ready;
  wire       core_ready;
  wire       flush_req;
  wire       flush_ack;
  wire [7:0] init_done;

  rmt_reset_ctrl u_reset_ctrl (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .init_done    (init_done),
    .flush_req    (flush_req),
    .core_reset   (core_reset),
    .slice_rst_n  (slice_rst_n),
    .tables_ready (tables_ready),
    .core_ready   (core_ready),
    .flush_ack    (flush_ack)
  );

  // ahb-lite port and registers
  wire         buffer_reset;
  wire [7:0]   push;
  wire         push_commit;
  wire [11:0]  push_command;
  wire [511:0] write_data;
  wire [7:0]   full;
  wire [7:0]   nearly_full;
  wire         req_phase;
  wire         req_table;
  wire [2:0]   req_slice;
  wire [1:0]   req_counter;
  wire         ack_phase;
  wire [63:0]  response_data;
  wire         response_error;

  rmt_ahb_subordinate u_ahb (
    .hclk           (hclk),
    .scan_en        (scan_en),
    .ahb_hresetn    (ahb_hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .core_ready     (core_ready),
    .init_done      (init_done),
    .flush_ack      (flush_ack),
    .flush_req      (flush_req),
    .buffer_reset   (buffer_reset),
    .push           (push),
    .push_commit    (push_commit),
    .push_command   (push_command),
    .write_data     (write_data),
    .full           (full),
    .nearly_full    (nearly_full),
    .req_phase      (req_phase),
    .req_table      (req_table),
    .req_slice      (req_slice),
    .req_counter    (req_counter),
    .ack_phase      (ack_phase),
    .response_data  (response_data),
    .response_error (response_error)
  );

  // slices and their command buffers
  wire [7:0]   cmd_valid;
  wire [7:0]   cmd_read;
  wire [23:0]  cmd_target;
  wire [63:0]  cmd_index;
  wire [511:0] cmd_data;
  wire [7:0]   cmd_ack;
  wire [7:0]   rsp_valid;
  wire [511:0] rsp_data;
  wire [7:0]   rsp_keep;
  wire [7:0]   evt_subif_hit;
  wire [7:0]   evt_subif_miss;
  wire [7:0]   evt_mac_hit;
  wire [7:0]   evt_mac_miss;

  genvar k;

  generate
    for (k = 0; k < 8; k = k + 1) begin : g_slice
      rmt_cmd_buffer u_buffer (
        .scan_en      (scan_en),
        .hclk         (hclk),
        .buffer_reset (buffer_reset),
        .push         (push[k]),
        .push_commit  (push_commit),
        .push_command (push_command),
        .push_data    (write_data[64 * k +: 64]),
        .full         (full[k]),
        .nearly_full  (nearly_full[k]),
        .core_clk     (core_clk),
        .core_reset   (core_reset),
        .tables_ready (tables_ready),
        .flush_ack    (flush_ack),
        .cmd_valid    (cmd_valid[k]),
        .cmd_read     (cmd_read[k]),
        .cmd_target   (cmd_target[3 * k +: 3]),
        .cmd_index    (cmd_index[8 * k +: 8]),
        .cmd_data     (cmd_data[64 * k +: 64]),
        .cmd_ack      (cmd_ack[k]),
        .rsp_valid    (rsp_valid[k]),
        .rsp_keep     (rsp_keep[k])
      );
    end
  endgenerate

  rmt_slice u_slice0 (
    .core_clk       (core_clk),
    .rst_n          (slice_rst_n[0]),
    .in_valid       (in_valid[0]),
    .in_header      (in_header[191:0]),
    .out_valid      (out_valid[0]),
    .out_header     (out_header[191:0]),
    .out_result     (out_result[39:0]),
    .cmd_valid      (cmd_valid[0]),
    .cmd_read       (cmd_read[0]),
    .cmd_target     (cmd_target[2:0]),
    .cmd_index      (cmd_index[7:0]),
    .cmd_data       (cmd_data[63:0]),
    .cmd_ack        (cmd_ack[0]),
    .rsp_valid      (rsp_valid[0]),
    .rsp_data       (rsp_data[63:0]),
    .evt_subif_hit  (evt_subif_hit[0]),
    .evt_subif_miss (evt_subif_miss[0]),
    .evt_mac_hit    (evt_mac_hit[0]),
    .evt_mac_miss   (evt_mac_miss[0]),
    .init_done      (init_done[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:0]),
    .scan_out       (scan_out[5:0])
  );

  rmt_slice u_slice1 (
    .core_clk       (core_clk),
    .rst_n          (slice_rst_n[1]),
    .in_valid       (in_valid[1]),
    .in_header      (in_header[383:192]),
    .out_valid      (out_valid[1]),
    .out_header     (out_header[383:192]),
    .out_result     (out_result[79:40]),
    .cmd_valid      (cmd_valid[1]),
    .cmd_read       (cmd_read[1]),
    .cmd_target     (cmd_target[5:3]),
    .cmd_index      (cmd_index[15:8]),
    .cmd_data       (cmd_data[127:64]),
    .cmd_ack        (cmd_ack[1]),
    .rsp_valid      (rsp_valid[1]),
    .rsp_data       (rsp_data[127:64]),
    .evt_subif_hit  (evt_subif_hit[1]),
    .evt_subif_miss (evt_subif_miss[1]),
    .evt_mac_hit    (evt_mac_hit[1]),
    .evt_mac_miss   (evt_mac_miss[1]),
    .init_done      (init_done[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:6]),
    .scan_out       (scan_out[11:6])
  );

  rmt_slice u_slice2 (
    .core_clk       (core_clk),
    .rst_n          (slice_rst_n[2]),
    .in_valid       (in_valid[2]),
    .in_header      (in_header[575:384]),
    .out_valid      (out_valid[2]),
    .out_header     (out_header[575:384]),
    .out_result     (out_result[119:80]),
    .cmd_valid      (cmd_valid[2]),
    .cmd_read       (cmd_read[2]),
    .cmd_target     (cmd_target[8:6]),
    .cmd_index      (cmd_index[23:16]),
    .cmd_data       (cmd_data[191:128]),
    .cmd_ack        (cmd_ack[2]),
    .rsp_valid      (rsp_valid[2]),
    .rsp_data       (rsp_data[191:128]),
    .evt_subif_hit  (evt_subif_hit[2]),
    .evt_subif_miss (evt_subif_miss[2]),
    .evt_mac_hit    (evt_mac_hit[2]),
    .evt_mac_miss   (evt_mac_miss[2]),
    .init_done      (init_done[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[17:12]),
    .scan_out       (scan_out[17:12])
  );

  rmt_slice u_slice3 (
    .core_clk       (core_clk),
    .rst_n          (slice_rst_n[3]),
    .in_valid       (in_valid[3]),
    .in_header      (in_header[767:576]),
    .out_valid      (out_valid[3]),
    .out_header     (out_header[767:576]),
    .out_result     (out_result[159:120]),
    .cmd_valid      (cmd_valid[3]),
    .cmd_read       (cmd_read[3]),
    .cmd_target     (cmd_target[11:9]),
    .cmd_index      (cmd_index[31:24]),
    .cmd_data       (cmd_data[255:192]),
    .cmd_ack        (cmd_ack[3]),
    .rsp_valid      (rsp_valid[3]),
    .rsp_data       (rsp_data[255:192]),
    .evt_subif_hit  (evt_subif_hit[3]),
    .evt_subif_miss (evt_subif_miss[3]),
    .evt_mac_hit    (evt_mac_hit[3]),
    .evt_mac_miss   (evt_mac_miss[3]),
    .init_done      (init_done[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:18]),
    .scan_out       (scan_out[23:18])
  );

  rmt_slice u_slice4 (
    .core_clk       (core_clk),
    .rst_n          (slice_rst_n[4]),
    .in_valid       (in_valid[4]),
    .in_header      (in_header[959:768]),
    .out_valid      (out_valid[4]),
    .out_header     (out_header[959:768]),
    .out_result     (out_result[199:160]),
    .cmd_valid      (cmd_valid[4]),
    .cmd_read       (cmd_read[4]),
    .cmd_target     (cmd_target[14:12]),
    .cmd_index      (cmd_index[39:32]),
    .cmd_data       (cmd_data[319:256]),
    .cmd_ack        (cmd_ack[4]),
    .rsp_valid      (rsp_valid[4]),
    .rsp_data       (rsp_data[319:256]),
    .evt_subif_hit  (evt_subif_hit[4]),
    .evt_subif_miss (evt_subif_miss[4]),
    .evt_mac_hit    (evt_mac_hit[4]),
    .evt_mac_miss   (evt_mac_miss[4]),
    .init_done      (init_done[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[29:24]),
    .scan_out       (scan_out[29:24])
  );

  rmt_slice u_slice5 (
    .core_clk       (core_clk),
    .rst_n          (slice_rst_n[5]),
    .in_valid       (in_valid[5]),
    .in_header      (in_header[1151:960]),
    .out_valid      (out_valid[5]),
    .out_header     (out_header[1151:960]),
    .out_result     (out_result[239:200]),
    .cmd_valid      (cmd_valid[5]),
    .cmd_read       (cmd_read[5]),
    .cmd_target     (cmd_target[17:15]),
    .cmd_index      (cmd_index[47:40]),
    .cmd_data       (cmd_data[383:320]),
    .cmd_ack        (cmd_ack[5]),
    .rsp_valid      (rsp_valid[5]),
    .rsp_data       (rsp_data[383:320]),
    .evt_subif_hit  (evt_subif_hit[5]),
    .evt_subif_miss (evt_subif_miss[5]),
    .evt_mac_hit    (evt_mac_hit[5]),
    .evt_mac_miss   (evt_mac_miss[5]),
    .init_done      (init_done[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[35:30]),
    .scan_out       (scan_out[35:30])
  );

  rmt_slice u_slice6 (
    .core_clk       (core_clk),
    .rst_n          (slice_rst_n[6]),
    .in_valid       (in_valid[6]),
    .in_header      (in_header[1343:1152]),
    .out_valid      (out_valid[6]),
    .out_header     (out_header[1343:1152]),
    .out_result     (out_result[279:240]),
    .cmd_valid      (cmd_valid[6]),
    .cmd_read       (cmd_read[6]),
    .cmd_target     (cmd_target[20:18]),
    .cmd_index      (cmd_index[55:48]),
    .cmd_data       (cmd_data[447:384]),
    .cmd_ack        (cmd_ack[6]),
    .rsp_valid      (rsp_valid[6]),
    .rsp_data       (rsp_data[447:384]),
    .evt_subif_hit  (evt_subif_hit[6]),
    .evt_subif_miss (evt_subif_miss[6]),
    .evt_mac_hit    (evt_mac_hit[6]),
    .evt_mac_miss   (evt_mac_miss[6]),
    .init_done      (init_done[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[41:36]),
    .scan_out       (scan_out[41:36])
  );

  rmt_slice u_slice7 (
    .core_clk       (core_clk),
    .rst_n          (slice_rst_n[7]),
    .in_valid       (in_valid[7]),
    .in_header      (in_header[1535:1344]),
    .out_valid      (out_valid[7]),
    .out_header     (out_header[1535:1344]),
    .out_result     (out_result[319:280]),
    .cmd_valid      (cmd_valid[7]),
    .cmd_read       (cmd_read[7]),
    .cmd_target     (cmd_target[23:21]),
    .cmd_index      (cmd_index[63:56]),
    .cmd_data       (cmd_data[511:448]),
    .cmd_ack        (cmd_ack[7]),
    .rsp_valid      (rsp_valid[7]),
    .rsp_data       (rsp_data[511:448]),
    .evt_subif_hit  (evt_subif_hit[7]),
    .evt_subif_miss (evt_subif_miss[7]),
    .evt_mac_hit    (evt_mac_hit[7]),
    .evt_mac_miss   (evt_mac_miss[7]),
    .init_done      (init_done[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[47:42]),
    .scan_out       (scan_out[47:42])
  );

  // table reads and counter snapshots, core side
  wire [2:0]  select_slice;
  wire [1:0]  select_counter;
  wire [47:0] count;

  rmt_read_return u_read_return (
    .core_clk       (core_clk),
    .scan_en        (scan_en),
    .tables_ready   (tables_ready),
    .flush_ack      (flush_ack),
    .req_phase      (req_phase),
    .req_table      (req_table),
    .req_slice      (req_slice),
    .req_counter    (req_counter),
    .ack_phase      (ack_phase),
    .rsp_keep       (rsp_keep),
    .rsp_data       (rsp_data),
    .select_slice   (select_slice),
    .select_counter (select_counter),
    .count          (count),
    .response_data  (response_data),
    .response_error (response_error)
  );

  rmt_counter_bank u_counters (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .evt_subif_hit  (evt_subif_hit),
    .evt_subif_miss (evt_subif_miss),
    .evt_mac_hit    (evt_mac_hit),
    .evt_mac_miss   (evt_mac_miss),
    .select_slice   (select_slice),
    .select_counter (select_counter),
    .count          (count)
  );

endmodule
