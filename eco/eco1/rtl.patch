diff -ru a/rtl/twe_cluster.sv b/rtl/twe_cluster.sv
--- a/rtl/twe_cluster.sv
+++ b/rtl/twe_cluster.sv
@@ -116,6 +116,7 @@
     logic [63:0]                        beat_record;
     logic                               beat_ready;
     logic [31:0]                        hazard_count;
+    logic                               hazard_count_clear;
     logic                               hazard_idle;
 
     // REQUESTS AND RESPONSES
@@ -843,6 +844,7 @@
         .log_addr      (log_addr),
         .log_wdata     (log_wdata),
         .hazard_count  (hazard_count),
+        .count_clear   (hazard_count_clear),
         .idle          (hazard_idle)
     );
 
@@ -1010,6 +1012,7 @@
         .bist_fail_sram    (bist_fail_sram),
         .bist_fail_address (bist_fail_address),
         .hazard_count      (hazard_count),
+        .hazard_count_clear (hazard_count_clear),
         .eval_issued       (issue_delay_valid)
     );
 
diff -ru a/rtl/twe_decoder.sv b/rtl/twe_decoder.sv
--- a/rtl/twe_decoder.sv
+++ b/rtl/twe_decoder.sv
@@ -99,7 +99,9 @@
         case (req_opcode)
             OP_IWRITE, OP_DWRLO, OP_DWRHI, OP_TWRITE, OP_START: needs_idle = 1'b1;
             OP_TREAD: needs_idle = ~req_address[8];
-            OP_RWRITE: needs_idle = req_address[7:0] != R_NBR_CTRL;
+            // A write to NBR_CTRL, or one that clears a counter, is done at any time.
+            OP_RWRITE: needs_idle = (req_address[7:0] != R_NBR_CTRL) & (req_address[7:0] != R_HAZARD_COUNT)
+                                    & (req_address[7:0] != R_PERF);
             OP_RREAD, OP_STOP: needs_idle = 1'b0;
             default: known = 1'b0;
         endcase
diff -ru a/rtl/twe_hazard_collect.sv b/rtl/twe_hazard_collect.sv
--- a/rtl/twe_hazard_collect.sv
+++ b/rtl/twe_hazard_collect.sv
@@ -26,6 +26,7 @@
     output logic [63:0]                 log_wdata,
 
     output logic [31:0]                 hazard_count,
+    input  logic                        count_clear,        // a register write to HAZARD_COUNT
     output logic                        idle
 );
 
@@ -91,14 +92,21 @@
                 after_mask <= ~((grant_onehot[TILES-2:0] << 1) - (TILES-1)'(1));
             end
             write_valid <= grant;
-            count_low <= count_low + 16'(write_valid);
-            count_carry <= write_valid & (&count_low);
-            count_high <= count_high + 16'(count_carry);
+            if (count_clear) begin
+                count_low <= 16'd0;
+                count_carry <= 1'b0;
+                count_high <= 16'd0;
+            end else begin
+                count_low <= count_low + 16'(write_valid);
+                count_carry <= write_valid & (&count_low);
+                count_high <= count_high + 16'(count_carry);
+            end
         end
     end
 
     // Records written, with the upper half one cycle behind the lower as in
-    // the performance counters.
+    // the performance counters. A clear drops the record written in its own
+    // cycle and a carry in flight.
     assign hazard_count = {count_high + 16'(count_carry), count_low};
 
     // LOG OWNERSHIP
diff -ru a/rtl/twe_registers.sv b/rtl/twe_registers.sv
--- a/rtl/twe_registers.sv
+++ b/rtl/twe_registers.sv
@@ -33,9 +33,14 @@
     input  logic [4:0]          bist_fail_sram,
     input  logic [7:0]          bist_fail_address,
     input  logic [31:0]         hazard_count,
+    output logic                hazard_count_clear,
     input  logic [TILES-1:0]    eval_issued
 );
 
+    // Design revision in CONFIG bits 15:12: 0 up to release 1.2, 1 from
+    // ECO 1 on, which added the counter clears.
+    localparam logic [3:0] REVISION = 4'd1;
+
     logic [3:0]     eval_sum;
     logic [16:0]    eval_low_next;
     logic [15:0]    eval_low;
@@ -48,11 +53,14 @@
     logic [31:0]    eval_total;
     logic [31:0]    run_cycles;
     logic [31:0]    status;
+    logic           perf_clear;
 
     // WRITES
     assign next_slot_write = write & (address == R_NEXT_SLOT);
     assign pass_count_write = write & (address == R_PASS_COUNT);
     assign bist_start = write & (address == R_BIST_CTRL) & wdata[0];
+    assign perf_clear = write & (address == R_PERF);
+    assign hazard_count_clear = write & (address == R_HAZARD_COUNT);
 
     always_ff @(posedge clk) begin
         if (reset) begin
@@ -76,7 +84,9 @@
     // PERFORMANCE COUNTERS
     // Each count is kept in two halves, and the upper half takes the carry
     // one cycle later, so that no 32-bit carry chain sits in one cycle. A
-    // read adds a carry still in flight.
+    // read adds a carry still in flight. A write to PERF clears both counts:
+    // the events of the write's own cycle and a carry in flight are dropped,
+    // and counting starts again in the next cycle.
     always_comb begin
         eval_sum = 4'd0;
         for (int t = 0; t < TILES; t++) begin
@@ -95,6 +105,13 @@
             run_low <= 16'd0;
             run_carry <= 1'b0;
             run_high <= 16'd0;
+        end else if (perf_clear) begin
+            eval_low <= 16'd0;
+            eval_carry <= 1'b0;
+            eval_high <= 16'd0;
+            run_low <= 16'd0;
+            run_carry <= 1'b0;
+            run_high <= 16'd0;
         end else begin
             eval_low <= eval_low_next[15:0];
             eval_carry <= eval_low_next[16];
@@ -124,7 +141,7 @@
 
     always_comb begin
         case (address)
-            R_CONFIG: rdata = {52'd0, 4'(TILES), 8'(BANK_DEPTH)};
+            R_CONFIG: rdata = {48'd0, REVISION, 4'(TILES), 8'(BANK_DEPTH)};
             R_STATUS: rdata = {32'd0, status};
             R_START_SLOT: rdata = {56'd0, start_slot};
             R_END_SLOT: rdata = {56'd0, end_slot};
