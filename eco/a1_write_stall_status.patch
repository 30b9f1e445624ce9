diff --git a/rtl/rmt_ahb_subordinate.v b/rtl/rmt_ahb_subordinate.v
--- a/rtl/rmt_ahb_subordinate.v
+++ b/rtl/rmt_ahb_subordinate.v
@@ -150,6 +150,7 @@
   // registers
   reg  [31:0]  read_hi;
   reg          access_error;
+  reg          write_stall;
   wire [255:0] wdata_lo_value;
   wire [255:0] wdata_hi_value;
   wire [87:0]  read_sel_value;
@@ -223,20 +224,25 @@
   assign push_command = push_read ? {1'b1, read_sel_pushed} : {1'b0, ahb_hwdata[10:0]};
 
   // status, write one to clear
+  // a write stalled only by the fabric flush does not set write_stall, since the flush empties the buffer
   wire status_write = data_end & dp_status;
   wire access_error_next = error_set | (access_error & ~(status_write & ahb_hwdata[16]));
+  wire write_stall_set = data_end & start & ~access_bad & core_write & ~flushing & ~room_addr;
+  wire write_stall_next = write_stall_set | (write_stall & ~(status_write & ahb_hwdata[17]));
 
   always @(posedge hclk) begin
     if (!ahb_hresetn) begin
       access_error <= 1'b0;
+      write_stall <= 1'b0;
     end else begin
       access_error <= access_error_next;
+      write_stall <= write_stall_next;
     end
   end
 
   // read data of registers that answer without wait state
   wire [31:0] config_word = {20'd0, 4'd8, 3'd0, MASKED_ENTRIES};
-  wire [31:0] status_word = {15'd0, access_error_next, 8'd0, init_done_sync};
+  wire [31:0] status_word = {14'd0, write_stall_next, access_error_next, 8'd0, init_done_sync};
   reg  [31:0] slice_word;
   integer     n;
 
diff --git a/tb/rmt_tb_pkg.sv b/tb/rmt_tb_pkg.sv
--- a/tb/rmt_tb_pkg.sv
+++ b/tb/rmt_tb_pkg.sv
@@ -7,6 +7,7 @@
   localparam int NEVER = 32'h3FFF_FFFF;
   localparam int HISTORY = 256;
   localparam int COUNT_RING = 4096;
+  localparam int FLUSH_CYCLES = 60;
 
   localparam int REGISTER_CONFIG = 0;
   localparam int REGISTER_STATUS = 1;
@@ -149,6 +150,8 @@
     logic [31:0] posted_hi [SLICES];
     bit posted_known [SLICES];
     bit access_error;
+    bit write_stall;
+    bit write_stall_known;
     bit read_hi_known;
     logic [31:0] read_hi_value;
     rmt_command read_hi_command;
@@ -193,6 +196,8 @@
       measured_headers = 0;
       seen_cases = 0;
       access_error = 0;
+      write_stall = 0;
+      write_stall_known = 1;
       read_hi_known = 0;
       read_hi_command = null;
       read_hi_value = 0;
@@ -324,7 +329,7 @@
     function void check_status(ahb_transfer t);
       logic [31:0] expected_value;
       logic [31:0] compared;
-      expected_value = {15'd0, access_error, 16'd0};
+      expected_value = {14'd0, revision_a1 & write_stall, access_error, 16'd0};
       compared = 32'hFFFF_FF00;
       if (t.start_cycle > reset_fall + 24 && t.start_cycle < lookup_edge) begin
         compared = 32'hFFFF_FFFF;
@@ -333,6 +338,9 @@
         expected_value[7:0] = 8'hFF;
         compared = 32'hFFFF_FFFF;
       end
+      if (revision_a1 && !write_stall_known) begin
+        compared[17] = 0;
+      end
       if (((t.rdata ^ expected_value) & compared) != 0) begin
         fail($sformatf("STATUS read 0x%08h, expected 0x%08h under mask 0x%08h, %s", t.rdata, expected_value, compared,
                        transfer_text(t)));
@@ -384,6 +392,16 @@
         fail($sformatf("%0d wait states on a transfer that is answered without wait: %s", t.waits, transfer_text(t)));
       end
 
+      // a WRITE_CMD stalls on a full buffer, or on the flush after a fabric reset, which leaves write_stall alone
+      if (register_kind == REGISTER_WRITE_CMD && t.write && t.waits > 0) begin
+        if (t.start_cycle <= last_fabric_cycle + FLUSH_CYCLES) begin
+          write_stall_known = 0;
+        end else begin
+          write_stall = 1;
+          write_stall_known = 1;
+        end
+      end
+
       if (t.response == RESPONSE_ERROR) begin
         access_error = 1;
         if (started_read.exists(t.id)) begin
@@ -410,6 +428,10 @@
             if (t.wdata[16]) begin
               access_error = 0;
             end
+            if (t.wdata[17]) begin
+              write_stall = 0;
+              write_stall_known = 1;
+            end
           end else begin
             check_status(t);
           end
@@ -509,6 +531,8 @@
         posted_known[k] = 0;
       end
       access_error = 0;
+      write_stall = 0;
+      write_stall_known = 1;
       read_hi_known = 0;
       item.cycle = cycle;
       item.kind = EVENT_FABRIC_RESET;
diff --git a/tb/rmt_tb.sv b/tb/rmt_tb.sv
--- a/tb/rmt_tb.sv
+++ b/tb/rmt_tb.sv
@@ -1230,6 +1230,23 @@
       bench.post_table_read(6, 6, 8'(50 + i));
     end
     wait_settled();
+
+    // A1 write_stall, kept by a write of zero and cleared by a write of one
+    ids.delete();
+    ids.push_back(bench.post(12'h004, 0, 32'd0));
+    ids.push_back(bench.post(12'h004, 1, 32'hFFFD_FFFF));
+    ids.push_back(bench.post(12'h004, 0, 32'd0));
+    ids.push_back(bench.post(12'h004, 1, 32'h0002_0000));
+    ids.push_back(bench.post(12'h004, 0, 32'd0));
+    wait_bus_idle();
+    if (bench.revision_a1) begin
+      for (int i = 0; i < 5; i += 2) begin
+        wait_transfer(ids[i], t);
+        if (t.rdata[17] != (i < 4)) begin
+          bench.fail($sformatf("STATUS read %0d after the stalled writes has write_stall %0d", i / 2, t.rdata[17]));
+        end
+      end
+    end
     wait_cycles(40);
   endtask
 
@@ -1380,7 +1397,7 @@
       end else if (action < 76) begin
         void'(bench.post(bench.slice_address(k, 'h14 + 4 * bench.rng.below(3)), bench.rng.chance(50), 32'd0));
         void'(bench.post(bench.slice_address(k, 'h00), 1, 32'd0, 3'(bench.rng.below(2))));
