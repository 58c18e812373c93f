diff -ru a/rtl/motion_predictor.sv b/rtl/motion_predictor.sv
--- a/rtl/motion_predictor.sv
+++ b/rtl/motion_predictor.sv
@@ -1472,6 +1472,8 @@
   // it ends.
   logic [4:0] dead_level;
   logic       corner_dead;
+  logic       loads_free;
+  logic       ctu_entered;
   logic       top_done;
   logic       touches_last_row;
   logic [5:0] row_level;
@@ -1480,8 +1482,11 @@
 
   assign touches_last_row = 5'(wb_y) + wb_height == 5'(current_last_row) + 5'd1;
   assign row_level = 6'(bottom_done) + 6'd15 - 6'(current_last_row);
-  assign dead_level = state == ST_CTU ? 5'd16 : !current_right ? 5'd0 : row_level > 6'd16 ? 5'd16 : 5'(row_level);
-  assign corner_dead = top_done | state == ST_CTU;
+  // Between two CTUs every load may go. Once the next CTU is entered, its loads wait
+  // for its own rows, although the state stays ST_CTU until its commands are taken.
+  assign loads_free = state == ST_CTU & ~ctu_entered;
+  assign dead_level = loads_free ? 5'd16 : !current_right ? 5'd0 : row_level > 6'd16 ? 5'd16 : 5'(row_level);
+  assign corner_dead = top_done | loads_free;
 
   always_ff @(posedge clk) begin
     if (ctu_enter) begin
@@ -1555,7 +1560,6 @@
   logic [63:0] cu_command;
   logic [63:0] emit_data;
   logic [1:0]  ctu_part;
-  logic        ctu_entered;
   logic        ctu_ready;
 
   // verilator lint_off UNUSEDSIGNAL
