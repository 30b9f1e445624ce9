`timescale 1ns/1ps

module rmt_tb;
  import rmt_model_pkg::*;
  import rmt_tb_pkg::*;

  localparam int SCAN_CHAINS = 57;

  logic core_clk;
  logic hclk;
  logic core_rst_n;
  logic ahb_hresetn;
  logic [7:0] in_valid;
  logic [1535:0] in_header;
  wire [7:0] out_valid;
  wire [1535:0] out_header;
  wire [319:0] out_result;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  logic other_wait;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire [SCAN_CHAINS-1:0] scan_out;

  // another subordinate can hold the bus, which is seen here as hready low
  assign ahb_hready = ahb_hreadyout & ~other_wait;

  riverine_rmt dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_header(in_header),
    .out_valid(out_valid),
    .out_header(out_header),
    .out_result(out_result),
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name;
  int seed;
  real core_period;
  real hclk_period;
  real hclk_phase;
  int cycle;
  rmt_bench bench;
  bit guard_stall_seen;

  // AHB manager state
  ahb_transfer address_phase;
  ahb_transfer data_phase;
  bit address_on;
  bit address_driven;
  bit data_on;
  bit error_first;
  bit reset_seen;
  bit ahb_judging;
  int hold_left;

  // clocks

  initial begin
    core_period = 0.943;
    hclk_period = 2.0;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 0;
    forever begin
      #(core_period - core_period / 2.0);
      core_clk = 1;
      #(core_period / 2.0);
      core_clk = 0;
    end
  end

  initial begin
    int phase_seed;
    hclk = 0;
    if (!$value$plusargs("seed=%d", phase_seed)) begin
      phase_seed = 1;
    end
    hclk_phase = 0.313 + 0.097 * (phase_seed % 7);
    #(hclk_phase);
    forever begin
      #(hclk_period / 2.0);
      hclk = 1;
      #(hclk_period / 2.0);
      hclk = 0;
    end
  end

  initial begin
    cycle = 0;
    forever begin
      @(posedge core_clk);
      cycle = cycle + 1;
    end
  end

  // watchdog
  initial begin
    real limit_us;
    #1;
    limit_us = (test_name == "tables") ? 60.0 : 30.0;
    #(limit_us * 1000.0 - 1.0);
    $display("BENCH FAIL watchdog: the run did not finish within %0.0f us", limit_us);
    $finish;
  end

  // AHB-Lite manager: samples at the rising edge of hclk and drives at the falling edge

  initial begin
    logic ready_now;
    logic resp_now;
    logic bus_ready_now;
    logic reset_now;
    logic [31:0] rdata_now;
    ahb_hsel = 0;
    ahb_haddr = 12'd0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'd0;
    other_wait = 0;
    address_on = 0;
    address_driven = 0;
    data_on = 0;
    error_first = 0;
    reset_seen = 0;
    ahb_judging = 0;
    hold_left = 0;
    wait (bench != null);
    forever begin
      @(posedge hclk);
      ready_now = ahb_hreadyout;
      resp_now = ahb_hresp;
      rdata_now = ahb_hrdata;
      bus_ready_now = ahb_hready;
      reset_now = !ahb_hresetn;
      bench.cycle = cycle;
      if (reset_now) begin
        if (reset_seen && ready_now != 1'b1) begin
          bench.fail("ahb_hreadyout is low while ahb_hresetn is asserted");
        end
        if (!reset_seen) begin
          bench.on_fabric_reset();
        end
        if (data_on) begin
          data_phase.response = RESPONSE_ABORTED;
          data_phase.done_cycle = cycle;
          bench.on_done(data_phase);
          data_on = 0;
        end
        if (address_on) begin
          address_phase.response = RESPONSE_ABORTED;
          address_phase.start_cycle = cycle;
          address_phase.done_cycle = cycle;
          bench.on_done(address_phase);
          address_on = 0;
        end
        error_first = 0;
        hold_left = 0;
        reset_seen = 1;
        ahb_judging = 1;
      end else if (ahb_judging) begin
        if (reset_seen && ready_now != 1'b1) begin
          bench.fail("ahb_hreadyout is low in the first cycle after ahb_hresetn is released");
        end
        reset_seen = 0;
        if (data_on) begin
          if (ready_now) begin
            if (resp_now && !error_first) begin
              bench.fail($sformatf("ERROR response without its first cycle: %s", bench.transfer_text(data_phase)));
            end
            if (!resp_now && error_first) begin
              bench.fail($sformatf("ERROR response without its second cycle: %s", bench.transfer_text(data_phase)));
            end
            data_phase.response = resp_now ? RESPONSE_ERROR : RESPONSE_OKAY;
            data_phase.rdata = rdata_now;
            data_phase.done_cycle = cycle;
            data_on = 0;
            error_first = 0;
            bench.on_done(data_phase);
          end else begin
            if (error_first) begin
              bench.fail($sformatf("ERROR response longer than two cycles: %s", bench.transfer_text(data_phase)));
            end
            if (resp_now) begin
              error_first = 1;
            end else begin
              data_phase.waits++;
              if (data_phase.waits % 600 == 0) begin
                bench.fail($sformatf("transfer stalled for 600 hclk cycles: %s", bench.transfer_text(data_phase)));
              end
            end
          end
        end else if (ready_now != 1'b1 || resp_now != 1'b0) begin
          bench.fail($sformatf("no transfer in progress but hreadyout %0d hresp %0d", ready_now, resp_now));
        end
        if (address_on && address_driven && bus_ready_now) begin
          address_on = 0;
          address_phase.start_cycle = cycle;
          address_phase.waits = 0;
          if (address_phase.kind == KIND_TRANSFER) begin
            data_phase = address_phase;
            data_on = 1;
            bench.on_start(data_phase);
          end else begin
            address_phase.response = RESPONSE_NONE;
            address_phase.done_cycle = cycle;
            bench.on_done(address_phase);
          end
        end
      end

      @(negedge hclk);
      if (reset_now || !ahb_hresetn) begin
        ahb_hsel = 0;
        ahb_htrans = 2'd0;
        other_wait = 0;
        address_driven = 0;
      end else if (error_first) begin
        ahb_htrans = 2'd0;
        address_driven = 0;
        other_wait = 0;
      end else begin
        if (!address_on && bench.ahb_queue.size() > 0) begin
          address_phase = bench.ahb_queue.pop_front();
          address_on = 1;
          hold_left = address_phase.hold;
        end
        if (address_on) begin
          ahb_hsel = (address_phase.kind != KIND_UNSELECTED);
          ahb_htrans = (address_phase.kind == KIND_BUSY) ? 2'd1 : (address_phase.kind == KIND_IDLE) ? 2'd0 : 2'd2;
          ahb_haddr = address_phase.addr;
          ahb_hwrite = address_phase.write;
          ahb_hsize = address_phase.size;
          address_driven = 1;
          other_wait = (hold_left > 0 && !data_on);
          if (other_wait) begin
            hold_left--;
          end
        end else begin
          ahb_hsel = 0;
          ahb_htrans = 2'd0;
          other_wait = 0;
        end
      end
      if (data_on && data_phase.write) begin
        ahb_hwdata = data_phase.wdata;
      end
    end
  end

  // west side drive and east side checks, between two core edges
  always @(negedge core_clk) begin
    if (bench != null) begin
      bench.core_step(cycle, out_valid, out_header, out_result);
      core_rst_n = bench.core_reset_level;
      in_valid = bench.drive_valid;
      in_header = bench.drive_header;
    end
  end

  // test steps

  task automatic wait_transfer(int id, output ahb_transfer t);
    while (!bench.ahb_notes.exists(id)) begin
      @(negedge hclk);
    end
    t = bench.ahb_notes[id];
  endtask

  task automatic wait_bus_idle();
    while (bench.ahb_queue.size() != 0 || address_on || data_on) begin
      @(negedge hclk);
    end
    @(negedge hclk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_until_cycle(int target);
    while (cycle < target) begin
      @(negedge core_clk);
    end
  endtask

  task automatic read_table(int k, int target, logic [7:0] index, output logic [63:0] value);
    int low;
    int high;
    ahb_transfer t;
    void'(bench.post(bench.slice_address(k, 'h0C), 1, {21'd0, 3'(target), index}));
    low = bench.post(bench.slice_address(k, 'h10), 0, 32'd0);
    high = bench.post(12'h008, 0, 32'd0);
    wait_transfer(high, t);
    value[63:32] = t.rdata;
    wait_transfer(low, t);
    value[31:0] = t.rdata;
  endtask

  task automatic request_core_reset(bit assert_reset);
    bench.core_reset_request = assert_reset ? 1 : 2;
    while (bench.core_reset_request != 0) begin
      @(negedge core_clk);
    end
  endtask

  // called at a falling hclk edge where no data phase can complete at the next rising edge
  task automatic fabric_reset_now(int length);
    ahb_hresetn = 0;
    repeat (length) @(negedge hclk);
    ahb_hresetn = 1;
  endtask

  task automatic fabric_reset(int length);
    @(negedge hclk);
    while (data_on && ahb_hreadyout) begin
      @(negedge hclk);
    end
    fabric_reset_now(length);
  endtask

  task automatic wait_core_ready();
    ahb_transfer t;
    int id;
    int tries;
    wait_until_cycle(bench.lookup_edge + 8);
    tries = 0;
    do begin
      id = bench.post(bench.slice_address(0, 'h20), 0, 32'd0);
      wait_transfer(id, t);
      tries++;
    end while (t.response != RESPONSE_OKAY && tries < 60);
    if (t.response != RESPONSE_OKAY) begin
      bench.fail("core accesses still get ERROR long after initialization");
    end
    void'(bench.post(12'h004, 1, 32'h0001_0000));
    wait_bus_idle();
  endtask

  // a table read to every slice completes only after all earlier commands have executed
  task automatic wait_settled(int limit = 3000);
    int start;
    wait_bus_idle();
    for (int k = 0; k < SLICES; k++) begin
      bench.post_table_read(k, 6, 8'(bench.rng.below(64)));
    end
    wait_bus_idle();
    start = cycle;
    do begin
      wait_cycles(8);
    end while (!bench.settled() && cycle < start + limit);
    if (!bench.settled()) begin
      bench.fail("table commands still pending long after the bus went idle");
    end
  endtask

  task automatic set_periodic(int k, int offset, int gap);
    bench.traffic_mode[k] = 1;
    bench.traffic_offset[k] = offset;
    bench.traffic_gap[k] = gap;
  endtask

  task automatic bring_up();
    repeat (5) @(negedge hclk);
    ahb_hresetn = 1;
    wait_until_cycle(20);
    request_core_reset(0);
    wait_core_ready();
  endtask

  task automatic finish_run();
    bench.traffic_on = 0;
    wait_bus_idle();
    for (int k = 0; k < SLICES; k++) begin
      bench.post_table_read(k, 6, 8'd0);
    end
    wait_bus_idle();
    wait_cycles(30);
    for (int i = 0; i < 4; i++) begin
      bench.post_counter_read(0, i);
      bench.post_counter_read(7, i);
    end
    wait_bus_idle();
    wait_cycles(20);
    for (int k = 0; k < SLICES; k++) begin
      if (!bench.model[k].settled()) begin
        bench.fail($sformatf("slice %0d: %0d table commands were never executed", k, bench.model[k].pending()));
      end
      if (bench.expected[k].size() != 0) begin
        bench.fail($sformatf("slice %0d: %0d headers never left", k, bench.expected[k].size()));
      end
    end
    if (bench.headers_checked == 0) begin
      bench.fail("no header was checked");
    end
    bench.finished = 1;
    $display("checked %0d headers in %0d cycles", bench.headers_checked, cycle);
    if (bench.measure_to != NEVER) begin
      if (cycle < bench.measure_to) begin
        bench.fail("the throughput window did not close");
      end
      $display("FIGURE headers_per_cycle %0.4f", real'(bench.measured_headers) / real'(bench.measure_to - bench.measure_from));
    end
    $display("FIGURE latency_cycles %0d", bench.latency_max);
    $display("FIGURE latency_spread_cycles %0d", bench.latency_max - bench.latency_min);
    if (bench.failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", bench.failures);
    end
    $finish;
  endtask

  // sustained traffic with one idle slot in 16 per slice while writes stream in

  task automatic test_workload();
    int stop;
    for (int k = 0; k < SLICES; k++) begin
      set_periodic(k, 2 * k, 1);
      bench.probe_random[k] = 1;
      bench.miss_percent[k] = 15;
      bench.random_flows(k, 40);
    end
    bench.traffic_on = 1;
    bring_up();
    bench.measure_from = cycle + 64 + (16 - (cycle + 64) % 16);
    bench.measure_to = bench.measure_from + 16 * 160;
    stop = bench.measure_to + 16;
    while (cycle < stop) begin
      if (bench.ahb_queue.size() < 6) begin
        int action;
        int k;
        action = bench.rng.below(100);
        k = bench.rng.below(SLICES);
        if (action < 90) begin
          bench.random_write(k);
        end else if (action < 96) begin
          bench.post_table_read(k, bench.rng.below(8), 8'(bench.rng.below(256)));
        end else begin
          bench.post_counter_read(k, bench.rng.below(4));
        end
      end
      @(negedge hclk);
    end
  endtask

  // result fields, priorities and exceptions

  task automatic test_lookup();
    logic [191:0] h [8];
    logic [191:0] probe;
    logic [31:0] key;
    logic [59:0] wide;
    logic [59:0] all;
    logic [63:0] value;
    all = '1;
    for (int k = 0; k < SLICES; k++) begin
      set_periodic(k, 3 * k, 1);
    end
    bring_up();

    // slice 0 and 7: ways, default fallback and exceptions
    h[0] = bench.header_of(1, 1, 100, 0, 48'h0200_0000_0A01);
    h[1] = bench.header_of(2, 1, 200, 0, 48'h0200_0000_0A02);
    h[2] = bench.header_of(3, 2, 300, 301, 48'h0200_0000_0A03);
    h[3] = bench.header_of(4, 0, 0, 0, 48'h0200_0000_0A04);
    h[4] = bench.header_of(5, 1, 500, 0, 48'h0200_0000_0A05);
    h[5] = bench.header_of(6, 1, 600, 0, 48'h0200_0000_0A06);
    h[6] = bench.header_of(7, 1, 700, 0, 48'h0200_0000_0A07);
    h[7] = bench.header_of(8, 1, 800, 0, 48'h0200_0000_0A08);
    bench.put_subif(0, h[0], 0, 'h101, 5, 1);
    bench.put_mac(0, h[0], 0, 5);
    bench.put_subif(0, h[1], 1, 'h102, 6, 1);
    bench.put_mac(0, h[1], 1, 7);
    bench.put_subif(0, h[2], 2, 'h103, 8, 0);
    bench.put_mac(0, h[2], 0, 8);
    bench.put_subif(0, h[3], 3, 'h104, 9, 1);
    bench.put_subif(0, h[4], 3, 'h205, 2, 1);
    bench.put_subif(0, h[4], 1, 'h105, 2, 1);
    bench.put_mac(0, h[4], 0, 2);
    bench.put_subif(0, h[5], 0, 'h106, 3, 1, 0);
    bench.put_default(0, 6, 'h306, 3, 1);
    bench.put_mac(0, h[5], 1, 3);
    bench.put_mac(0, h[6], 0, 1);
    key = subif_key(h[7]);
    bench.write_table(0, 0, subif_hash(key, 0), subif_entry(key ^ 32'h100, 12'h108, 10'd1, 1, 8'd0, 1));
    bench.put_default(0, 8, 'h308, 1, 0);
    for (int i = 0; i < 8; i++) begin
      bench.add_probe(0, h[i]);
      bench.add_probe(7, h[i]);
      bench.put_default(7, i + 1, 'h700 + i, i, 1);
    end

    // slice 1: tag states, with the absent VID fields holding values that entries are keyed on
    probe = bench.header_of(10, 0, 'h7AB, 'h3CD, 48'h0200_0000_0B10);
    bench.put_subif(1, bench.header_of(10, 0, 0, 0, 48'h0200_0000_0B10), 0, 'h110, 1, 1);
    key = {12'h3CD, 12'h7AB, 2'd0, 6'd10};
    bench.write_table(1, 1, subif_hash(key, 1), subif_entry(key, 12'h210, 10'd1, 1, 8'd0, 1));
    wide = {12'h7AB, 48'h0200_0000_0B10};
    bench.write_table(1, 4, mac_hash(wide, 0), mac_entry(wide, 10'd1, 0, 1));
    bench.put_mac(1, bench.header_of(10, 0, 0, 0, 48'h0200_0000_0B10), 1, 1);
    bench.add_probe(1, probe, 1);
    bench.add_probe(1, probe);
    probe = bench.header_of(12, 1, 'h123, 'h456, 48'h0200_0000_0B12);
    bench.put_subif(1, bench.header_of(12, 1, 'h123, 0, 48'h0200_0000_0B12), 2, 'h112, 2, 1);
    key = {12'h456, 12'h123, 2'd1, 6'd12};
    bench.write_table(1, 0, subif_hash(key, 0), subif_entry(key, 12'h212, 10'd2, 1, 8'd0, 1));
    bench.put_mac(1, probe, 0, 2);
    bench.add_probe(1, probe, 1);
    bench.add_probe(1, probe);
    probe = bench.header_of(13, 2, 'h234, 'h567, 48'h0200_0000_0B13);
    bench.put_subif(1, probe, 3, 'h113, 3, 1);
    bench.put_mac(1, probe, 1, 4);
    bench.add_probe(1, probe);
    probe = bench.header_of(14, 3, 'h345, 'h678, 48'h0200_0000_0B14);
    bench.put_subif(1, bench.header_of(14, 3, 0, 0, 48'h0200_0000_0B14), 1, 'h114, 4, 1);
    key = {12'h678, 12'h345, 2'd3, 6'd14};
    bench.write_table(1, 0, subif_hash(key, 0), subif_entry(key, 12'h214, 10'd4, 1, 8'd0, 1));
    bench.put_mac(1, bench.header_of(14, 3, 0, 0, 48'h0200_0000_0B14), 1, 4);
    wide = {12'h345, 48'h0200_0000_0B14};
    bench.write_table(1, 4, mac_hash(wide, 0), mac_entry(wide, 10'd5, 0, 1));
    bench.add_probe(1, probe, 1);
    bench.add_probe(1, probe);
    probe = bench.header_of(11, 0, 0, 0, 48'h0200_0000_0B11);
    bench.put_subif(1, probe, 0, 'h111, 6, 1);
    bench.put_mac(1, probe, 0, 6);
    bench.add_probe(1, probe);

    // slice 2: default entries
    for (int i = 0; i < 6; i++) begin
      h[i] = bench.header_of(20 + i, 1, 'h20 + i, 0, 48'h0200_0000_0C00 + i);
      bench.add_probe(2, h[i]);
    end
    bench.put_default(2, 20, 'h320, 1, 1);
    bench.put_mac(2, h[0], 0, 1);
    bench.put_default(2, 21, 'h321, 2, 0);
    bench.put_mac(2, h[1], 0, 2);
    bench.write_table(2, 6, 8'hC0 | 8'd23, default_entry(12'h323, 10'd3, 1, 4'd5, 1));
    bench.write_table(2, 6, 8'd24, {36'hF_FFFF_FFFF, 28'h0}
                               | default_entry(12'h324, 10'd3, 1, 4'hA, 1));
    bench.put_default(2, 25, 'h325, 3, 1);
    bench.put_default(2, 25, 'h325, 3, 1, 0);

    // slice 3: masked entries with masks, ignored index bits and writes that store nothing
    bench.put_masked(3, 2, {12'd100, 48'h0000_5E00_0100}, {12'hFFF, 48'hFFFF_FFFF_FF00}, 4, 0);
    bench.put_masked(3, 5, {12'd0, 48'h0000_5E00_0000}, {12'h000, 48'hFFFF_FFFF_0000}, 4, 0);
    bench.put_masked(3, 9, {12'd0, 48'h0200_AA00_0000}, {12'h000, 48'hFFFF_FF00_0000}, 4, 1);
    bench.write_table(3, 7, 8'hC0 | masked_index(0, 0), {4'd0, 12'd30, 48'h0200_BB00_0001});
    bench.write_table(3, 7, 8'h40 | masked_index(0, 1), {4'd0, all});
    bench.write_table(3, 7, 8'h80 | masked_index(0, 2), masked_control(10'd4, 0, 1));
    if (MASKED_ENTRIES < 16) begin
      bench.put_masked(3, MASKED_ENTRIES, 60'd0, 60'd0, 4, 0);
    end else begin
      bench.put_masked(3, 15, {12'd0, 48'h0A0B_0C0D_0E00}, {12'h000, 48'hFFFF_FFFF_FF00}, 4, 0);
    end
    bench.write_table(3, 7, masked_index(1, 3), masked_control(10'd4, 0, 1));
    h[0] = bench.header_of(30, 1, 100, 0, 48'h0000_5E00_0142);
    h[1] = bench.header_of(31, 1, 101, 0, 48'h0000_5E00_0142);
    h[2] = bench.header_of(32, 1, 100, 0, 48'h0000_5E00_0242);
    h[3] = bench.header_of(33, 1, 100, 0, 48'h0000_5E01_0000);
    h[4] = bench.header_of(34, 0, 0, 0, 48'h0200_AA12_3456);
    h[5] = bench.header_of(35, 1, 30, 0, 48'h0200_BB00_0001);
    h[6] = bench.header_of(36, 1, 77, 0, 48'h0A0B_0C0D_0E0F);
    for (int i = 0; i < 7; i++) begin
      bench.put_subif(3, h[i], 0, 'h130 + i, 4, 1);
      bench.add_probe(3, h[i]);
    end

    // slice 4: masked and exact hits together
    h[0] = bench.header_of(40, 1, 10, 0, 48'h0200_DD00_0001);
    bench.put_subif(4, h[0], 0, 'h140, 4, 1);
    bench.put_mac(4, h[0], 0, 4);
    bench.put_masked(4, 1, mac_key(h[0]), all, 6, 0);
    bench.put_masked(4, 4, mac_key(h[0]), all, 7, 1);
    h[1] = bench.header_of(41, 1, 11, 0, 48'h0200_DD00_0002);
    bench.put_subif(4, h[1], 0, 'h141, 4, 1);
    bench.put_mac(4, h[1], 1, 4);
    bench.put_masked(4, 6, mac_key(h[1]), all, 8, 1);
    h[2] = bench.header_of(42, 1, 12, 0, 48'h0200_DD00_0003);
    bench.put_subif(4, h[2], 0, 'h142, 9, 1);
    bench.put_masked(4, 8, mac_key(h[2]), all, 9, 1);
    h[3] = bench.header_of(43, 1, 13, 0, 48'h0200_DD00_0004);
    bench.put_subif(4, h[3], 0, 'h143, 9, 1);
    bench.put_masked(4, 10, mac_key(h[3]), all, 5, 0);
    for (int i = 0; i < 4; i++) begin
      bench.add_probe(4, h[i]);
    end

    // slice 5: router-MAC ways
    for (int i = 0; i < 4; i++) begin
      h[i] = bench.header_of(50 + i, 1, 'h50 + i, 0, 48'h0200_0000_0E01 + i);
      bench.put_subif(5, h[i], 0, 'h150 + i, 4, 1);
      bench.add_probe(5, h[i]);
    end
    bench.put_mac(5, h[0], 0, 4);
    bench.put_mac(5, h[0], 1, 5);
    bench.put_mac(5, h[1], 1, 4);
    wide = mac_key(h[2]);
    bench.write_table(5, 4, mac_hash(wide, 0), mac_entry(wide ^ (60'd1 << 20), 10'd4, 0, 1));
    bench.put_mac(5, h[3], 0, 4, 0);

    // slice 6: random flows
    bench.random_flows(6, 24);
    bench.probe_random[6] = 1;
    for (int i = 0; i < 60; i++) begin
      bench.random_write(6);
    end
    wait_settled();

    bench.traffic_on = 1;
    wait_cycles(400);
    read_table(2, 6, 8'd24, value);
    read_table(2, 6, 8'd23, value);
    read_table(3, 7, masked_index(15, 0), value);
    read_table(3, 7, masked_index(1, 3), value);
    read_table(3, 7, masked_index(0, 0), value);
    read_table(3, 7, masked_index(0, 2), value);
    read_table(0, 1, subif_hash(subif_key(h[0]), 1), value);
    wait_cycles(100);
    for (int i = 0; i < 20; i++) begin
      if (!bench.seen_cases[i]) begin
        bench.fail($sformatf("lookup case %0d was never produced", i));
      end
    end
  endtask

  // write ordering at the idle-slot edge: every table kind on every slice, in single and then
  // in consecutive idle slots, and then the masked bypass bit by bit

  task automatic test_bypass();
    logic [191:0] probe [SLICES];
    int step [SLICES];
    int round;
    bit writing;
    for (int k = 0; k < SLICES; k++) begin
      set_periodic(k, 2 * k, 1);
      probe[k] = bench.header_of(50 + k, 1, 'h100 + k, 0, 48'h0200_CC00_0000 + k);
      bench.add_probe(k, probe[k]);
    end
    bench.traffic_on = 1;
    bring_up();
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        for (int k = 0; k < SLICES; k++) begin
          set_periodic(k, 2 * k + 1, 2 + k % 2);
        end
      end
      for (int k = 0; k < SLICES; k++) begin
        step[k] = 0;
      end
      round = 0;
      do begin
        writing = 0;
        for (int k = 0; k < SLICES; k++) begin
          if (bench.bypass_write(k, step[k], probe[k], (3 * k + 1 + 8 * pass) % 16, pass)) begin
            step[k]++;
            writing = 1;
          end
        end

        // a burst to one slice keeps several of its commands queued
        round++;
        if (round % 4 == 2) begin
          int k;
          k = (round / 4 + pass) % SLICES;
          repeat (2) begin
            if (bench.bypass_write(k, step[k], probe[k], (3 * k + 1 + 8 * pass) % 16, pass)) begin
              step[k]++;
            end
          end
        end
        while (bench.ahb_queue.size() > 4) begin
          @(negedge hclk);
        end
      end while (writing);
      wait_settled();
    end

    // masked value writes one key bit away from the probe, back in single idle slots
    for (int k = 0; k < SLICES; k++) begin
      set_periodic(k, 2 * k, 1);
      step[k] = 0;
    end
    do begin
      writing = 0;
      for (int k = 0; k < SLICES; k++) begin
        if (bench.bypass_bit_write(k, step[k], probe[k])) begin
          step[k]++;
          writing = 1;
        end
      end
      while (bench.ahb_queue.size() > 4) begin
        @(negedge hclk);
      end
    end while (writing);
    wait_settled();
    wait_cycles(40);
  endtask

  // core reset alone in mid-traffic

  task automatic test_core_reset();
    logic [191:0] probe [SLICES];
    logic [59:0] all;
    int ids[$];
    int read_id;
    int first_okay;
    ahb_transfer t;
    all = '1;
    for (int k = 0; k < SLICES; k++) begin
      if (k < 6) begin
        set_periodic(k, 2 * k + 1, 1);
      end else begin
        bench.traffic_mode[k] = 2;
        bench.idle_percent[k] = 12;
      end
      probe[k] = bench.header_of(60 + k, 1, 'h60 + k, 0, 48'h0200_EE00_0000 + k);
      bench.add_probe(k, probe[k]);
      bench.add_probe(k, bench.header_of(5, 1, 'h77, 0, 48'h0200_EE00_0100 + k));
    end
    bench.traffic_on = 1;
    bring_up();

    for (int k = 0; k < SLICES; k++) begin
      bench.put_subif(k, probe[k], 0, 'h160 + k, 4, 1);
      bench.put_masked(k, 3, mac_key(probe[k]), all, 4, 0);
      bench.put_default(k, 5, 'h305, 4, 1);
    end
    wait_settled();
    for (int k = 0; k < 4; k++) begin
      bench.post_counter_read(k, k);
    end
    void'(bench.post(bench.slice_address(3, 'h00), 1, 32'h0000_0000 | default_entry(12'h3A5, 10'd4, 1, 4'd0, 1)));
    void'(bench.post(bench.slice_address(3, 'h04), 1, 32'h0000_0000));
    void'(bench.post(bench.slice_address(3, 'h0C), 1, 32'h0000_0605));
    void'(bench.post(12'h0FC, 0, 32'd0));
    bench.posted_known[3] = 0;
    wait_bus_idle();

    // a read stuck behind queued writes when the reset asserts
    for (int i = 0; i < 4; i++) begin
      bench.write_table(2, 6, 8'(10 + i), default_entry(12'h3B0 + 12'(i), 10'd1, 1, 4'd0, 1));
    end
    bench.post_table_read(2, 6, 8'd13);
    while (!(data_on && data_phase.addr == bench.slice_address(2, 'h10))) begin
      @(negedge core_clk);
    end
    wait_cycles(3);
    request_core_reset(1);
    $display("core reset asserted before edge %0d", bench.reset_fall);
    wait_until_cycle(bench.reset_fall + 26);
    void'(bench.post(bench.slice_address(1, 'h08), 1, 32'h0000_0601));
    void'(bench.post(bench.slice_address(1, 'h10), 0, 32'd0));
    void'(bench.post(bench.slice_address(0, 'h20), 0, 32'd0));
    void'(bench.post(12'h004, 0, 32'd0));
    void'(bench.post(bench.slice_address(3, 'h00), 0, 32'd0));
    void'(bench.post(bench.slice_address(3, 'h0C), 0, 32'd0));
    wait_bus_idle();
    wait_until_cycle(bench.reset_fall + 44);
    request_core_reset(0);
    $display("core reset released before edge %0d", bench.release_edge);

    // during initialization
    wait_until_cycle(bench.accept_edge + 100);
    void'(bench.post(bench.slice_address(4, 'h08), 1, 32'h0000_0601));
    void'(bench.post(bench.slice_address(4, 'h24), 0, 32'd0));
    void'(bench.post(12'h004, 0, 32'd0));
    void'(bench.post(bench.slice_address(3, 'h04), 0, 32'd0));
    wait_bus_idle();

    // back-to-back write and read pairs across the end of initialization
    wait_until_cycle(bench.accept_edge + 244);
    for (int i = 0; i < 16; i++) begin
      ids.push_back(bench.post(bench.slice_address(3, 'h08), 1, 32'h0000_0605));
      ids.push_back(bench.post(bench.slice_address(3, 'h10), 0, 32'd0));
    end
    wait_bus_idle();
    first_okay = -1;
    foreach (ids[i]) begin
      wait_transfer(ids[i], t);
      if (t.response == RESPONSE_OKAY && first_okay < 0) begin
        first_okay = i;
        $display("first served core access started at edge %0d (E%0d)", t.start_cycle, t.start_cycle - bench.release_edge + 1);
      end
      if (first_okay >= 0 && t.response != RESPONSE_OKAY) begin
        bench.fail($sformatf("core access after the first served one got ERROR: %s", bench.transfer_text(t)));
      end
    end
    if (first_okay < 0 || first_okay > ids.size() - 4) begin
      bench.fail("no core access was served after initialization ended");
    end

    // tables are empty again: the masked entry must no longer hit, and the default entries of the
    // writes queued on slice 2 at the reset read as 0
    for (int k = 0; k < SLICES; k++) begin
      bench.put_subif(k, probe[k], 0, 'h160 + k, 4, 1);
      bench.post_counter_read(k, 2);
    end
    for (int i = 0; i < 4; i++) begin
      bench.post_table_read(2, 6, 8'(10 + i));
    end
    wait_settled();
    wait_cycles(200);

    // a command waiting in a command register when the reset asserts is dropped. Four writes to slice 4
    // are queued within a few cycles, and the reset falls six or seven cycles after the first idle slot at
    // least REGISTER_SETTLE cycles later, so at most two of them have executed and the next one stays in
    // the register until the slice enters reset, before its next idle slot
    wait_slot_phase(4, 4);
    for (int i = 0; i < 4; i++) begin
      bench.write_table(4, 6, 8'(40 + i), default_entry(12'h4C0, 10'd2, 1, 4'd0, 1));
    end
    wait_bus_idle();
    wait_cycles(REGISTER_SETTLE);
    wait_slot_phase(4, 0);
    wait_cycles(6);
    request_core_reset(1);
    $display("second core reset asserted before edge %0d", bench.reset_fall);
    wait_until_cycle(bench.reset_fall + 20);
    request_core_reset(0);
    wait_core_ready();
    for (int i = 0; i < 4; i++) begin
      bench.post_table_read(4, 6, 8'(40 + i));
    end
    wait_settled();
    wait_cycles(100);
  endtask

  // fabric reset alone in mid-traffic

  task automatic wait_slot_phase(int k, int phase);
    while (((cycle - bench.traffic_offset[k]) % 16 + 16) % 16 != phase) begin
      @(negedge core_clk);
    end
  endtask

  task automatic test_fabric_reset();
    logic [191:0] probe;
    int ids[$];
    int last;
    int guard;
    ahb_transfer t;
    for (int k = 0; k < SLICES; k++) begin
      set_periodic(k, 2 * k, 1);
      if (k != 2 && k != 5 && k > 1) begin
        bench.random_flows(k, 12);
        bench.probe_random[k] = 1;
      end
    end
    for (int i = 0; i < 7; i++) begin
      bench.add_probe(2, bench.header_of(20 + i, 1, 'h20 + i, 0, 48'h0200_FF00_0000 + i));
    end
    for (int i = 0; i < 4; i++) begin
      bench.add_probe(5, bench.header_of(40 + i, 1, 'h40 + i, 0, 48'h0200_FF00_0100 + i));
    end
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < 4; i++) begin
        bench.add_probe(k, bench.header_of(10 + i, 0, 0, 0, 48'h0200_FF00_0200 + i));
      end
    end
    bench.traffic_on = 1;
    bring_up();
    for (int i = 0; i < 7; i++) begin
      bench.put_default(2, 20 + i, 'h100 + i, 1, 1);
    end
    for (int i = 0; i < 4; i++) begin
      bench.put_default(5, 40 + i, 'h140 + i, 1, 1);
      bench.put_default(0, 10 + i, 'h110 + i, 1, 1);
      bench.put_default(1, 10 + i, 'h110 + i, 1, 1);
    end
    for (int k = 2; k < SLICES; k++) begin
      for (int i = 0; i < 6; i++) begin
        if (k != 2 && k != 5) begin
          bench.random_write(k);
        end
      end
    end
    wait_settled();
    bench.post_counter_read(0, 0);
    bench.post_counter_read(6, 3);
    void'(bench.post(12'h0FC, 0, 32'd0));
    void'(bench.post(12'h004, 0, 32'd0));
    void'(bench.post(bench.slice_address(7, 'h00), 1, 32'h5A5A_5A5A));
    void'(bench.post(bench.slice_address(7, 'h0C), 1, 32'h0000_0123));
    void'(bench.post(bench.slice_address(2, 'h00), 1, 32'h0000_0000 | default_entry(12'h2A0, 10'd2, 0, 4'd0, 1)));
    void'(bench.post(bench.slice_address(2, 'h04), 1, 32'd0));
    wait_bus_idle();

    // reset 1: one command presented, others queued, one stalled on the full buffer, and no idle
    // slot of slice 2 in the last 12 cycles
    wait_slot_phase(2, 1);
    for (int i = 0; i < 12; i++) begin
      ids.push_back(bench.post(bench.slice_address(2, 'h08), 1, 32'h0000_0600 | (20 + i % 7)));
    end
    guard = 0;
    @(negedge hclk);
    while (!(data_on && data_phase.addr == bench.slice_address(2, 'h08) && !ahb_hreadyout && data_phase.waits > 0 &&
             ((cycle - bench.traffic_offset[2]) % 16 + 16) % 16 >= 12 &&
             ((cycle - bench.traffic_offset[2]) % 16 + 16) % 16 <= 13) && guard < 400) begin
      @(negedge hclk);
      guard++;
    end
    if (guard >= 400) begin
      bench.fail("setup: no write to slice 2 stalled on a full buffer late in a slot period");
    end
    last = data_phase.id;
    fabric_reset_now(3);
    $display("fabric reset 1 sampled at cycle %0d", bench.last_fabric_cycle);
    void'(bench.post(bench.slice_address(0, 'h00), 1, 32'hA5A5_0001));
    void'(bench.post(bench.slice_address(0, 'h00), 0, 32'd0));
    void'(bench.post(bench.slice_address(7, 'h00), 0, 32'd0));
    void'(bench.post(bench.slice_address(7, 'h0C), 0, 32'd0));
    void'(bench.post(12'h004, 0, 32'd0));
    for (int i = 0; i < 7; i++) begin
      bench.put_default(2, 20 + i, 'h200 + i, 2, 1);
    end
    wait_settled();
    wait_cycles(150);
    for (int i = 0; i < 7; i++) begin
      bench.post_table_read(2, 6, 8'(20 + i));
    end
    wait_bus_idle();
    wait_transfer(last, t);
    if (t.response != RESPONSE_ABORTED) begin
      bench.fail("the write stalled at the fabric reset was not abandoned");
    end
    $display("writes to slice 2 around fabric reset 1:%s", bench.outcome(ids));

    // reset 2: a table read in progress
    for (int i = 0; i < 3; i++) begin
      bench.put_default(5, 40 + i, 'h240 + i, 2, 1);
    end
    bench.post_table_read(5, 6, 8'd43);
    while (!(data_on && data_phase.addr == bench.slice_address(5, 'h10))) begin
      @(negedge core_clk);
    end
    wait_cycles(4);
    fabric_reset(5);
    $display("fabric reset 2 sampled at cycle %0d", bench.last_fabric_cycle);
    bench.post_table_read(5, 6, 8'd41);
    bench.post_table_read(5, 6, 8'd40);
    wait_settled();
    wait_cycles(60);

    // reset 3: commands queued on two slices with the bus idle, then a write in the first cycle
    for (int i = 0; i < 4; i++) begin
      bench.put_default(0, 10 + i, 'h280 + i, 3, 1);
      bench.put_default(1, 10 + i, 'h290 + i, 3, 1);
    end
    wait_bus_idle();
    fabric_reset(3);
    $display("fabric reset 3 sampled at cycle %0d", bench.last_fabric_cycle);
    bench.put_default(1, 12, 'h2F2, 3, 1);
    bench.post_table_read(1, 6, 8'd12);
    bench.post_counter_read(0, 0);
    bench.post_counter_read(6, 3);
    wait_settled();
    for (int i = 0; i < 4; i++) begin
      bench.post_table_read(0, 6, 8'(10 + i));
      bench.post_table_read(1, 6, 8'(10 + i));
    end
    wait_settled();

    // reset 4: a read already presented to slice 5, swept across its idle slot
    for (int r = 0; r < 4; r++) begin
      bench.write_table(5, 1, 8'h40 + 8'(r), read_case_value(1, 5, r));
      bench.write_table(5, 1, 8'h80 + 8'(r), read_case_value(3, 5, r));
      bench.write_table(2, 1, 8'h80 + 8'(r), read_case_value(2, 2, r));
    end
    wait_settled();
    for (int lead = 1; lead <= 8; lead++) begin
      discarded_read(lead, 0, 2 * lead);
      discarded_read(lead, 1, 2 * lead + 1);
    end
    wait_settled();
    wait_cycles(60);
  endtask

  function automatic logic [63:0] read_case_value(int role, int k, int r);
    return {8'h5A, 8'(role), 8'(r), 8'(k), 8'hC3, 8'(role), 8'(r), 8'(k)};
  endfunction

  // the read is posted lead cycles ahead of an idle slot of slice 5, so that it reaches the command
  // register around that slot and may wait there for the next one when the reset arrives
  task automatic discarded_read(int lead, bit same_first, int round);
    logic [63:0] lost;
    logic [63:0] wanted [2];
    int slices [2];
    logic [7:0] indexes [2];
    int ids[$];
    int start;
    ahb_transfer t;
    lost = read_case_value(1, 5, round % 4);
    void'(bench.post(bench.slice_address(5, 'h0C), 1, {21'd0, 3'd1, 8'h40 + 8'(round % 4)}));
    wait_bus_idle();

    // stalled read, then ahb_hresetn for three hclk cycles
    wait_slot_phase(5, 16 - lead);
    void'(bench.post(bench.slice_address(5, 'h10), 0, 32'd0));
    while (!(data_on && data_phase.addr == bench.slice_address(5, 'h10))) begin
      @(negedge core_clk);
    end
    start = data_phase.start_cycle;
    wait_until_cycle(start + 5);
    fabric_reset(3);
    $display("fabric reset 4.%0d sampled at cycle %0d, read started %0d cycles before an idle slot of slice 5", round,
             bench.last_fabric_cycle, (16 - ((start - bench.traffic_offset[5]) % 16 + 16) % 16) % 16);

    // another slice and then slice 5, or slice 5 first
    slices[same_first] = 2;
    slices[!same_first] = 5;
    for (int i = 0; i < 2; i++) begin
      indexes[i] = 8'h80 + 8'((round + i) % 4);
      wanted[i] = read_case_value(slices[i] == 5 ? 3 : 2, slices[i], (round + i) % 4);
      ids.push_back(bench.post(bench.slice_address(slices[i], 'h0C), 1, {21'd0, 3'd1, indexes[i]}));
      ids.push_back(bench.post(bench.slice_address(slices[i], 'h10), 0, 32'd0));
      ids.push_back(bench.post(12'h008, 0, 32'd0));
    end
    wait_bus_idle();
    for (int i = 0; i < 2; i++) begin
      for (int half = 0; half < 2; half++) begin
        logic [31:0] expected_word;
        logic [31:0] lost_word;
        wait_transfer(ids[3 * i + 1 + half], t);
        expected_word = half ? wanted[i][63:32] : wanted[i][31:0];
        lost_word = half ? lost[63:32] : lost[31:0];
        if (t.response != RESPONSE_OKAY || t.rdata != expected_word) begin
          bench.fail($sformatf("read %0d of slice %0d after fabric reset 4.%0d: %s 0x%08h, expected OKAY 0x%08h%s",
                               i, slices[i], round, t.response == RESPONSE_OKAY ? "OKAY" : "not OKAY", t.rdata,
                               expected_word, t.rdata == lost_word ? " (the discarded read's data)" : ""));
        end
      end
    end
  endtask

  // reads and writes interleaved on idle and busy links

  task automatic test_reads();
    int order [8] = '{0, 5, 2, 7, 1, 4, 3, 6};
    logic [7:0] first;
    logic [7:0] second;
    for (int k = 4; k < SLICES; k++) begin
      set_periodic(k, 3 * k, 1);
      bench.random_flows(k, 16);
      bench.probe_random[k] = 1;
    end
    bench.traffic_on = 1;
    bring_up();
    for (int k = 4; k < SLICES; k++) begin
      for (int i = 0; i < 12; i++) begin
        bench.random_write(k);
      end
    end
    wait_settled();

    foreach (order[j]) begin
      int k;
      k = order[j];
      for (int step = 0; step < 4; step++) begin
        int target;
        target = (2 * j + step + 4 * (j % 2)) % 8;
        first = bench.random_index(target);
        second = bench.random_index(target);
        while (word_address(target, second) == word_address(target, first)) begin
          second = bench.random_index(target);
        end
        bench.write_table(k, target, first, bench.random_data(target, first));
        bench.post_table_read(k, target, first);
        bench.write_table(k, target, first, bench.random_data(target, first));
        bench.write_table(k, target, second, bench.random_data(target, second));
        bench.post_table_read(k, target, first);
        bench.post_table_read(k, target, second);
      end
      bench.post_counter_read(k, j % 4);
    end
    wait_bus_idle();

    // masked words, word 3 and default entries, interleaved slices
    for (int k = 0; k < SLICES; k += 2) begin
      bench.write_table(k, 7, masked_index(12, 0), bench.rng.next());
      bench.write_table(k + 1, 7, masked_index(2, 3), bench.rng.next());
      bench.post_table_read(k, 7, masked_index(12, 0));
      bench.post_table_read(k + 1, 7, masked_index(2, 3));
      bench.post_table_read(k, 7, masked_index(15, 1));
      bench.write_table(k, 6, 8'd33, bench.rng.next());
      bench.write_table(k + 1, 6, 8'd33, bench.rng.next());
      bench.post_table_read(k + 1, 6, 8'd33);
      bench.post_table_read(k, 6, 8'd33);
    end
    for (int k = 4; k < SLICES; k++) begin
      for (int i = 0; i < 4; i++) begin
        bench.post_counter_read(k, i);
      end
    end
    wait_bus_idle();

    // counters after the pipe is idle
    bench.traffic_on = 0;
    wait_cycles(30);
    for (int k = 0; k < SLICES; k++) begin
      for (int i = 0; i < 4; i++) begin
        bench.post_counter_read(k, i);
      end
    end
    wait_bus_idle();
    bench.traffic_on = 1;
    for (int k = 0; k < SLICES; k++) begin
      bench.post_table_read(k, 0, 8'(bench.rng.below(256)));
      bench.write_table(k, 4, 8'd7, bench.rng.next());
      bench.post_table_read(k, 4, 8'd7);
    end
    wait_settled();
  endtask

  // registers and AHB responses

  task automatic test_registers();
    int ids[$];
    int sizes [3] = '{0, 1, 3};
    logic [11:0] unmapped [10] = '{12'h00C, 12'h0FC, 12'h114, 12'h118, 12'h11C, 12'h130, 12'h13C, 12'h300, 12'h7FC, 12'hFFC};
    logic [11:0] misaligned [4] = '{12'h101, 12'h102, 12'h006, 12'h10B};
    ahb_transfer t;
    logic [63:0] value;
    guard_stall_seen = 0;
    for (int k = 0; k < SLICES; k++) begin
      set_periodic(k, k, 1);
      bench.random_flows(k, 6);
      bench.probe_random[k] = 1;
    end
    for (int i = 0; i < 4; i++) begin
      bench.add_probe(1, bench.header_of(40 + i, 0, 0, 0, 48'h0200_1100_0000 + i));
      bench.add_probe(6, bench.header_of(50 + i, 0, 0, 0, 48'h0200_1100_0100 + i));
    end
    bench.traffic_on = 1;
    bring_up();

    // read-only, write-only and read-write registers
    void'(bench.post(12'h000, 0, 32'd0));
    void'(bench.post(12'h000, 1, 32'hFFFF_FFFF));
    void'(bench.post(12'h000, 0, 32'd0));
    void'(bench.post(12'h004, 0, 32'd0));
    void'(bench.post(12'h004, 1, 32'h0000_00FF));
    void'(bench.post(12'h004, 0, 32'd0));
    for (int k = 0; k < SLICES; k++) begin
      void'(bench.post(bench.slice_address(k, 'h00), 1, 32'hFFFF_FFFF));
      void'(bench.post(bench.slice_address(k, 'h04), 1, 32'h1234_5678 + k));
      void'(bench.post(bench.slice_address(k, 'h0C), 1, 32'hFFFF_FFFF));
      void'(bench.post(bench.slice_address(k, 'h00), 0, 32'd0));
      void'(bench.post(bench.slice_address(k, 'h04), 0, 32'd0));
      void'(bench.post(bench.slice_address(k, 'h0C), 0, 32'd0));
      void'(bench.post(bench.slice_address(k, 'h08), 0, 32'd0));
    end
    void'(bench.post(12'h008, 1, 32'hFFFF_FFFF));
    wait_bus_idle();

    // sizes, alignment and holes in the map
    foreach (sizes[i]) begin
      void'(bench.post(bench.slice_address(0, 'h00), 1, 32'hDEAD_0000 + sizes[i], 3'(sizes[i])));
      void'(bench.post(bench.slice_address(0, 'h00), 0, 32'd0, 3'(sizes[i])));
      void'(bench.post(bench.slice_address(0, 'h08), 1, 32'h0000_0601, 3'(sizes[i])));
      void'(bench.post(bench.slice_address(0, 'h00), 0, 32'd0));
    end
    foreach (misaligned[i]) begin
      void'(bench.post(misaligned[i], 1, 32'h0000_0601));
      void'(bench.post(misaligned[i], 0, 32'd0));
    end
    foreach (unmapped[i]) begin
      void'(bench.post(unmapped[i], 1, 32'hFFFF_FFFF));
      void'(bench.post(unmapped[i], 0, 32'd0));
    end
    void'(bench.post(12'h004, 0, 32'd0));
    void'(bench.post(12'h004, 1, 32'hFFFE_FFFF));
    void'(bench.post(12'h004, 0, 32'd0));
    void'(bench.post(12'h004, 1, 32'h0001_0000));
    void'(bench.post(12'h004, 0, 32'd0));
    void'(bench.post(bench.slice_address(0, 'h00), 0, 32'd0));
    wait_bus_idle();

    // transfers that are not for this subordinate, and a held address phase
    void'(bench.post(bench.slice_address(0, 'h00), 1, 32'h0BAD_0BAD, 3'd2, KIND_UNSELECTED));
    void'(bench.post(bench.slice_address(0, 'h00), 1, 32'h0BAD_0BAD, 3'd2, KIND_BUSY));
    void'(bench.post(bench.slice_address(0, 'h08), 1, 32'h0000_0601, 3'd2, KIND_IDLE));
    void'(bench.post(bench.slice_address(0, 'h00), 0, 32'd0));
    bench.write_table(1, 6, 8'd40, default_entry(12'h440, 10'd4, 1, 4'd0, 1));
    void'(bench.post(bench.slice_address(1, 'h0C), 1, 32'h0000_0628));
    void'(bench.post(bench.slice_address(1, 'h10), 0, 32'd0, 3'd2, KIND_TRANSFER, 3));
    void'(bench.post(12'h008, 0, 32'd0));
    void'(bench.post(bench.slice_address(1, 'h00), 1, default_entry(12'h441, 10'd4, 1, 4'd0, 1), 3'd2, KIND_TRANSFER, 2));
    void'(bench.post(bench.slice_address(1, 'h08), 1, 32'hFFFF_F629, 3'd2, KIND_TRANSFER, 3));
    bench.posted_known[1] = 0;
    wait_settled();

    // writes to read-only core registers are ignored
    bench.write_table(2, 0, 8'd9, 64'hFEDC_BA98_7654_3210);
    bench.write_table(2, 0, 8'd10, 64'h0123_4567_89AB_CDEF);
    bench.post_table_read(2, 0, 8'd9);
    void'(bench.post(bench.slice_address(2, 'h0C), 1, 32'h0000_000A));
    void'(bench.post(bench.slice_address(2, 'h10), 1, 32'hFFFF_FFFF));
    void'(bench.post(12'h008, 0, 32'd0));
    void'(bench.post(bench.slice_address(2, 'h20), 1, 32'd0));
    void'(bench.post(bench.slice_address(2, 'h2C), 1, 32'd0));
    bench.post_counter_read(2, 0);
    bench.post_counter_read(2, 3);
    wait_settled();

    // full command buffer
    void'(bench.post(bench.slice_address(6, 'h00), 1, 32'(default_entry(12'h650, 10'd6, 1, 4'd0, 1))));
    void'(bench.post(bench.slice_address(6, 'h04), 1, 32'd0));
    bench.posted_known[6] = 0;
    wait_bus_idle();
    wait_slot_phase(6, 1);
    for (int i = 0; i < 7; i++) begin
      ids.push_back(bench.post(bench.slice_address(6, 'h08), 1, 32'h0000_0600 | (50 + i % 4)));
    end
    wait_bus_idle();
    for (int i = 0; i < 7; i++) begin
      wait_transfer(ids[i], t);
      if (i < 4 && t.waits != 0) begin
        bench.fail($sformatf("write %0d to an empty command buffer waited %0d cycles", i, t.waits));
      end
      if (i >= 4 && t.waits > 0) begin
        guard_stall_seen = 1;
      end
    end
    if (!guard_stall_seen) begin
      bench.fail("seven back-to-back writes to one slice never stalled on a full buffer");
    end
    for (int i = 0; i < 4; i++) begin
      bench.post_table_read(6, 6, 8'(50 + i));
    end
    wait_settled();
    wait_cycles(40);
  endtask

  // every masked word and both halves of every SRAM table, written, read back and looked up
  // around a core reset

  // one pass through the probe list once the tables have settled
  task automatic sweep(int length);
    wait_settled();
    wait_cycles(length * 16 / 15 + 16);
  endtask

  // traffic stops while tables are read, so that every cycle is an idle slot
  task automatic read_quietly(bit buckets, int first_word, int last_word);
    bench.traffic_on = 0;
    for (int k = 0; k < SLICES; k++) begin
      if (buckets) begin
        bench.read_buckets(k);
      end
      bench.read_masked(k, first_word, last_word);
    end
    wait_bus_idle();
    bench.traffic_on = 1;
  endtask

  task automatic test_tables();
    for (int k = 0; k < SLICES; k++) begin
      set_periodic(k, 2 * k, 1);
    end
    bench.traffic_on = 1;
    bring_up();

    // SRAM entries and masked entries in ascending order, looked up and read back
    for (int k = 0; k < SLICES; k++) begin
      bench.add_buckets(k);
      bench.new_control(k, 0);
      bench.new_values(k, 0);
      bench.probe_buckets(k);
      bench.add_sweep(k);
    end
    for (int e = 0; e < MASKED_ENTRIES; e++) begin
      for (int k = 0; k < SLICES; k++) begin
        for (int word = 0; word < 3; word++) begin
          bench.write_masked_word(k, e, word);
        end
      end
    end
    sweep(bench.probes[0].size());

    // every control bit set before the reset and read back, so that each one must be seen to clear
    for (int k = 0; k < SLICES; k++) begin
      for (int e = 0; e < MASKED_ENTRIES; e++) begin
        bench.masked_control_word[k][e] = 12'hFFF;
      end
    end
    for (int e = 0; e < MASKED_ENTRIES; e++) begin
      for (int k = 0; k < SLICES; k++) begin
        bench.write_masked_word(k, e, 2);
      end
    end
    read_quietly(0, 0, 3);

    // core reset alone: the SRAM entries miss and read as 0, and so does every masked control word
    request_core_reset(1);
    wait_until_cycle(bench.reset_fall + 20);
    request_core_reset(0);
    wait_core_ready();
    for (int k = 0; k < SLICES; k++) begin
      bench.probe_buckets(k);
    end
    sweep(64);
    read_quietly(1, 2, 2);

    // control words alone, in descending entry order: the kept value and mask words hit again
    for (int k = 0; k < SLICES; k++) begin
      bench.new_control(k, 1);
      bench.probes[k].delete();
      bench.add_sweep(k);
    end
    for (int e = MASKED_ENTRIES - 1; e >= 0; e--) begin
      for (int k = 0; k < SLICES; k++) begin
        bench.write_masked_word(k, e, 2);
      end
    end
    sweep(bench.probes[0].size());

    // new value and mask words in descending entry order, and commands to every other table,
    // before the control words are read back
    for (int k = 0; k < SLICES; k++) begin
      bench.new_values(k, 1);
    end
    for (int word = 0; word < 2; word++) begin
      for (int e = MASKED_ENTRIES - 1; e >= 0; e--) begin
        for (int k = 0; k < SLICES; k++) begin
          bench.write_masked_word(k, e, word);
        end
      end
    end
    for (int k = 0; k < SLICES; k++) begin
      for (int target = 0; target < 7; target++) begin
        logic [7:0] index;
        index = bench.random_index(target);
        bench.write_table(k, target, index, bench.random_data(target, index));
        bench.post_table_read(k, target, index);
      end
      for (int e = 0; e < MASKED_ENTRIES; e += 5) begin
        bench.write_table(k, 7, masked_index(e, 3), bench.rng.next());
      end
      bench.probes[k].delete();
      bench.add_sweep(k);
    end
    sweep(bench.probes[0].size());
    read_quietly(0, 0, 2);
  endtask

  // random mix, including fabric resets

  task automatic test_random();
    int stop;
    for (int k = 0; k < SLICES; k++) begin
      if (bench.rng.chance(60)) begin
        set_periodic(k, bench.rng.below(16), 1 + bench.rng.below(3));
      end else begin
        bench.traffic_mode[k] = 2;
        bench.idle_percent[k] = 5 + bench.rng.below(30);
      end
      bench.random_flows(k, 16);
      bench.probe_random[k] = 1;
      bench.miss_percent[k] = 20;
    end
    bench.traffic_on = 1;
    bring_up();
    stop = cycle + 2600;
    while (cycle < stop) begin
      int action;
      int k;
      action = bench.rng.below(100);
      k = bench.rng.below(SLICES);
      if (action < 50) begin
        bench.random_write(k);
      end else if (action < 60) begin
        bench.post_table_read(k, bench.rng.below(8), 8'(bench.rng.below(256)));
      end else if (action < 66) begin
        bench.post_counter_read(k, bench.rng.below(4));
      end else if (action < 72) begin
        void'(bench.post(bench.slice_address(k, 4 * bench.rng.below(4)), 0, 32'd0));
        void'(bench.post(12'h004, 0, 32'd0));
      end else if (action < 76) begin
        void'(bench.post(bench.slice_address(k, 'h14 + 4 * bench.rng.below(3)), bench.rng.chance(50), 32'd0));
        void'(bench.post(bench.slice_address(k, 'h00), 1, 32'd0, 3'(bench.rng.below(2))));
        void'(bench.post(12'h004, 1, bench.rng.chance(50) ? 32'h0001_0000 : 32'd0));
      end else if (action < 78 && cycle > bench.last_fabric_cycle + 300) begin
        wait_bus_idle();
        fabric_reset(3 + bench.rng.below(4));
        bench.forget_masked();
      end else if (action < 80) begin
        if (bench.rng.chance(50)) begin
          set_periodic(k, bench.rng.below(16), 1 + bench.rng.below(3));
        end else begin
          bench.traffic_mode[k] = 2;
          bench.idle_percent[k] = 5 + bench.rng.below(30);
        end
      end else begin
        repeat (bench.rng.below(6)) @(negedge hclk);
      end
      while (bench.ahb_queue.size() > 6) begin
        @(negedge hclk);
      end
    end
  endtask

  initial begin
    bit a1;
    string revision;
    core_rst_n = 0;
    ahb_hresetn = 0;
    in_valid = 8'd0;
    in_header = '0;
    scan_en = 0;
    scan_in = '0;
    guard_stall_seen = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    a1 = $value$plusargs("revision=%s", revision) && (revision == "a1" || revision == "A1");
    bench = new(seed, a1);
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, core_period);
    case (test_name)
      "workload": test_workload();
      "lookup": test_lookup();
      "bypass": test_bypass();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "reads": test_reads();
      "registers": test_registers();
      "random": test_random();
      "tables": test_tables();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    finish_run();
  end

endmodule
