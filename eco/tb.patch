diff -ru a/tb/avignon_aec_tb.sv b/tb/avignon_aec_tb.sv
--- a/tb/avignon_aec_tb.sv
+++ b/tb/avignon_aec_tb.sv
@@ -2684,6 +2684,11 @@
       "derived": begin
         run_directed("derived", "");
         play_second_case("neighbours");
+
+        // play the known misses of 1.0
+        play_second_case("left_2nxn");
+        play_second_case("left_2nxnd");
+        play_second_case("corner_dead");
       end
       "sao_alf": run_directed("sao_alf", "");
       "short_slices": begin