-        void'(bench.post(12'h004, 1, bench.rng.chance(50) ? 32'h0001_0000 : 32'd0));
+        void'(bench.post(12'h004, 1, 32'(bench.rng.below(4)) << 16));
       end else if (action < 78 && cycle > bench.last_fabric_cycle + 300) begin
         wait_bus_idle();
         fabric_reset(3 + bench.rng.below(4));
diff --git a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -88,7 +88,7 @@
      - Write then read, and two writes then two reads, for every table on four slices with no traffic and four with traffic, interleaved between slices, reads of word 3 and of default data bits 63:28, counter reads while counting and after the pipe is idle.
      - Registers, R2
    * - ``+test=registers``
-     - CONFIG, STATUS write-one-to-clear, RW registers, WRITE_CMD reads, ignored writes to read-only registers, sizes other than 32 bits, misaligned and unmapped addresses, IDLE, BUSY and unselected transfers, a held address phase, and writes that stall on a full buffer.
+     - CONFIG, STATUS write-one-to-clear, RW registers, WRITE_CMD reads, ignored writes to read-only registers, sizes other than 32 bits, misaligned and unmapped addresses, IDLE, BUSY and unselected transfers, a held address phase, and writes that stall on a full buffer, after which STATUS is read, written with bit 17 clear, read, written with bit 17 set and read again.
      - AHB-Lite transfers, Registers
    * - ``+test=random +seed=1``, ``+test=random +seed=2``
      - Random traffic patterns, writes, reads, counter reads, register accesses, erroring accesses and fabric resets.
@@ -98,7 +98,8 @@
      - Tables, Resets, R1, R10
 
 Every run ends with a table read from each slice, exact counter reads after the pipe is idle, and a check that every queued command executed.
-``+revision=a1`` switches the model to the A1 merge, in which the lowest masked entry that hits wins over an exact hit when its own override flag is set.
+``+revision=a1`` switches the bench to revision A1. The model then takes the A1 merge, in which the lowest masked entry that hits wins over an exact hit when its own override flag is set, and every WRITE_CMD that waits must set STATUS bit 17 (``write_stall``), which the registers run also reads directly.
+The A1 sign-off configurations pass it to every run.
 
 Limits of the checks
 --------------------
@@ -110,6 +111,7 @@
 Reads of WRITE_CMD and writes to READ_LO or a counter may get either response while the core domain is down.
 READ_HI is not checked after a fabric reset or an ERROR response until the next table or counter read.
 The ``init_done`` bits of STATUS are not checked for 40 core cycles after a fabric reset, while their synchronizers may be refilling.
+A WRITE_CMD that starts within 60 core cycles of a fabric reset may wait for the flush, which leaves ``write_stall`` unchanged, so with ``+revision=a1`` a wait there makes the bit unknown until it is cleared or reset again.
 Accesses near the edges of a core reset (from 2 cycles before to 24 cycles after the fall, and from E260 to the first served access) may get either response.
 
 Running
