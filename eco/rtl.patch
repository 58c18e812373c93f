--- a/rtl/regs_axi.sv
+++ b/rtl/regs_axi.sv
@@ -107,6 +107,8 @@
   logic        select_parameter;
   logic        select_perf_ctrl;
   logic        go_write;
+  logic        abort_write;
+  logic        go_withdrawn;
   logic        write_refused;
   logic        write_ok;
   logic [31:0] byte_mask;
@@ -199,17 +201,25 @@
     end
   end
 
-  // GO, cleared by either reset and by the slice start, which wins over a write
+  // A write of 1 to ABORT, with or without GO
+  assign abort_write = write_fire & select_ctrl & w_strb[0] & w_data[1];
+
+  // GO, cleared by either reset, by the slice start, which wins over a write, and by
+  // an ABORT write, which withdraws a GO that the core has not taken
   always_ff @(posedge clk) begin
     if (!rst_n || !core_rst_n) begin
       go <= 1'b0;
-    end else if (started_level) begin
+    end else if (started_level || abort_write) begin
       go <= 1'b0;
     end else if (write_fire && write_ok && go_write) begin
       go <= 1'b1;
     end
   end
 
+  // An ABORT write withdraws a set GO that the slice start does not clear at the same
+  // edge, unless the core domain is in reset, and the withdrawn GO ends with ABORTED
+  assign go_withdrawn = abort_write & go & ~started_level & core_rst_n;
+
   assign go_level = go & rst_n;
 
   // one-cycle commands to the core domain
@@ -219,7 +229,7 @@
       snapshot_level <= 1'b0;
       clear_level <= 1'b0;
     end else begin
-      abort_level <= write_fire & select_ctrl & w_strb[0] & w_data[1];
+      abort_level <= abort_write;
       snapshot_level <= write_fire & select_perf_ctrl & w_strb[0] & w_data[0];
       clear_level <= write_fire & select_perf_ctrl & w_strb[0] & w_data[1];
     end
@@ -236,7 +246,7 @@
       busy <= 1'b0;
       irq <= 1'b0;
     end else begin
-      status <= (status & ~status_clear) | event_levels;
+      status <= (status & ~status_clear) | event_levels | {go_withdrawn, 3'b000};
       busy <= busy_level;
       irq <= |(status & irq_enable);
     end
