`timescale 1ns/1ps

package rmt_tb_pkg;
  import rmt_model_pkg::*;

  localparam int SLICES = 8;
  localparam int NEVER = 32'h3FFF_FFFF;
  localparam int HISTORY = 256;
  localparam int COUNT_RING = 4096;

  localparam int REGISTER_CONFIG = 0;
  localparam int REGISTER_STATUS = 1;
  localparam int REGISTER_READ_HI = 2;
  localparam int REGISTER_WDATA_LO = 3;
  localparam int REGISTER_WDATA_HI = 4;
  localparam int REGISTER_WRITE_CMD = 5;
  localparam int REGISTER_READ_SEL = 6;
  localparam int REGISTER_READ_LO = 7;
  localparam int REGISTER_COUNTER = 8;
  localparam int REGISTER_NONE = 9;

  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_EITHER = 2;

  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_ABORTED = 2;
  localparam int RESPONSE_NONE = 3;

  localparam int KIND_TRANSFER = 0;
  localparam int KIND_UNSELECTED = 1;
  localparam int KIND_BUSY = 2;
  localparam int KIND_IDLE = 3;

  localparam int EVENT_CORE_RESET = 0;
  localparam int EVENT_CORE_RELEASE = 1;
  localparam int EVENT_FABRIC_RESET = 2;

  localparam logic [31:0] CONFIG_VALUE = {20'd0, 4'd8, 3'd0, 5'(MASKED_ENTRIES)};

  typedef struct {
    int edge_number;
    logic [191:0] header;
    bit maybe;
    bit init;
  } expected_header;

  typedef struct {
    logic [191:0] header;
    bit raw;
  } probe_header;

  typedef struct {
    int id;
    logic [11:0] addr;
    bit write;
    logic [2:0] size;
    logic [31:0] wdata;
    int kind;
    int hold;
    logic [31:0] rdata;
    int response;
    int waits;
    int start_cycle;
    int done_cycle;
  } ahb_transfer;

  typedef struct {
    int slice;
    int counter;
    logic [31:0] value;
    int start_cycle;
    int done_cycle;
  } counter_check;

  typedef struct {
    int cycle;
    int kind;
    int epoch;
  } model_event;

  // expected behaviour at the block's ports: the AHB scoreboard, the header checker and the
  // stimulus helpers that need no waiting. The bench module owns the signals and the timing.
  class rmt_bench;
    int cycle;
    int failures;
    bit finished;
    rmt_random rng;
    rmt_slice_model model [SLICES];

    // core reset bookkeeping
    int reset_fall;
    int accept_edge;
    int lookup_edge;
    int release_edge;
    bit core_reset_active;
    bit accept_shift_open;
    bit core_served;
    int core_reset_request;
    bit core_reset_level;
    int counter_clear_cycle;
    int exec_from;
    model_event events[$];

    // west side
    bit traffic_on;
    int traffic_mode [SLICES];
    int traffic_offset [SLICES];
    int traffic_gap [SLICES];
    int idle_percent [SLICES];
    int miss_percent [SLICES];
    int busy_run [SLICES];
    probe_header probes [SLICES][$];
    int probe_next [SLICES];
    bit probe_random [SLICES];
    bit valid_history [SLICES][HISTORY];
    logic [7:0] drive_valid;
    logic [1535:0] drive_header;

    // east side
    expected_header expected [SLICES][$];
    bit hold_armed [SLICES];
    bit maybe_dropped [SLICES];
    logic [191:0] last_header [SLICES];
    logic [39:0] last_result [SLICES];
    int latency_max;
    int latency_min;
    int headers_checked;
    int measure_from;
    int measure_to;
    longint measured_headers;
    int running [SLICES][4];
    int cumulative [SLICES][4][COUNT_RING];
    counter_check counter_checks[$];
    bit [31:0] seen_cases;

    // AHB
    ahb_transfer ahb_queue[$];
    ahb_transfer ahb_notes[int];
    int next_id;
    int fabric_epoch;
    int last_fabric_cycle;
    logic [31:0] wdata_lo [SLICES];
    logic [31:0] wdata_hi [SLICES];
    logic [10:0] read_sel [SLICES];
    logic [31:0] posted_lo [SLICES];
    logic [31:0] posted_hi [SLICES];
    bit posted_known [SLICES];
    bit access_error;
    bit read_hi_known;
    logic [31:0] read_hi_value;
    rmt_command read_hi_command;
    int read_hi_slice;
    rmt_command started_read [int];
    int transfer_serial [int];
    int command_serial;
    bit masked_ready [SLICES][16];
    logic [59:0] masked_value [SLICES][16];
    logic [59:0] masked_mask [SLICES][16];
    logic [11:0] masked_control_word [SLICES][16];
    logic [191:0] bucket_probe [SLICES][$];
    int bucket_target [SLICES][$];
    logic [7:0] bucket_index [SLICES][$];

    function new(int seed, bit override_wins);
      failures = 0;
      finished = 0;
      cycle = 0;
      next_id = 0;
      command_serial = 0;
      fabric_epoch = 0;
      last_fabric_cycle = -1000;
      reset_fall = 0;
      accept_edge = NEVER;
      lookup_edge = NEVER;
      release_edge = NEVER;
      core_reset_active = 1;
      accept_shift_open = 0;
      core_served = 0;
      core_reset_request = 0;
      core_reset_level = 0;
      counter_clear_cycle = -1;
      exec_from = NEVER;
      traffic_on = 0;
      latency_max = 0;
      latency_min = 1000;
      headers_checked = 0;
      measure_from = NEVER;
      measure_to = NEVER;
      measured_headers = 0;
      seen_cases = 0;
      access_error = 0;
      read_hi_known = 0;
      read_hi_command = null;
      read_hi_value = 0;
      read_hi_slice = 0;
      drive_valid = 8'd0;
      drive_header = '0;
      rng = new(longint'(seed) * 7919 + 17);
      for (int k = 0; k < SLICES; k++) begin
        model[k] = new(override_wins);
        traffic_mode[k] = 0;
        traffic_offset[k] = 0;
        traffic_gap[k] = 1;
        idle_percent[k] = 10;
        miss_percent[k] = 0;
        busy_run[k] = 0;
        probe_next[k] = 0;
        probe_random[k] = 0;
        hold_armed[k] = 0;
        maybe_dropped[k] = 0;
        last_header[k] = '0;
        last_result[k] = '0;
        wdata_lo[k] = 0;
        wdata_hi[k] = 0;
        read_sel[k] = 0;
        posted_lo[k] = 0;
        posted_hi[k] = 0;
        posted_known[k] = 0;
        for (int i = 0; i < 4; i++) begin
          running[k][i] = 0;
        end
        for (int c = 0; c < HISTORY; c++) begin
          valid_history[k][c] = 0;
        end
        for (int e = 0; e < 16; e++) begin
          masked_ready[k][e] = 0;
        end
      end
    endfunction

    function void fail(string text);
      failures++;
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
      if (failures >= 8) begin
        $display("BENCH FAIL stopping after %0d failures", failures);
        $finish;
      end
    endfunction

    // register map

    function int decode(logic [11:0] addr, output int slice, output int counter);
      slice = 0;
      counter = 0;
      if (addr == 12'h000) begin
        return REGISTER_CONFIG;
      end
      if (addr == 12'h004) begin
        return REGISTER_STATUS;
      end
      if (addr == 12'h008) begin
        return REGISTER_READ_HI;
      end
      if (addr >= 12'h100 && addr < 12'h300) begin
        slice = int'(addr - 12'h100) / 64;
        case (addr[5:0])
          6'h00: return REGISTER_WDATA_LO;
          6'h04: return REGISTER_WDATA_HI;
          6'h08: return REGISTER_WRITE_CMD;
          6'h0C: return REGISTER_READ_SEL;
          6'h10: return REGISTER_READ_LO;
          6'h20, 6'h24, 6'h28, 6'h2C: begin
            counter = int'(addr[3:2]);
            return REGISTER_COUNTER;
          end
          default: return REGISTER_NONE;
        endcase
      end
      return REGISTER_NONE;
    endfunction

    function logic [11:0] slice_address(int k, int offset);
      return 12'(12'h100 + 64 * k + offset);
    endfunction

    // what a transfer that needs the core domain must get
    function int core_expect(int start_cycle, int done_cycle, bit is_write);
      if (start_cycle < reset_fall - 2 && done_cycle > reset_fall + 24) begin
        return is_write ? EXPECT_EITHER : EXPECT_ERROR;
      end
      if (done_cycle >= reset_fall - 2 && start_cycle <= reset_fall + 24) begin
        return EXPECT_EITHER;
      end
      if (start_cycle < lookup_edge) begin
        return EXPECT_ERROR;
      end
      if (!core_served) begin
        return EXPECT_EITHER;
      end
      return EXPECT_OKAY;
    endfunction

    function string transfer_text(ahb_transfer t);
      return $sformatf("%s 0x%03h size %0d (started cycle %0d, done cycle %0d)", t.write ? "write" : "read", t.addr, t.size,
                       t.start_cycle, t.done_cycle);
    endfunction

    function void on_start(ahb_transfer t);
      int k;
      int counter;
      int register_kind;
      rmt_command command;
      register_kind = decode(t.addr, k, counter);
      if (register_kind == REGISTER_READ_LO && !t.write && t.size == 3'd2) begin
        command = new();
        command.read = 1;
        command.target = int'(read_sel[k][10:8]);
        command.index = read_sel[k][7:0];
        command.data = 64'd0;
        command.push_cycle = t.start_cycle;
        command.serial = command_serial++;
        command.dropped = 0;
        command.abandoned = 0;
        model[k].push(command);
        started_read[t.id] = command;
        transfer_serial[t.id] = command.serial;
      end
    endfunction

    function void check_status(ahb_transfer t);
      logic [31:0] expected_value;
      logic [31:0] compared;
      expected_value = {15'd0, access_error, 16'd0};
      compared = 32'hFFFF_FF00;
      if (t.start_cycle > reset_fall + 24 && t.start_cycle < lookup_edge) begin
        compared = 32'hFFFF_FFFF;
      end else if (lookup_edge != NEVER && t.start_cycle >= lookup_edge + 30 && reset_fall < t.start_cycle - 60 &&
                   t.start_cycle > last_fabric_cycle + 40) begin
        expected_value[7:0] = 8'hFF;
        compared = 32'hFFFF_FFFF;
      end
      if (((t.rdata ^ expected_value) & compared) != 0) begin
        fail($sformatf("STATUS read 0x%08h, expected 0x%08h under mask 0x%08h, %s", t.rdata, expected_value, compared,
                       transfer_text(t)));
      end
    endfunction

    function void on_done(ahb_transfer t);
      int k;
      int counter;
      int register_kind;
      int expect_kind;
      bit bad;
      bit needs_core;
      bit odd_core;
      logic [63:0] expected_value;
      rmt_command command;

      ahb_notes[t.id] = t;
      if (t.response == RESPONSE_ABORTED && started_read.exists(t.id)) begin
        started_read[t.id].abandoned = 1;
      end
      if (t.response == RESPONSE_NONE || t.response == RESPONSE_ABORTED) begin
        return;
      end
      register_kind = decode(t.addr, k, counter);

      // expected response
      bad = t.size != 3'd2 || t.addr[1:0] != 2'd0 || register_kind == REGISTER_NONE;
      needs_core = (register_kind == REGISTER_WRITE_CMD && t.write) || (register_kind == REGISTER_READ_LO && !t.write) ||
                   (register_kind == REGISTER_COUNTER && !t.write);
      odd_core = !needs_core && (register_kind == REGISTER_WRITE_CMD || register_kind == REGISTER_READ_LO ||
                                 register_kind == REGISTER_COUNTER);
      if (bad) begin
        expect_kind = EXPECT_ERROR;
      end else if (needs_core) begin
        expect_kind = core_expect(t.start_cycle, t.done_cycle, t.write);
      end else if (odd_core) begin
        expect_kind = (core_expect(t.start_cycle, t.done_cycle, t.write) == EXPECT_OKAY) ? EXPECT_OKAY : EXPECT_EITHER;
      end else begin
        expect_kind = EXPECT_OKAY;
      end
      if (expect_kind == EXPECT_OKAY && t.response != RESPONSE_OKAY) begin
        fail($sformatf("AHB ERROR where OKAY is required: %s", transfer_text(t)));
      end
      if (expect_kind == EXPECT_ERROR && t.response != RESPONSE_ERROR) begin
        fail($sformatf("AHB OKAY where ERROR is required: %s", transfer_text(t)));
      end
      if (t.waits != 0 && (bad || !needs_core || (t.response == RESPONSE_ERROR && t.start_cycle > reset_fall + 24))) begin
        fail($sformatf("%0d wait states on a transfer that is answered without wait: %s", t.waits, transfer_text(t)));
      end

      if (t.response == RESPONSE_ERROR) begin
        access_error = 1;
        if (started_read.exists(t.id)) begin
          model[k].withdraw(started_read[t.id]);
        end
        if (!t.write && (register_kind == REGISTER_READ_LO || register_kind == REGISTER_COUNTER)) begin
          read_hi_known = 0;
        end
        return;
      end
      if (needs_core && t.start_cycle >= lookup_edge && t.start_cycle > reset_fall + 24) begin
        core_served = 1;
      end

      // effect of a served transfer
      case (register_kind)
        REGISTER_CONFIG: begin
          if (!t.write && t.rdata != CONFIG_VALUE) begin
            fail($sformatf("CONFIG read 0x%08h, expected 0x%08h", t.rdata, CONFIG_VALUE));
          end
        end
        REGISTER_STATUS: begin
          if (t.write) begin
            if (t.wdata[16]) begin
              access_error = 0;
            end
          end else begin
            check_status(t);
          end
        end
        REGISTER_READ_HI: begin
          if (!t.write && read_hi_known) begin
            if (read_hi_command != null) begin
              if (!model[read_hi_slice].check_read(read_hi_command, 1, t.rdata, expected_value)) begin
                fail($sformatf("slice %0d READ_HI after %s read 0x%08h, expected upper word of%s", read_hi_slice,
                               read_hi_command.describe(), t.rdata, model[read_hi_slice].failure));
              end
            end else if (t.rdata != read_hi_value) begin
              fail($sformatf("READ_HI read 0x%08h after a counter read, expected 0x%08h", t.rdata, read_hi_value));
            end
          end
        end
        REGISTER_WDATA_LO: begin
          if (t.write) begin
            wdata_lo[k] = t.wdata;
          end else if (t.rdata != wdata_lo[k]) begin
            fail($sformatf("slice %0d WDATA_LO read 0x%08h, expected 0x%08h", k, t.rdata, wdata_lo[k]));
          end
        end
        REGISTER_WDATA_HI: begin
          if (t.write) begin
            wdata_hi[k] = t.wdata;
          end else if (t.rdata != wdata_hi[k]) begin
            fail($sformatf("slice %0d WDATA_HI read 0x%08h, expected 0x%08h", k, t.rdata, wdata_hi[k]));
          end
        end
        REGISTER_READ_SEL: begin
          if (t.write) begin
            read_sel[k] = t.wdata[10:0];
          end else if (t.rdata != {21'd0, read_sel[k]}) begin
            fail($sformatf("slice %0d READ_SEL read 0x%08h, expected 0x%08h", k, t.rdata, {21'd0, read_sel[k]}));
          end
        end
        REGISTER_WRITE_CMD: begin
          if (t.write) begin
            command = new();
            command.read = 0;
            command.target = int'(t.wdata[10:8]);
            command.index = t.wdata[7:0];
            command.data = {wdata_hi[k], wdata_lo[k]};
            command.push_cycle = t.done_cycle;
            command.serial = command_serial++;
            command.dropped = 0;
            model[k].push(command);
            transfer_serial[t.id] = command.serial;
          end else if (t.rdata != 32'd0) begin
            fail($sformatf("slice %0d WRITE_CMD read 0x%08h, expected 0", k, t.rdata));
          end
        end
        REGISTER_READ_LO: begin
          if (!t.write) begin
            command = started_read[t.id];
            if (!model[k].check_read(command, 0, t.rdata, expected_value)) begin
              fail($sformatf("slice %0d READ_LO after %s read 0x%08h, expected lower word of%s", k, command.describe(),
                             t.rdata, model[k].failure));
            end
            if (command.deadline > t.done_cycle) begin
              command.deadline = t.done_cycle;
            end
            read_hi_known = 1;
            read_hi_command = command;
            read_hi_slice = k;
          end
        end
        REGISTER_COUNTER: begin
          if (!t.write) begin
            counter_check check;
            check.slice = k;
            check.counter = counter;
            check.value = t.rdata;
            check.start_cycle = t.start_cycle;
            check.done_cycle = t.done_cycle;
            counter_checks.push_back(check);
            read_hi_known = 1;
            read_hi_command = null;
            read_hi_value = 32'd0;
          end
        end
        default: begin
        end
      endcase
    endfunction

    function void on_fabric_reset();
      model_event item;
      fabric_epoch++;
      last_fabric_cycle = cycle;
      for (int k = 0; k < SLICES; k++) begin
        model[k].epoch = fabric_epoch;
        wdata_lo[k] = 32'd0;
        wdata_hi[k] = 32'd0;
        read_sel[k] = 11'd0;
        posted_known[k] = 0;
      end
      access_error = 0;
      read_hi_known = 0;
      item.cycle = cycle;
      item.kind = EVENT_FABRIC_RESET;
      item.epoch = fabric_epoch;
      events.push_back(item);
    endfunction

    // AHB requests

    function int post(logic [11:0] addr, bit write, logic [31:0] wdata, logic [2:0] size = 3'd2, int kind = KIND_TRANSFER,
                      int hold = 0);
      ahb_transfer t;
      t.id = next_id++;
      t.addr = addr;
      t.write = write;
      t.size = size;
      t.wdata = wdata;
      t.kind = kind;
      t.hold = hold;
      t.rdata = 32'd0;
      t.response = RESPONSE_NONE;
      t.waits = 0;
      t.start_cycle = 0;
      t.done_cycle = 0;
      ahb_queue.push_back(t);
      return t.id;
    endfunction

    function void write_table(int k, int target, logic [7:0] index, logic [63:0] data);
      if (!posted_known[k] || posted_lo[k] != data[31:0]) begin
        void'(post(slice_address(k, 'h00), 1, data[31:0]));
      end
      if (!posted_known[k] || posted_hi[k] != data[63:32]) begin
        void'(post(slice_address(k, 'h04), 1, data[63:32]));
      end
      posted_lo[k] = data[31:0];
      posted_hi[k] = data[63:32];
      posted_known[k] = 1;
      void'(post(slice_address(k, 'h08), 1, {21'd0, 3'(target), index}));
    endfunction

    function void post_table_read(int k, int target, logic [7:0] index);
      void'(post(slice_address(k, 'h0C), 1, {21'd0, 3'(target), index}));
      void'(post(slice_address(k, 'h10), 0, 32'd0));
      void'(post(12'h008, 0, 32'd0));
    endfunction

    function void post_counter_read(int k, int counter);
      void'(post(slice_address(k, 'h20 + 4 * counter), 0, 32'd0));
      void'(post(12'h008, 0, 32'd0));
    endfunction

    // table entries from probe headers

    function void put_subif(int k, logic [191:0] header, int way, int lif, int vrf, bit l3_enable, bit valid = 1);
      logic [31:0] key;
      key = subif_key(header);
      write_table(k, way, subif_hash(key, way), subif_entry(key, 12'(lif), 10'(vrf), l3_enable, 8'(rng.below(256)), valid));
    endfunction

    function void put_mac(int k, logic [191:0] header, int way, int vrf, bit valid = 1);
      logic [59:0] key;
      key = mac_key(header);
      write_table(k, 4 + way, mac_hash(key, way), mac_entry(key, 10'(vrf), rng.chance(50), valid));
    endfunction

    function void put_default(int k, int port, int lif, int vrf, bit l3_enable, bit valid = 1);
      write_table(k, 6, 8'(port), default_entry(12'(lif), 10'(vrf), l3_enable, 4'(rng.below(16)), valid));
    endfunction

    function void put_masked(int k, int entry, logic [59:0] value, logic [59:0] mask, int vrf, bit override_flag,
                             bit valid = 1);
      write_table(k, 7, masked_index(entry, 0), {4'd0, value});
      write_table(k, 7, masked_index(entry, 1), {4'd0, mask});
      write_table(k, 7, masked_index(entry, 2), masked_control(10'(vrf), override_flag, valid));
    endfunction

    function logic [191:0] header_of(int port, int tag, int outer, int inner, logic [47:0] dmac);
      return make_header(6'(port), 2'(tag), 12'(outer), 12'(inner), dmac, 112'd0);
    endfunction

    function void add_probe(int k, logic [191:0] header, bit raw = 0);
      probe_header item;
      item.header = header;
      item.raw = raw;
      probes[k].push_back(item);
    endfunction

    function logic [191:0] random_header();
      logic [63:0] a;
      logic [63:0] b;
      a = rng.next();
      b = rng.next();
      return make_header(a[5:0], a[7:6], a[19:8], a[31:20], b[47:0], 112'd0);
    endfunction

    function void random_flows(int k, int count);
      for (int i = 0; i < count; i++) begin
        add_probe(k, random_header());
      end
    endfunction

    function void forget_masked();
      for (int k = 0; k < SLICES; k++) begin
        for (int e = 0; e < 16; e++) begin
          masked_ready[k][e] = 0;
        end
      end
    endfunction

    // bypass script: every step changes the result of the slice's probe header
    function bit bypass_write(int k, int step, logic [191:0] probe, int entry, int pass);
      logic [59:0] key;
      logic [59:0] all;
      logic [59:0] flip;
      int way;
      all = '1;
      key = mac_key(probe);
      flip = 60'd1 << ((7 * k + 29 * pass + 3) % 60);

      // subinterface ways, each left invalid for the next
      if (step < 12) begin
        way = (step / 3 + k + pass) % 4;
        case (step % 3)
          0: put_subif(k, probe, way, 'h100 * way + 16 * pass + k, 4, 1);
          1: put_subif(k, probe, way, 'h800 + 'h100 * way + k, 5, 0);
          default: put_subif(k, probe, way, 'h0F0 + way, 4, 1, 0);
        endcase
        return 1;
      end

      // default entry, left valid so that MAC VRFs are compared
      if (step < 15) begin
        case (step)
          12: put_default(k, int'(probe[5:0]), 'h300 + k, 4, 1);
          13: put_default(k, int'(probe[5:0]), 'h3F0 - k, 6, 0);
          default: put_default(k, int'(probe[5:0]), 'h310 + k, 4, 1);
        endcase
        return 1;
      end

      // router-MAC ways
      if (step < 21) begin
        way = (step - 15) / 3;
        case ((step - 15) % 3)
          0: put_mac(k, probe, way, 4);
          1: put_mac(k, probe, way, 5);
          default: put_mac(k, probe, way, 4, 0);
        endcase
        return 1;
      end

      // masked words of one entry, which is invalid before step 23
      case (step)
        21: write_table(k, 7, masked_index(entry, 0), {4'd0, key});
        22: write_table(k, 7, masked_index(entry, 1), {4'd0, all});
        23: write_table(k, 7, masked_index(entry, 2), masked_control(10'd4, 0, 1));
        24: write_table(k, 7, masked_index(entry, 2), masked_control(10'd5, 1, 1));
        25: write_table(k, 7, masked_index(entry, 0), {4'd0, key ^ flip});
        26: write_table(k, 7, masked_index(entry, 1), {4'd0, all ^ flip});
        27: write_table(k, 7, masked_index(entry, 1), {4'd0, all});
        28: write_table(k, 7, masked_index(entry, 0), {4'd0, key});
        29: write_table(k, 7, masked_index(entry, 2), masked_control(10'd4, 1, 0));
        default: return 0;
      endcase
      return 1;
    endfunction

    // masked bypass bit by bit: slice k takes entries k and k + 8 in turn. Each holds the probe's
    // key under a random mask, then every value one key bit away from it, under that mask and
    // then under its inverse, so the probe in the bypass cycle must miss where the mask bit is set.
    // The entry is left invalid, because a lower entry that hits would hide the next one's result.
    function bit bypass_bit_write(int k, int step, logic [191:0] probe);
      localparam int STEPS = 125;
      logic [59:0] key;
      int entry;
      int s;
      key = mac_key(probe);
      entry = k + SLICES * (step / STEPS);
      s = step % STEPS;
      if (entry >= MASKED_ENTRIES) begin
        return 0;
      end
      if (s == 0) begin
        masked_mask[k][entry] = 60'(rng.next());
      end

      case (s)
        0: write_table(k, 7, masked_index(entry, 0), {4'd0, key});
        1: write_table(k, 7, masked_index(entry, 1), {4'd0, masked_mask[k][entry]});
        2: write_table(k, 7, masked_index(entry, 2), masked_control(10'd4, rng.chance(50), 1));
        63: write_table(k, 7, masked_index(entry, 1), {4'd0, ~masked_mask[k][entry]});
        STEPS - 1: write_table(k, 7, masked_index(entry, 2), masked_control(10'd4, 0, 0));
        default: write_table(k, 7, masked_index(entry, 0), {4'd0, key ^ (60'd1 << ((s < 63) ? s - 3 : s - 64))});
      endcase
      return 1;
    endfunction

    function logic [191:0] header_for_key(logic [59:0] key, int port);
      return header_of(port, 1, int'(key[59:48]), 0, key[47:0]);
    endfunction

    // a random header whose bucket in a table lies in the lower or upper half of its indexes
    function logic [191:0] bucket_header(int target, bit upper);
      logic [191:0] header;
      logic [7:0] index;
      do begin
        header = random_header();
        if (target < 4) begin
          index = subif_hash(subif_key(header), target);
        end else begin
          index = mac_hash(mac_key(header), target - 4);
        end
      end while (index[7] != upper);
      return header;
    endfunction

    // a valid entry in the lower and in the upper half of every SRAM table, each with a header that hits it
    function void add_buckets(int k);
      for (int target = 0; target < 7; target++) begin
        for (int upper = 0; upper < 2; upper++) begin
          logic [191:0] header;
          logic [7:0] index;
          if (target < 4) begin
            header = bucket_header(target, upper);
            index = subif_hash(subif_key(header), target);
            put_subif(k, header, target, 'h400 + 16 * target + 8 * upper + k, 3, 1);
          end else if (target < 6) begin
            header = bucket_header(target, upper);
            index = mac_hash(mac_key(header), target - 4);
            put_mac(k, header, target - 4, 3);
          end else begin
            header = random_header();
            header[5:0] = upper ? 6'(40 + k) : 6'(16 + k);
            index = {2'b00, header[5:0]};
            put_default(k, int'(header[5:0]), 'h500 + 8 * upper + k, 3, 1);
          end
          bucket_probe[k].push_back(header);
          bucket_target[k].push_back(target);
          bucket_index[k].push_back(index);
        end
      end
    endfunction

    function void read_buckets(int k);
      foreach (bucket_target[k][i]) begin
        post_table_read(k, bucket_target[k][i], bucket_index[k][i]);
      end
    endfunction

    function void probe_buckets(int k);
      probes[k].delete();
      foreach (bucket_probe[k][i]) begin
        add_probe(k, bucket_probe[k][i]);
      end
    endfunction

    // control words with a random VRF, and override set unless told otherwise
    function void new_control(int k, bit random_override);
      for (int e = 0; e < MASKED_ENTRIES; e++) begin
        masked_control_word[k][e] = masked_control(10'(1 + rng.below(1023)), random_override ? rng.chance(50) : 1'b1, 1);
      end
    endfunction

    // distinct values, and a random mask or the inverse of the last one
    function void new_values(int k, bit invert_mask);
      for (int e = 0; e < MASKED_ENTRIES; e++) begin
        bit unique_value;
        do begin
          masked_value[k][e] = 60'(rng.next());
          unique_value = 1;
          for (int f = 0; f < e; f++) begin
            if (masked_value[k][f] == masked_value[k][e]) begin
              unique_value = 0;
            end
          end
        end while (!unique_value);
        masked_mask[k][e] = invert_mask ? ~masked_mask[k][e] : 60'(rng.next());
      end
    endfunction

    function void write_masked_word(int k, int entry, int word);
      logic [63:0] unused;
      unused = rng.next();
      case (word)
        0: write_table(k, 7, masked_index(entry, 0), {unused[63:60], masked_value[k][entry]});
        1: write_table(k, 7, masked_index(entry, 1), {unused[63:60], masked_mask[k][entry]});
        default: write_table(k, 7, masked_index(entry, 2), {unused[63:12], masked_control_word[k][entry]});
      endcase
    endfunction

    // each masked entry's value, and every header one bit away from it
    function void add_sweep(int k);
      for (int e = 0; e < MASKED_ENTRIES; e++) begin
        add_probe(k, header_for_key(masked_value[k][e], e));
        for (int b = 0; b < 60; b++) begin
          add_probe(k, header_for_key(masked_value[k][e] ^ (60'd1 << b), e));
        end
      end
    endfunction

    // word 3 must read as 0, and index bits 7:6 are ignored
    function void read_masked(int k, int first_word, int last_word);
      for (int e = 0; e < MASKED_ENTRIES; e++) begin
        for (int word = first_word; word <= last_word; word++) begin
          post_table_read(k, 7, masked_index(e, word) | {2'(rng.below(4)), 6'd0});
        end
      end
    endfunction

    // a write to a table entry that one of the slice's flows uses
    function void random_write(int k);
      logic [191:0] flow;
      int pick;
      int choice;
      int entry;
      logic [59:0] key;
      if (probes[k].size() == 0) begin
        flow = random_header();
      end else begin
        flow = probes[k][rng.below(probes[k].size())].header;
      end
      choice = rng.below(100);
      if (choice < 35) begin
        put_subif(k, flow, rng.below(4), rng.below(4096), rng.below(6), rng.chance(75), rng.chance(85));
      end else if (choice < 55) begin
        put_mac(k, flow, rng.below(2), rng.below(6), rng.chance(85));
      end else if (choice < 70) begin
        put_default(k, int'(flow[5:0]), rng.below(4096), rng.below(6), rng.chance(75), rng.chance(80));
      end else begin
        entry = rng.below(MASKED_ENTRIES);
        key = mac_key(flow);
        pick = rng.below(4);
        if (!masked_ready[k][entry] || pick == 0) begin
          write_table(k, 7, masked_index(entry, 0), {4'd0, key});
          write_table(k, 7, masked_index(entry, 1), {4'd0, rng.chance(50) ? 12'hFFF : 12'h000,
                                                     48'hFFFF_FFFF_FFFF << (rng.below(3) * 4)});
          masked_ready[k][entry] = 1;
        end else if (pick == 1) begin
          write_table(k, 7, masked_index(entry, 1), {4'd0, 12'hFFF, 48'hFFFF_FFFF_FF00});
        end else begin
          write_table(k, 7, masked_index(entry, 2), masked_control(10'(rng.below(6)), rng.chance(40), rng.chance(80)));
        end
      end
    endfunction

    function logic [7:0] random_index(int target);
      if (target == 6) begin
        return 8'(rng.below(64));
      end
      if (target == 7) begin
        return masked_index(rng.below(16), rng.below(3));
      end
      return 8'(rng.below(256));
    endfunction

    // a control word written without its value and mask stays invalid
    function logic [63:0] random_data(int target, logic [7:0] index);
      logic [63:0] data;
      data = rng.next();
      if (target == 7 && index[5:4] == 2'd2) begin
        data[11] = 0;
      end
      return data;
    endfunction

    // west side traffic

    function bit decide(int k, int edge_number);
      int phase;
      if (!traffic_on) begin
        return 0;
      end
      case (traffic_mode[k])
        1: begin
          phase = ((edge_number - traffic_offset[k]) % 16 + 16) % 16;
          return phase >= traffic_gap[k];
        end
        2: begin
          if (busy_run[k] >= 15 || rng.chance(idle_percent[k])) begin
            busy_run[k] = 0;
            return 0;
          end
          busy_run[k]++;
          return 1;
        end
        default: return 0;
      endcase
    endfunction

    function logic [191:0] next_header(int k);
      logic [191:0] header;
      logic [63:0] noise;
      bit raw;
      raw = 0;
      if (probes[k].size() == 0 || rng.chance(miss_percent[k])) begin
        header = random_header();
      end else begin
        int pick;
        if (probe_random[k]) begin
          pick = rng.below(probes[k].size());
        end else begin
          pick = probe_next[k] % probes[k].size();
          probe_next[k]++;
        end
        header = probes[k][pick].header;
        raw = probes[k][pick].raw;
      end
      header[191:128] = rng.next();
      header[127:80] = 48'(rng.next());
      if (!raw) begin
        noise = rng.next();
        if (header[7:6] == 2'd0 || header[7:6] == 2'd3) begin
          header[19:8] = noise[11:0];
        end
        if (header[7:6] != 2'd2) begin
          header[31:20] = noise[23:12];
        end
      end
      return header;
    endfunction

    function void drive_headers(int edge_number);
      for (int k = 0; k < SLICES; k++) begin
        bit valid;
        logic [191:0] header;
        valid = decide(k, edge_number);
        header = valid ? next_header(k) : {rng.next(), rng.next(), rng.next()};
        valid_history[k][edge_number % HISTORY] = valid;
        if (valid && !core_reset_active && edge_number >= accept_edge) begin
          expected_header item;
          item.edge_number = edge_number;
          item.header = header;
          item.maybe = edge_number == accept_edge && accept_shift_open;
          item.init = edge_number < lookup_edge;
          expected[k].push_back(item);
        end
        drive_valid[k] = valid;
        drive_header[192*k +: 192] = header;
      end
    endfunction

    // core_rst_n changes between two core edges, E1 being the one after its rise
    function void apply_reset_requests(int n);
      model_event item;
      if (core_reset_request == 1) begin
        core_reset_level = 0;
        reset_fall = n + 1;
        core_reset_active = 1;
        accept_edge = NEVER;
        lookup_edge = NEVER;
        core_served = 0;
        for (int k = 0; k < SLICES; k++) begin
          hold_armed[k] = 0;
          maybe_dropped[k] = 0;
          foreach (expected[k][i]) begin
            if (expected[k][i].edge_number >= reset_fall - 8) begin
              expected[k][i].maybe = 1;
            end
          end
        end
        item.cycle = reset_fall + 6;
        item.kind = EVENT_CORE_RESET;
        item.epoch = 0;
        events.push_back(item);
        counter_clear_cycle = reset_fall + 6;
      end else if (core_reset_request == 2) begin
        core_reset_level = 1;
        release_edge = n + 1;
        accept_edge = release_edge + 4;
        lookup_edge = release_edge + 259;
        core_reset_active = 0;
        accept_shift_open = 1;
        for (int k = 0; k < SLICES; k++) begin
          maybe_dropped[k] = 0;
        end
        item.cycle = release_edge;
        item.kind = EVENT_CORE_RELEASE;
        item.epoch = 0;
        events.push_back(item);
      end
      core_reset_request = 0;
    endfunction

    // model time runs five cycles behind, so that each header is judged once the slot after it is known
    function void advance_model(int m);
      while (events.size() > 0 && events[0].cycle <= m) begin
        model_event item;
        item = events.pop_front();
        case (item.kind)
          EVENT_CORE_RESET: begin
            for (int k = 0; k < SLICES; k++) begin
              model[k].core_reset();
            end
            exec_from = NEVER;
          end
          EVENT_CORE_RELEASE: begin
            exec_from = item.cycle + 259;
          end
          default: begin
            for (int k = 0; k < SLICES; k++) begin
              bit quiet;
              quiet = 1;
              for (int c = item.cycle - REGISTER_SETTLE; c <= item.cycle; c++) begin
                if (c < 0 || !valid_history[k][c % HISTORY]) begin
                  quiet = 0;
                end
              end
              model[k].fabric_reset(item.cycle, item.epoch, quiet);
              if (quiet && model[k].pending() > 0) begin
                $display("fabric reset at cycle %0d: slice %0d has %0d commands pending and had no idle slot for %0d cycles",
                         item.cycle, k, model[k].pending(), REGISTER_SETTLE);
              end
            end
          end
        endcase
      end
      if (m < 1) begin
        return;
      end
      for (int k = 0; k < SLICES; k++) begin
        if (!model[k].slot(m, !valid_history[k][m % HISTORY], m >= exec_from)) begin
          fail($sformatf("slice %0d: %s", k, model[k].failure));
        end
      end
    endfunction

    function void note_cases(logic [39:0] value);
      rmt_result r;
      r = value;
      if (r.exception == EXCEPTION_NONE && r.l3) seen_cases[0] = 1;
      if (r.exception == EXCEPTION_NONE && !r.l3) seen_cases[1] = 1;
      if (r.exception == EXCEPTION_L3_DISABLED) seen_cases[2] = 1;
      if (r.exception == EXCEPTION_VRF_MISMATCH) seen_cases[3] = 1;
      if (r.exception == EXCEPTION_NO_INTERFACE) seen_cases[4] = 1;
      if (r.exception == EXCEPTION_NO_INTERFACE && r.exact_hit) seen_cases[5] = 1;
      if (r.subif_hit) seen_cases[6 + r.subif_way] = 1;
      if (r.default_hit) seen_cases[10] = 1;
      if (r.exact_hit) seen_cases[11 + r.exact_way] = 1;
      if (r.masked_hit && r.masked_index != 0) seen_cases[13] = 1;
      if (r.masked_hit && r.exact_hit && r.masked_override) seen_cases[14] = 1;
      if (r.masked_hit && r.exact_hit && !r.masked_override) seen_cases[15] = 1;
      if (r.mac_from_masked && r.masked_override) seen_cases[16] = 1;
      if (r.mac_from_masked && !r.masked_override) seen_cases[17] = 1;
      if (r.vrf_match) seen_cases[18] = 1;
      if (r.masked_hit && r.masked_index == 0) seen_cases[19] = 1;
    endfunction

    // a header sampled at edge e is on the east ports in cycle e+6 and sampled there at edge e+7
    function void check_outputs(int n, logic [7:0] out_valid, logic [1535:0] out_header, logic [319:0] out_result);
      for (int k = 0; k < SLICES; k++) begin
        bit valid;
        logic [191:0] header;
        logic [39:0] result;
        valid = out_valid[k];
        header = out_header[192*k +: 192];
        result = out_result[40*k +: 40];

        if (!valid && hold_armed[k] && (header != last_header[k] || result != last_result[k])) begin
          fail($sformatf("slice %0d: out_header or out_result changed while out_valid is low (result %010h, before %010h)",
                         k, result, last_result[k]));
        end
        last_header[k] = header;
        last_result[k] = result;

        while (expected[k].size() > 0 && expected[k][0].edge_number + 6 < n) begin
          if (expected[k][0].maybe && expected[k][0].edge_number == accept_edge && !core_reset_active) begin
            // acceptance began at E6, as after a rise within the synchronizer's window
            void'(expected[k].pop_front());
            if (accept_shift_open) begin
              $display("slice %0d: first header accepted at E6", k);
              accept_edge++;
              lookup_edge++;
              exec_from = lookup_edge;
              accept_shift_open = 0;
            end
          end else if (expected[k][0].maybe) begin
            maybe_dropped[k] = 1;
            void'(expected[k].pop_front());
          end else if (n - expected[k][0].edge_number > 15) begin
            fail($sformatf("slice %0d: header sampled at edge %0d never left", k, expected[k][0].edge_number));
            void'(expected[k].pop_front());
          end else begin
            break;
          end
        end

        if (valid) begin
          if (expected[k].size() == 0 || expected[k][0].edge_number + 6 > n) begin
            fail($sformatf("slice %0d: out_valid high with no header due (header bits 79:0 0x%020h)", k, header[79:0]));
          end else begin
            expected_header item;
            int latency;
            item = expected[k].pop_front();
            latency = n + 1 - item.edge_number;
            headers_checked++;
            if (latency > latency_max) latency_max = latency;
            if (latency < latency_min) latency_min = latency;
            if (latency != 7) begin
              fail($sformatf("slice %0d: header sampled at edge %0d reached the east ports in cycle %0d (edge-to-edge latency %0d)",
                             k, item.edge_number, n, latency));
            end
            if (item.edge_number == accept_edge && accept_shift_open) begin
              accept_shift_open = 0;
            end
            if (item.maybe && maybe_dropped[k]) begin
              fail($sformatf("slice %0d: header sampled at edge %0d left after an earlier one was dropped", k,
                             item.edge_number));
            end
            if (header != item.header) begin
              fail($sformatf("slice %0d: header sampled at edge %0d left as 0x%048h, expected 0x%048h", k,
                             item.edge_number, header, item.header));
            end
            if (item.init) begin
              if (result != INIT_RESULT) begin
                fail($sformatf("slice %0d: header sampled at edge %0d (E%0d) during initialization got result %010h, expected %010h",
                               k, item.edge_number, item.edge_number - release_edge + 1, result, INIT_RESULT));
              end
            end else begin
              logic [39:0] wanted;
              bit unknown;
              if (!model[k].check_header(item.header, result, wanted, unknown)) begin
                fail($sformatf("slice %0d: header sampled at edge %0d (key 0x%08h, MAC key 0x%015h) got result %010h, expected one of%s",
                               k, item.edge_number, subif_key(item.header), mac_key(item.header), result, model[k].failure));
              end
              if (unknown) begin
                fail($sformatf("slice %0d: bench set a masked entry valid before writing its value and mask", k));
              end
              note_cases(result);
              running[k][0] += result[26] ? 1 : 0;
              running[k][1] += result[26] ? 0 : 1;
              running[k][2] += (result[30] || result[32]) ? 1 : 0;
              running[k][3] += (result[30] || result[32]) ? 0 : 1;
            end
            hold_armed[k] = 1;
          end
        end
      end
    endfunction

    function void update_counts(int n);
      for (int k = 0; k < SLICES; k++) begin
        for (int i = 0; i < 4; i++) begin
          if (n == counter_clear_cycle) begin
            running[k][i] = 0;
          end
          cumulative[k][i][n % COUNT_RING] = running[k][i];
        end
      end
    endfunction

    // a counter counts every header that left 16 cycles before its snapshot and none sampled after the response
    function void run_counter_checks(int n);
      while (counter_checks.size() > 0 && counter_checks[0].done_cycle + 8 <= n) begin
        counter_check check;
        int low;
        int high;
        check = counter_checks.pop_front();
        if (check.start_cycle - 16 < 1 || (reset_fall >= check.start_cycle - 30 && reset_fall <= check.done_cycle + 8)) begin
          continue;
        end
        low = cumulative[check.slice][check.counter][(check.start_cycle - 16) % COUNT_RING];
        high = cumulative[check.slice][check.counter][(check.done_cycle + 7) % COUNT_RING];
        if (check.value < low || check.value > high) begin
          fail($sformatf("slice %0d counter %0d read %0d, expected %0d to %0d (transfer cycles %0d to %0d)", check.slice,
                         check.counter, check.value, low, high, check.start_cycle, check.done_cycle));
        end
      end
    endfunction

    // work of one falling core_clk edge: n edges have passed
    function void core_step(int n, logic [7:0] out_valid, logic [1535:0] out_header, logic [319:0] out_result);
      cycle = n;
      if (!finished) begin
        advance_model(n - 5);
        if (n >= 10) begin
          check_outputs(n, out_valid, out_header, out_result);
        end
        update_counts(n);
        run_counter_checks(n);
        if (n >= measure_from && n < measure_to) begin
          measured_headers += $countones(out_valid);
        end
      end
      apply_reset_requests(n);
      drive_headers(n + 1);
    endfunction

    // which of a list of WRITE_CMD transfers executed, for the run log
    function string outcome(int ids[$]);
      string text;
      text = "";
      foreach (ids[i]) begin
        if (!transfer_serial.exists(ids[i])) begin
          text = {text, " abandoned"};
        end else begin
          bit found;
          found = 0;
          for (int k = 0; k < SLICES; k++) begin
            foreach (model[k].executed[j]) begin
              if (model[k].executed[j] == transfer_serial[ids[i]]) begin
                found = 1;
              end
            end
          end
          text = {text, found ? " executed" : " dropped"};
        end
      end
      return text;
    endfunction

    function bit settled();
      for (int k = 0; k < SLICES; k++) begin
        if (!model[k].settled()) begin
          return 0;
        end
      end
      return 1;
    endfunction
  endclass

endpackage
