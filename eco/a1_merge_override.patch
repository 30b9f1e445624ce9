diff --git a/rtl/rmt_resolve.v b/rtl/rmt_resolve.v
--- a/rtl/rmt_resolve.v
+++ b/rtl/rmt_resolve.v
@@ -75,8 +75,8 @@
   wire       exact_way = ~r3_mac_hit[0] & r3_mac_hit[1];
   wire [9:0] exact_vrf = r3_mac_hit[0] ? r3_mac_vrf[9:0] : r3_mac_vrf[19:10];
 
-  // an exact hit wins over a masked hit
-  wire       mac_from_masked = r3_masked_hit & ~exact_hit;
+  // an exact hit wins over a masked hit without its override flag
+  wire       mac_from_masked = r3_masked_hit & (~exact_hit | r3_masked_override);
   wire [9:0] mac_vrf         = mac_from_masked ? r3_masked_vrf : exact_vrf;
 
   always @(posedge r4_clk) begin
diff --git a/tb/rmt_tb_pkg.sv b/tb/rmt_tb_pkg.sv
--- a/tb/rmt_tb_pkg.sv
+++ b/tb/rmt_tb_pkg.sv
@@ -86,6 +86,7 @@
     int cycle;
     int failures;
     bit finished;
+    bit revision_a1;
     rmt_random rng;
     rmt_slice_model model [SLICES];
 
@@ -163,9 +164,10 @@
     int bucket_target [SLICES][$];
     logic [7:0] bucket_index [SLICES][$];
 
-    function new(int seed, bit override_wins);
+    function new(int seed, bit revision_a1);
       failures = 0;
       finished = 0;
+      this.revision_a1 = revision_a1;
       cycle = 0;
       next_id = 0;
       command_serial = 0;
