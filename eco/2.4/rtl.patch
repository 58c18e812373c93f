--- a/rtl/motion_predictor.sv
+++ b/rtl/motion_predictor.sv
@@ -245,6 +245,7 @@
   logic        in_done;
   logic        record_take;
   logic        record_clk;
+  logic        mp_abort;
 
   assign rec_ready = ~in_valid | in_done;
   assign record_take = rec_valid & rec_ready;
@@ -252,7 +253,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       in_valid <= 1'b0;
-    end else if (slice_abort) begin
+    end else if (mp_abort) begin
       in_valid <= 1'b0;
     end else if (record_take) begin
       in_valid <= 1'b1;
@@ -1269,7 +1270,7 @@
     if (!rst_n) begin
       skip_second <= 1'b0;
     end else begin
-      skip_second <= fetch_go & cu_spatial & ~slice_abort;
+      skip_second <= fetch_go & cu_spatial & ~mp_abort;
     end
   end
 
@@ -1287,7 +1288,7 @@
                    & (state == ST_FETCH ? col_valid_now[0] : next_quadrant_any);
 
   always_ff @(posedge clk) begin
-    if (!rst_n || slice_abort || record_take) begin
+    if (!rst_n || mp_abort || record_take) begin
       group_issued <= '0;
       derived_issued <= '0;
       vector_done <= '0;
@@ -1336,7 +1337,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (!rst_n || slice_abort || record_take) begin
+    if (!rst_n || mp_abort || record_take) begin
       stage_valid <= '0;
     end else begin
       stage_valid <= {stage_valid[GROUP_STAGES-2:0], group_issue};
@@ -1618,7 +1619,7 @@
   assign mp_col_wait = col_pending;
 
   always_ff @(posedge clk) begin
-    if (!rst_n || slice_abort || slice_start) begin
+    if (!rst_n || mp_abort || slice_start) begin
       col_pending <= 1'b0;
       col_ok <= 1'b0;
       status_col_mismatch <= 1'b0;
@@ -1739,6 +1740,30 @@
     endcase
   end
 
+  // An abort ends the slice at a CTU or CU boundary. The record in hand is dropped at
+  // once unless its commands are under way: the two CTU commands until part 1 is
+  // taken, a CU whose collocated words are loaded from its fetch to the handshake of
+  // its last PU command, and the END command. Those finish first, and the abort waits
+  // with them and with a record taken in the same cycle, which it would lose
+  // otherwise. A CU waiting for collocated words is dropped, so the abort never waits
+  // on that port.
+  logic abort_open;
+  logic abort_hold;
+  logic abort_wait;
+
+  assign abort_open = state == ST_RUN | state == ST_END
+                    | state == ST_FETCH & ~setup_active & (col_ok | is_intra_picture)
+                    | state == ST_CTU & ~ctu_part[1];
+  assign abort_hold = abort_open | record_take;
+  assign mp_abort = (slice_abort | abort_wait) & ~abort_hold;
+
+  // The reset clears the state and the parser's record, so abort_hold is low from the
+  // first reset edge and this flop clears at the second. It has no reset term because
+  // the metal-only change that carries it has no gate left for one.
+  always_ff @(posedge clk) begin
+    abort_wait <= (slice_abort | abort_wait) & abort_hold;
+  end
+
   // After an abort every record up to the slice's REC_END is dropped
   logic draining;
 
@@ -1765,7 +1790,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (!rst_n || slice_abort) begin
+    if (!rst_n || mp_abort) begin
       state <= ST_IDLE;
       ctu_part <= '0;
       ctu_entered <= 1'b0;
@@ -1797,7 +1822,7 @@
 
   // A new slice starts at its first CTU
   always_ff @(posedge clk) begin
-    if (!rst_n || slice_start || slice_abort) begin
+    if (!rst_n || slice_start || mp_abort) begin
       first_ctu <= 1'b1;
     end else if (ctu_enter) begin
       first_ctu <= 1'b0;
--- a/rtl/regs_axi.sv
+++ b/rtl/regs_axi.sv
@@ -52,7 +52,7 @@
   input  logic [31:0] perf_grant_cycles
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h41454331;
+  localparam logic [31:0] ID_VALUE = 32'h41454333;
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
