`timescale 1ns/1ps

package rmt_model_pkg;

  localparam int MASKED_ENTRIES = 16;
  localparam int COMMAND_DEADLINE = 64;
  localparam int REGISTER_SETTLE = 12;

  localparam logic [2:0] EXCEPTION_NONE = 3'd0;
  localparam logic [2:0] EXCEPTION_L3_DISABLED = 3'd1;
  localparam logic [2:0] EXCEPTION_VRF_MISMATCH = 3'd2;
  localparam logic [2:0] EXCEPTION_NO_INTERFACE = 3'd3;
  localparam logic [2:0] EXCEPTION_INIT = 3'd4;

  typedef struct packed {
    logic        vrf_match;
    logic        mac_from_masked;
    logic        masked_override;
    logic [3:0]  masked_index;
    logic        masked_hit;
    logic        exact_way;
    logic        exact_hit;
    logic        default_hit;
    logic [1:0]  subif_way;
    logic        subif_hit;
    logic [2:0]  exception;
    logic        l3;
    logic [9:0]  vrf;
    logic [11:0] lif;
  } rmt_result;

  localparam logic [39:0] INIT_RESULT = 40'h00_0200_0000;

  // header fields

  function automatic logic [191:0] make_header(logic [5:0] port, logic [1:0] tag, logic [11:0] outer, logic [11:0] inner,
                                               logic [47:0] dmac, logic [111:0] rest);
    return {rest, dmac, inner, outer, tag, port};
  endfunction

  function automatic logic [11:0] outer_vid(logic [191:0] header);
    return (header[7:6] == 2'd1 || header[7:6] == 2'd2) ? header[19:8] : 12'd0;
  endfunction

  function automatic logic [11:0] inner_vid(logic [191:0] header);
    return (header[7:6] == 2'd2) ? header[31:20] : 12'd0;
  endfunction

  function automatic logic [31:0] subif_key(logic [191:0] header);
    return {inner_vid(header), outer_vid(header), header[7:6], header[5:0]};
  endfunction

  function automatic logic [59:0] mac_key(logic [191:0] header);
    return {outer_vid(header), header[79:32]};
  endfunction

  // hashes

  function automatic logic [7:0] rotl(logic [7:0] value, int amount);
    logic [15:0] doubled;
    doubled = {value, value} << (amount % 8);
    return doubled[15:8];
  endfunction

  function automatic logic [7:0] subif_hash(logic [31:0] key, int way);
    int a;
    int b;
    int c;
    case (way)
      0: begin a = 0; b = 0; c = 0; end
      1: begin a = 1; b = 2; c = 3; end
      2: begin a = 3; b = 5; c = 7; end
      default: begin a = 5; b = 1; c = 6; end
    endcase
    return key[7:0] ^ rotl(key[15:8], a) ^ rotl(key[23:16], b) ^ rotl(key[31:24], c);
  endfunction

  function automatic logic [7:0] mac_hash(logic [59:0] key, int way);
    logic [63:0] wide;
    logic [7:0] index;
    wide = {4'd0, key};
    index = key[7:0];
    for (int i = 1; i <= 7; i++) begin
      index = index ^ ((way == 0) ? wide[8*i +: 8] : rotl(wide[8*i +: 8], i));
    end
    return index;
  endfunction

  // entry words

  function automatic logic [63:0] subif_entry(logic [31:0] key, logic [11:0] lif, logic [9:0] vrf, bit l3_enable,
                                             logic [7:0] spare, bit valid);
    return {valid, spare, l3_enable, vrf, lif, key};
  endfunction

  function automatic logic [63:0] mac_entry(logic [59:0] key, logic [9:0] vrf, bit spare, bit valid);
    return {valid, spare, vrf, key[59:8]};
  endfunction

  function automatic logic [63:0] default_entry(logic [11:0] lif, logic [9:0] vrf, bit l3_enable, logic [3:0] spare, bit valid);
    return {36'd0, valid, spare, l3_enable, vrf, lif};
  endfunction

  function automatic logic [63:0] masked_control(logic [9:0] vrf, bit override_flag, bit valid);
    return {52'd0, valid, override_flag, vrf};
  endfunction

  function automatic logic [7:0] masked_index(int entry, int word);
    return {2'b00, word[1:0], entry[3:0]};
  endfunction

  // stored bits of a command's word; zero for a command that writes nothing
  function automatic logic [63:0] word_mask(int target, logic [7:0] index);
    if (target == 6) begin
      return 64'h0000_0000_0FFF_FFFF;
    end
    if (target == 7) begin
      if (index[3:0] >= MASKED_ENTRIES || index[5:4] == 2'd3) begin
        return 64'd0;
      end
      if (index[5:4] == 2'd2) begin
        return 64'h0000_0000_0000_0FFF;
      end
      return 64'h0FFF_FFFF_FFFF_FFFF;
    end
    return '1;
  endfunction

  function automatic int word_address(int target, logic [7:0] index);
    if (target >= 6) begin
      return target * 256 + int'(index[5:0]);
    end
    return target * 256 + int'(index);
  endfunction

  class rmt_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
      if (state == 0) begin
        state = 64'd1;
      end
      void'(next());
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      logic [63:0] value;
      value = next();
      return int'(value[62:32] % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  class rmt_tables;
    logic [63:0] subif [4][256];
    logic [63:0] mac [2][256];
    logic [27:0] default_word [64];
    logic [63:0] masked [16][3];
    logic [63:0] masked_known [16][3];

    // masked value and mask words are unknown until written
    function new();
      for (int e = 0; e < 16; e++) begin
        for (int word = 0; word < 2; word++) begin
          masked[e][word] = 64'd0;
          masked_known[e][word] = 64'd0;
        end
      end
      initialize();
    endfunction

    // contents after a core reset: zeroed SRAMs and cleared masked control words. The masked value
    // and mask words keep their contents.
    function void initialize();
      for (int w = 0; w < 4; w++) begin
        for (int i = 0; i < 256; i++) begin
          subif[w][i] = 64'd0;
        end
      end
      for (int w = 0; w < 2; w++) begin
        for (int i = 0; i < 256; i++) begin
          mac[w][i] = 64'd0;
        end
      end
      for (int i = 0; i < 64; i++) begin
        default_word[i] = 28'd0;
      end
      for (int e = 0; e < 16; e++) begin
        masked[e][2] = 64'd0;
        masked_known[e][2] = word_mask(7, masked_index(e, 2));
      end
    endfunction

    function logic [63:0] get(int target, logic [7:0] index);
      if (target < 4) begin
        return subif[target][index];
      end
      if (target < 6) begin
        return mac[target - 4][index];
      end
      if (target == 6) begin
        return {36'd0, default_word[index[5:0]]};
      end
      if (word_mask(target, index) == 0) begin
        return 64'd0;
      end
      return masked[index[3:0]][index[5:4]];
    endfunction

    function logic [63:0] known(int target, logic [7:0] index);
      if (target == 7 && word_mask(target, index) != 0) begin
        return masked_known[index[3:0]][index[5:4]] | ~word_mask(target, index);
      end
      return '1;
    endfunction

    function void put(int target, logic [7:0] index, logic [63:0] data);
      logic [63:0] stored;
      stored = data & word_mask(target, index);
      if (target < 4) begin
        subif[target][index] = stored;
      end else if (target < 6) begin
        mac[target - 4][index] = stored;
      end else if (target == 6) begin
        default_word[index[5:0]] = stored[27:0];
      end else if (word_mask(target, index) != 0) begin
        masked[index[3:0]][index[5:4]] = stored;
        masked_known[index[3:0]][index[5:4]] = word_mask(target, index);
      end
    endfunction
  endclass

  typedef class rmt_order;

  class rmt_command;
    bit read;
    int target;
    logic [7:0] index;
    logic [63:0] data;
    int push_cycle;
    int deadline;
    int epoch;
    int serial;
    bit dropped;
    bit abandoned;
    logic [63:0] read_values[$];
    logic [63:0] read_known[$];
    rmt_order read_orders[$];

    function string describe();
      if (read) begin
        return $sformatf("#%0d read target %0d index 0x%02h", serial, target, index);
      end
      return $sformatf("#%0d write target %0d index 0x%02h data 0x%016h", serial, target, index, data);
    endfunction
  endclass

  // one order in which the commands of a slice may execute
  class rmt_order;
    rmt_command commands[$];

    function bit same(rmt_order other);
      if (other.commands.size() != commands.size()) begin
        return 0;
      end
      foreach (commands[i]) begin
        if (commands[i] != other.commands[i]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function int position(rmt_command command);
      foreach (commands[i]) begin
        if (commands[i] == command) begin
          return i;
        end
      end
      return -1;
    endfunction
  endclass

  // order, number of its commands executed, and whether one executed in the cycle just past
  class rmt_hypothesis;
    rmt_order order;
    int done;
    bit just_executed;

    function new(rmt_order order, int done, bit just_executed);
      this.order = order;
      this.done = done;
      this.just_executed = just_executed;
    endfunction
  endclass

  // tables and command order of one slice. The slot in which a command executes cannot be seen
  // at the block's ports, so every order and slot choice that the ordering rules allow is kept
  // and each checked header or read discards the choices that disagree with it.
  class rmt_slice_model;
    rmt_tables base;
    rmt_order orders[$];
    rmt_hypothesis hypotheses[$];
    int last_deadline;
    int epoch;
    bit override_wins;
    string failure;
    int executed[$];

    rmt_order view_order;
    int view_done;

    function new(bit override_wins);
      this.override_wins = override_wins;
      base = new();
      epoch = 0;
      core_reset();
    endfunction

    function void core_reset();
      rmt_order empty;
      rmt_hypothesis first;

      // value and mask words survive, known only where every choice agrees
      for (int e = 0; e < MASKED_ENTRIES; e++) begin
        for (int w = 0; w < 2; w++) begin
          logic [63:0] agreed;
          logic [63:0] agreed_known;
          foreach (hypotheses[i]) begin
            logic [63:0] value;
            logic [63:0] known_bits;
            view_order = hypotheses[i].order;
            view_done = hypotheses[i].done;
            value = word(7, masked_index(e, w), known_bits);
            if (i == 0) begin
              agreed = value;
              agreed_known = known_bits;
            end else begin
              agreed_known &= known_bits & ~(agreed ^ value);
            end
          end
          if (hypotheses.size() > 0) begin
            base.masked[e][w] = agreed & word_mask(7, masked_index(e, w));
            base.masked_known[e][w] = agreed_known & word_mask(7, masked_index(e, w));
          end
        end
      end

      foreach (orders[i]) begin
        foreach (orders[i].commands[j]) begin
          orders[i].commands[j].dropped = 1;
        end
      end
      base.initialize();
      empty = new();
      orders.delete();
      orders.push_back(empty);
      hypotheses.delete();
      first = new(empty, 0, 0);
      hypotheses.push_back(first);
      last_deadline = 0;
    endfunction

    function void push(rmt_command command);
      command.deadline = ((command.push_cycle > last_deadline) ? command.push_cycle : last_deadline) + COMMAND_DEADLINE;
      last_deadline = command.deadline;
      command.epoch = epoch;
      foreach (orders[i]) begin
        orders[i].commands.push_back(command);
      end
    endfunction

    // a read that was answered with ERROR never entered the buffer
    function void withdraw(rmt_command command);
      rmt_hypothesis kept[$];
      foreach (hypotheses[i]) begin
        int where;
        where = hypotheses[i].order.position(command);
        if (where < 0 || hypotheses[i].done <= where) begin
          kept.push_back(hypotheses[i]);
        end
      end
      foreach (orders[i]) begin
        int where;
        where = orders[i].position(command);
        if (where >= 0) begin
          orders[i].commands.delete(where);
        end
      end
      hypotheses = kept;
      command.dropped = 1;
    endfunction

    function void add(ref rmt_hypothesis list[$], input rmt_order order, input int done, input bit just_executed);
      rmt_hypothesis item;
      foreach (list[i]) begin
        if (list[i].order == order && list[i].done == done && list[i].just_executed == just_executed) begin
          return;
        end
      end
      item = new(order, done, just_executed);
      list.push_back(item);
    endfunction

    function bit slot(int cycle, bit idle, bit enabled);
      rmt_hypothesis next[$];
      rmt_hypothesis kept[$];
      rmt_command late;
      late = null;
      foreach (hypotheses[i]) begin
        rmt_hypothesis h;
        h = hypotheses[i];
        add(next, h.order, h.done, 0);
        if (idle && enabled && !h.just_executed && h.done < h.order.commands.size()) begin
          if (h.order.commands[h.done].push_cycle < cycle) begin
            add(next, h.order, h.done + 1, 1);
          end
        end
      end
      // a command is late once its own deadline or that of any later command has passed
      foreach (next[i]) begin
        bit overdue;
        overdue = 0;
        for (int j = next[i].done; j < next[i].order.commands.size(); j++) begin
          if (next[i].order.commands[j].deadline < cycle) begin
            overdue = 1;
            late = next[i].order.commands[j];
          end
        end
        if (!overdue) begin
          kept.push_back(next[i]);
        end
      end
      hypotheses = kept;
      if (hypotheses.size() == 0) begin
        failure = $sformatf("command %s was not executed by cycle %0d", late.describe(), late.deadline);
        return 0;
      end
      commit();
      return 1;
    endfunction

    // after a fabric reset the commands still in the buffer may execute only as the command in the
    // register and the one that may move into it, and the rest are dropped. A command that has waited
    // REGISTER_SETTLE cycles with no idle slot (quiet) is taken to be in the register, so it must execute.
    function void fabric_reset(int cycle, int reset_epoch, bit quiet);
      rmt_hypothesis next[$];
      rmt_order built[$];
      foreach (hypotheses[i]) begin
        rmt_hypothesis h;
        int old;
        int first;
        h = hypotheses[i];
        old = 0;
        while (old < h.order.commands.size() && h.order.commands[old].epoch < reset_epoch) begin
          old++;
        end
        first = 0;
        if (quiet && h.done < old && h.order.commands[h.done].push_cycle <= cycle - REGISTER_SETTLE) begin
          first = 1;
        end
        for (int extra = first; extra <= 2; extra++) begin
          rmt_order candidate;
          int keep;
          bit found;
          keep = (h.done + extra < old) ? h.done + extra : old;
          candidate = new();
          for (int j = 0; j < keep; j++) begin
            candidate.commands.push_back(h.order.commands[j]);
          end
          for (int j = old; j < h.order.commands.size(); j++) begin
            candidate.commands.push_back(h.order.commands[j]);
          end
          found = 0;
          foreach (built[b]) begin
            if (!found && built[b].same(candidate)) begin
              candidate = built[b];
              found = 1;
            end
          end
          if (!found) begin
            built.push_back(candidate);
          end
          add(next, candidate, h.done, h.just_executed);
        end
      end
      orders = built;
      hypotheses = next;
      commit();
    endfunction

    // table word as seen after the first view_done commands of view_order
    function logic [63:0] word(int target, logic [7:0] index, output logic [63:0] known_bits);
      int address;
      address = word_address(target, index);
      for (int i = view_done - 1; i >= 0; i--) begin
        rmt_command c;
        c = view_order.commands[i];
        if (!c.read && word_address(c.target, c.index) == address && word_mask(c.target, c.index) != 0) begin
          known_bits = '1;
          return c.data & word_mask(c.target, c.index);
        end
      end
      known_bits = base.known(target, index);
      return base.get(target, index);
    endfunction

    function logic [39:0] lookup(logic [191:0] header, output bit unknown);
      rmt_result result;
      logic [31:0] key;
      logic [59:0] wide_key;
      logic [63:0] entry;
      logic [63:0] known_bits;
      logic [63:0] value;
      logic [63:0] mask;
      logic [63:0] control;
      logic [63:0] value_known;
      logic [63:0] mask_known;
      logic [63:0] control_known;
      logic [63:0] masked_words [MASKED_ENTRIES][3];
      logic [63:0] masked_bits [MASKED_ENTRIES][3];
      bit found;
      bit l3_enable;
      bit mac_hit;
      logic [9:0] exact_vrf;
      logic [9:0] masked_vrf;
      logic [9:0] mac_vrf;

      result = '0;
      unknown = 0;
      found = 0;
      l3_enable = 0;
      exact_vrf = 0;
      masked_vrf = 0;
      key = subif_key(header);

      // subinterface ways, then the default entry
      for (int w = 0; w < 4; w++) begin
        entry = word(w, subif_hash(key, w), known_bits);
        if (!found && entry[63] && entry[31:0] == key) begin
          found = 1;
          result.subif_hit = 1;
          result.subif_way = w[1:0];
          result.lif = entry[43:32];
          result.vrf = entry[53:44];
          l3_enable = entry[54];
        end
      end
      if (!found) begin
        entry = word(6, {2'b00, header[5:0]}, known_bits);
        if (entry[27]) begin
          found = 1;
          result.default_hit = 1;
          result.lif = entry[11:0];
          result.vrf = entry[21:12];
          l3_enable = entry[22];
        end
      end

      // router-MAC ways and masked entries
      wide_key = mac_key(header);
      for (int w = 0; w < 2; w++) begin
        entry = word(4 + w, mac_hash(wide_key, w), known_bits);
        if (!result.exact_hit && entry[63] && entry[51:0] == wide_key[59:8]) begin
          result.exact_hit = 1;
          result.exact_way = w[0];
          exact_vrf = entry[61:52];
        end
      end

      // masked words as seen by this choice, built in one pass over its executed commands
      for (int e = 0; e < MASKED_ENTRIES; e++) begin
        for (int w = 0; w < 3; w++) begin
          masked_words[e][w] = base.get(7, masked_index(e, w));
          masked_bits[e][w] = base.known(7, masked_index(e, w));
        end
      end
      for (int i = 0; i < view_done; i++) begin
        rmt_command c;
        c = view_order.commands[i];
        if (!c.read && c.target == 7 && word_mask(7, c.index) != 0) begin
          masked_words[c.index[3:0]][c.index[5:4]] = c.data & word_mask(7, c.index);
          masked_bits[c.index[3:0]][c.index[5:4]] = '1;
        end
      end

      for (int e = 0; e < MASKED_ENTRIES; e++) begin
        control = masked_words[e][2];
        control_known = masked_bits[e][2];
        if (!result.masked_hit && control_known[11] && control[11]) begin
          value = masked_words[e][0];
          value_known = masked_bits[e][0];
          mask = masked_words[e][1];
          mask_known = masked_bits[e][1];
          if (value_known[59:0] != '1 || mask_known[59:0] != '1 || control_known[10:0] != '1) begin
            unknown = 1;
          end
          if (((wide_key ^ value[59:0]) & mask[59:0]) == 60'd0) begin
            result.masked_hit = 1;
            result.masked_index = e[3:0];
            result.masked_override = control[10];
            masked_vrf = control[9:0];
          end
        end else if (!control_known[11]) begin
          unknown = 1;
        end
      end

      // merge
      mac_hit = result.exact_hit || result.masked_hit;
      result.mac_from_masked = result.masked_hit && (!result.exact_hit || (override_wins && result.masked_override));
      mac_vrf = result.mac_from_masked ? masked_vrf : exact_vrf;
      if (!found) begin
        result.lif = 0;
        result.vrf = 0;
      end
      result.vrf_match = mac_hit && found && mac_vrf == result.vrf;
      result.l3 = mac_hit && found && l3_enable && result.vrf_match;
      if (!found) begin
        result.exception = EXCEPTION_NO_INTERFACE;
      end else if (mac_hit && !l3_enable) begin
        result.exception = EXCEPTION_L3_DISABLED;
      end else if (mac_hit && !result.vrf_match) begin
        result.exception = EXCEPTION_VRF_MISMATCH;
      end else begin
        result.exception = EXCEPTION_NONE;
      end
      return result;
    endfunction

    // keeps the choices under which the header gets the result seen
    function bit check_header(logic [191:0] header, logic [39:0] seen, output logic [39:0] expected, output bit unknown);
      rmt_hypothesis kept[$];
      rmt_order tried_order[$];
      int tried_done[$];
      logic [39:0] tried_result[$];
      unknown = 0;
      expected = 40'd0;
      foreach (hypotheses[i]) begin
        logic [39:0] result;
        bit cached;
        bit missing;
        cached = 0;
        foreach (tried_order[t]) begin
          if (!cached && tried_order[t] == hypotheses[i].order && tried_done[t] == hypotheses[i].done) begin
            result = tried_result[t];
            cached = 1;
          end
        end
        if (!cached) begin
          view_order = hypotheses[i].order;
          view_done = hypotheses[i].done;
          result = lookup(header, missing);
          if (missing) begin
            unknown = 1;
          end
          tried_order.push_back(hypotheses[i].order);
          tried_done.push_back(hypotheses[i].done);
          tried_result.push_back(result);
        end
        if (i == 0) begin
          expected = result;
        end
        if (result == seen) begin
          kept.push_back(hypotheses[i]);
        end
      end
      if (kept.size() == 0) begin
        failure = "";
        foreach (tried_result[t]) begin
          failure = {failure, $sformatf(" %010h", tried_result[t])};
        end
        return 0;
      end
      expected = seen;
      hypotheses = kept;
      commit();
      return 1;
    endfunction

    // keeps the orders under which a table read returns the half word seen
    function bit check_read(rmt_command command, int half, logic [31:0] seen, output logic [63:0] expected);
      rmt_order kept_orders[$];
      rmt_hypothesis kept[$];
      expected = 64'd0;
      failure = "";
      if (command.dropped) begin
        return 1;
      end
      if (half == 1) begin
        return check_upper(command, seen, expected);
      end
      foreach (orders[i]) begin
        int where;
        logic [63:0] value;
        logic [63:0] known_bits;
        logic [31:0] value_half;
        logic [31:0] known_half;
        where = orders[i].position(command);
        if (where >= 0) begin
          view_order = orders[i];
          view_done = where;
          value = word(command.target, command.index, known_bits);
          value_half = (half == 0) ? value[31:0] : value[63:32];
          known_half = (half == 0) ? known_bits[31:0] : known_bits[63:32];
          if (i == 0 || kept_orders.size() == 0) begin
            expected = value;
          end
          if (((value_half ^ seen) & known_half) == 0) begin
            kept_orders.push_back(orders[i]);
            expected = value;
            if (half == 0) begin
              command.read_values.push_back(value);
              command.read_known.push_back(known_bits);
              command.read_orders.push_back(orders[i]);
            end
          end else begin
            failure = {failure, $sformatf(" %016h", value)};
          end
        end else begin
          failure = {failure, " (not executed)"};
        end
      end
      if (kept_orders.size() == 0) begin
        return 0;
      end
      foreach (hypotheses[i]) begin
        foreach (kept_orders[j]) begin
          if (hypotheses[i].order == kept_orders[j]) begin
            kept.push_back(hypotheses[i]);
          end
        end
      end
      orders = kept_orders;
      hypotheses = kept;
      if (hypotheses.size() == 0) begin
        failure = " (no slot choice left)";
        return 0;
      end
      commit();
      return 1;
    endfunction

    // the upper word of a read, against the values that its lower word left possible
    function bit check_upper(rmt_command command, logic [31:0] seen, output logic [63:0] expected);
      bit any_alive;
      bit matched;
      expected = 64'd0;
      any_alive = 0;
      matched = 0;
      foreach (command.read_orders[i]) begin
        foreach (orders[j]) begin
          if (orders[j] == command.read_orders[i]) begin
            any_alive = 1;
          end
        end
      end
      foreach (command.read_values[i]) begin
        bit alive;
        alive = 0;
        foreach (orders[j]) begin
          if (orders[j] == command.read_orders[i]) begin
            alive = 1;
          end
        end
        if (alive || !any_alive) begin
          expected = command.read_values[i];
          failure = {failure, $sformatf(" %016h", command.read_values[i])};
          if (((command.read_values[i][63:32] ^ seen) & command.read_known[i][63:32]) == 0) begin
            matched = 1;
          end
        end
      end
      return matched;
    endfunction

    // an abandoned read changes no table and is never answered, so it is removed once every choice
    // holding it has passed it. Otherwise the choices split again at each fabric reset that catches a read.
    function void forget_abandoned();
      rmt_order merged[$];
      rmt_hypothesis next[$];
      bit changed;
      changed = 0;
      foreach (orders[i]) begin
        int lowest;
        lowest = orders[i].commands.size();
        foreach (hypotheses[h]) begin
          if (hypotheses[h].order == orders[i] && hypotheses[h].done < lowest) begin
            lowest = hypotheses[h].done;
          end
        end
        for (int j = lowest - 1; j >= 0; j--) begin
          if (orders[i].commands[j].read && orders[i].commands[j].abandoned) begin
            orders[i].commands.delete(j);
            foreach (hypotheses[h]) begin
              if (hypotheses[h].order == orders[i]) begin
                hypotheses[h].done--;
              end
            end
            changed = 1;
          end
        end
      end
      if (!changed) begin
        return;
      end
      foreach (hypotheses[h]) begin
        rmt_order order;
        bit found;
        order = hypotheses[h].order;
        found = 0;
        foreach (merged[m]) begin
          if (!found && merged[m].same(order)) begin
            order = merged[m];
            found = 1;
          end
        end
        if (!found) begin
          merged.push_back(order);
        end
        add(next, order, hypotheses[h].done, hypotheses[h].just_executed);
      end
      orders = merged;
      hypotheses = next;
    endfunction

    // moves the commands that every choice has executed into the base tables
    function void commit();
      rmt_order alive[$];
      int lowest;
      int common;
      forget_abandoned();
      foreach (hypotheses[i]) begin
        bit seen_before;
        seen_before = 0;
        foreach (alive[j]) begin
          if (alive[j] == hypotheses[i].order) begin
            seen_before = 1;
          end
        end
        if (!seen_before) begin
          alive.push_back(hypotheses[i].order);
        end
      end
      orders = alive;
      if (hypotheses.size() == 0) begin
        return;
      end
      lowest = hypotheses[0].done;
      foreach (hypotheses[i]) begin
        if (hypotheses[i].done < lowest) begin
          lowest = hypotheses[i].done;
        end
      end
      common = lowest;
      foreach (orders[i]) begin
        for (int j = 0; j < common; j++) begin
          if (orders[i].commands[j] != orders[0].commands[j]) begin
            common = j;
          end
        end
      end
      if (common == 0) begin
        return;
      end
      for (int j = 0; j < common; j++) begin
        rmt_command c;
        c = orders[0].commands[j];
        executed.push_back(c.serial);
        if (!c.read) begin
          base.put(c.target, c.index, c.data);
        end
      end
      foreach (orders[i]) begin
        for (int j = 0; j < common; j++) begin
          void'(orders[i].commands.pop_front());
        end
      end
      foreach (hypotheses[i]) begin
        hypotheses[i].done -= common;
      end
    endfunction

    function bit settled();
      foreach (hypotheses[i]) begin
        if (hypotheses[i].done != hypotheses[i].order.commands.size()) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function int pending();
      int most;
      most = 0;
      foreach (hypotheses[i]) begin
        if (hypotheses[i].order.commands.size() - hypotheses[i].done > most) begin
          most = hypotheses[i].order.commands.size() - hypotheses[i].done;
        end
      end
      return most;
    endfunction
  endclass

endpackage