@@ -199,7 +201,7 @@
       drive_header = '0;
       rng = new(longint'(seed) * 7919 + 17);
       for (int k = 0; k < SLICES; k++) begin
-        model[k] = new(override_wins);
+        model[k] = new(revision_a1);
         traffic_mode[k] = 0;
         traffic_offset[k] = 0;
         traffic_gap[k] = 1;
@@ -670,6 +672,14 @@
         27: write_table(k, 7, masked_index(entry, 1), {4'd0, all});
         28: write_table(k, 7, masked_index(entry, 0), {4'd0, key});
         29: write_table(k, 7, masked_index(entry, 2), masked_control(10'd4, 1, 0));
+
+        // override flag against a valid router-MAC entry
+        30: put_mac(k, probe, (k + pass) % 2, 4);
+        31: write_table(k, 7, masked_index(entry, 2), masked_control(10'd5, 1, 1));
+        32: write_table(k, 7, masked_index(entry, 2), masked_control(10'd5, 0, 1));
+        33: write_table(k, 7, masked_index(entry, 2), masked_control(10'd4, 1, 1));
+        34: write_table(k, 7, masked_index(entry, 2), masked_control(10'd4, 1, 0));
+        35: put_mac(k, probe, (k + pass) % 2, 4, 0);
         default: return 0;
       endcase
       return 1;
@@ -1053,6 +1063,7 @@
       if (r.mac_from_masked && !r.masked_override) seen_cases[17] = 1;
       if (r.vrf_match) seen_cases[18] = 1;
       if (r.masked_hit && r.masked_index == 0) seen_cases[19] = 1;
+      if (r.mac_from_masked && r.exact_hit) seen_cases[20] = 1;
     endfunction
 
     // a header sampled at edge e is on the east ports in cycle e+6 and sampled there at edge e+7
diff --git a/tb/rmt_tb.sv b/tb/rmt_tb.sv
--- a/tb/rmt_tb.sv
+++ b/tb/rmt_tb.sv
@@ -606,7 +606,11 @@
     h[3] = bench.header_of(43, 1, 13, 0, 48'h0200_DD00_0004);
     bench.put_subif(4, h[3], 0, 'h143, 9, 1);
     bench.put_masked(4, 10, mac_key(h[3]), all, 5, 0);
-    for (int i = 0; i < 4; i++) begin
+    h[4] = bench.header_of(44, 1, 14, 0, 48'h0200_DD00_0006);
+    bench.put_subif(4, h[4], 0, 'h144, 9, 1);
+    bench.put_mac(4, h[4], 0, 3);
+    bench.put_masked(4, 12, mac_key(h[4]), all, 9, 1);
+    for (int i = 0; i < 5; i++) begin
       bench.add_probe(4, h[i]);
     end
 
@@ -641,7 +645,7 @@
     read_table(3, 7, masked_index(0, 2), value);
     read_table(0, 1, subif_hash(subif_key(h[0]), 1), value);
     wait_cycles(100);
-    for (int i = 0; i < 20; i++) begin
+    for (int i = 0; i < (bench.revision_a1 ? 21 : 20); i++) begin
       if (!bench.seen_cases[i]) begin
         bench.fail($sformatf("lookup case %0d was never produced", i));
       end
diff --git a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -73,10 +73,10 @@
      - Eight slices with exactly one idle slot in 16, random flows, and table writes, reads and counter reads streaming over AHB. Prints ``FIGURE headers_per_cycle``, counted from ``out_valid`` over 160 whole 16-cycle periods after the pipeline has filled. This run also gives the activity for power.
      - Latency and throughput, review finding R12
    * - ``+test=lookup``
-     - Hits on each subinterface way, the lowest of two hitting ways, default fallback, no interface, each exception, all four tag states with entries keyed on the leftover VID values, both router-MAC ways, masked entries with masks, ignored index bits, word 3, and the masked and exact combinations of the A0 reading. Fails when one of 20 result cases was never produced.
+     - Hits on each subinterface way, the lowest of two hitting ways, default fallback, no interface, each exception, all four tag states with entries keyed on the leftover VID values, both router-MAC ways, masked entries with masks, ignored index bits, word 3, and the masked and exact combinations, two of them with the lowest masked entry's override flag set against an exact entry of either way. Fails when one of 20 result cases was never produced, or of 21 with ``+revision=a1``, where that masked entry must be seen to win.
      - Result, Tables, R6, C4
    * - ``+test=bypass``
-     - Every slice writes each subinterface way, each router-MAC way, its probe's default entry and the value, mask and control words of one masked entry, 30 writes that each change the result of the probe header, which fills every busy cycle. The script runs once with single idle slots and once with two or three consecutive ones, on another masked entry. Then, with single idle slots again, slice k takes masked entries k and k+8 in turn. Each entry holds the probe's MAC key under a random mask and is then given every value that differs from that key in one bit alone, first under the mask and then under its inverse, so that the probe in the bypass cycle must miss the entry where the mask bit is set and hit it where the bit is clear.
+     - Every slice writes each subinterface way, each router-MAC way, its probe's default entry and the value, mask and control words of one masked entry, 36 writes that each change the result of the probe header, which fills every busy cycle. The last six set and clear the masked entry's override flag against a valid router-MAC entry. The script runs once with single idle slots and once with two or three consecutive ones, on another masked entry. Then, with single idle slots again, slice k takes masked entries k and k+8 in turn. Each entry holds the probe's MAC key under a random mask and is then given every value that differs from that key in one bit alone, first under the mask and then under its inverse, so that the probe in the bypass cycle must miss the entry where the mask bit is set and hit it where the bit is clear.
      - Table writes and lookups, Masked my-MAC entry, C1
    * - ``+test=core_reset``
      - ``core_rst_n`` alone in mid-traffic, with a table read stuck behind queued writes (ERROR). Accesses that need the core get ERROR during the reset and the initialization, other registers keep their values, and STATUS shows ``init_done`` low. Acceptance at E5 (or E6), ``init`` results to E259, lookups from E260, the masked entry valid before the reset no longer hits, counters cleared, and write and read pairs issued back to back across the end of initialization. The default entries of the writes queued at the reset read as 0 afterwards. A second core reset is timed so that slice 4 holds in its command register one of four writes queued within a few cycles (see Limits of the checks), and all four entries read as 0 after initialization, so a command kept in a command register through the reset fails the run.
