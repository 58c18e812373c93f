--- a/tb/avignon_aec_tb.sv
+++ b/tb/avignon_aec_tb.sv
@@ -20,7 +20,7 @@
   localparam logic [11:0] REG_PERF_CUS = 12'h050;
   localparam logic [11:0] REG_PERF_COEF_BINS = 12'h054;
   localparam logic [11:0] REG_PERF_GRANT_CYCLES = 12'h058;
-  localparam logic [31:0] ID_VALUE = 32'h41454331;
+  localparam logic [31:0] ID_VALUE = 32'h41454333;
 
   localparam logic [31:0] CTRL_GO = 32'h1;
   localparam logic [31:0] CTRL_ABORT = 32'h2;
@@ -408,6 +408,7 @@
   logic [79:0] bs_queue [$];
   logic [79:0] col_queue [$];
   logic [63:0] cmd_expected [$];
+  logic [15:0] end_place [longint];
   logic [31:0] grant_expected [$];
   logic [31:0] bin_expected [$];
 
@@ -569,6 +570,13 @@
           endcase
         end
       end
+
+      // End places, one per command
+      n = count_lines32({directory, "ends.hex"});
+      check_lines("ends.hex", n, counts[3]);
+      for (int i = 0; i < n; i++) begin
+        end_place[commands_loaded + i] = line32[i][15:0];
+      end
       commands_loaded += n;
 
       n = count_lines32({directory, "grants.hex"});
@@ -704,8 +712,14 @@
   int slice_outcome [longint];
   longint slice_end_cycle [longint];
 
+  // Handshake cycles and kept commands
+  longint command_cycle [longint];
+  longint slice_kept [longint];
+
   always @(posedge clk) begin
     bit boundary;
+    bit cuts_cu;
+    logic [15:0] place;
 
     if (slices_opened > slices_closed) begin
       open_cycles = open_cycles + 1;
@@ -716,16 +730,44 @@
 
     if (cmd_valid === 1'b1 && cmd_ready === 1'b1 && watching && !core_in_reset) begin
       boundary = (received_pu_left == 0);
-      if (received_pu_left > 0) begin
+      command_cycle[cmd_index] = cycle;
+
+      // An abort END where a PU command is due cuts a CU
+      cuts_cu = !boundary && cmd_data[63:61] == 3'b011 && cmd_data[60:11] == '0
+               && cmd_data[10:9] == 2'd2 && slice_end_commands.size() > 0
+               && (slices_ended == abort_slice || abort_any_slice)
+               && (cmd_expected.size() == 0 || cmd_data !== cmd_expected[0]);
+      if (cuts_cu) begin
+        fail($sformatf("case %s: the aborted slice ended inside a CU, END %h in place of %s, %0d PU commands of the CU missing",
+                       case_name, cmd_data, command_place(cmd_index), received_pu_left));
+        received_pu_left = 0;
+      end else if (received_pu_left > 0) begin
         received_pu_left--;
       end else if (cmd_data[63:61] == 3'b010) begin
         received_pu_left = (cmd_data[36:35] == 2'd3) ? 4 : int'(cmd_data[36:35]);
       end
 
-      if (boundary && cmd_data[63:61] == 3'b011 && slice_end_commands.size() > 0
+      if (cuts_cu || (boundary && cmd_data[63:61] == 3'b011 && slice_end_commands.size() > 0
           && ((slices_ended == abort_slice && cmd_index != slice_end_commands[0])
               || (abort_any_slice && (cmd_index != slice_end_commands[0]
-                                      || cmd_data[10:9] == 2'd2)))) begin
+                                      || cmd_data[10:9] == 2'd2))))) begin
+        // Check the end place
+        if (!cuts_cu && !end_place.exists(cmd_index)) begin
+          fail($sformatf("case %s: no end place for %s, so the abort END cannot be checked",
+                         case_name, command_place(cmd_index)));
+        end else if (!cuts_cu) begin
+          place = end_place[cmd_index];
+          if (!place[12]) begin
+            fail($sformatf("case %s: the aborted slice ended with END %h in place of %s, which is not a CTU or CU boundary",
+                           case_name, cmd_data, command_place(cmd_index)));
+          end
+          if (cmd_data[8:0] != place[8:0] && !(place[9] && cmd_data[8:0] == place[8:0] + 9'd1)) begin
+            fail($sformatf("case %s: END %h in place of %s names CTU %0d, expected %0d%s", case_name,
+                           cmd_data, command_place(cmd_index), cmd_data[8:0], place[8:0],
+                           place[9] ? " or the next" : ""));
+          end
+        end
+        slice_kept[slices_ended] = cmd_index - slice_first_command[slices_ended];
         // Cut the aborted slice at its early END
         if (cmd_data[60:11] != '0 || cmd_data[10:9] != 2'd2) begin
           fail($sformatf("END command %h of the aborted slice does not give the abort reason (2) in bits 10:9 with zeros above",
@@ -1766,6 +1808,9 @@
     irq_rise = -1;
     irq_rise_again = -1;
     abort_clear_behind = 1'b0;
+    first_slice_case = "";
+    first_end_status = STATUS_SLICE_DONE;
+    cached_queued = 1'b0;
     grant_base = 0;
     bin_base = 0;
     cycle = 0;
@@ -2748,6 +2793,7 @@
   localparam int SWEEP_BEFORE = 16;
   localparam int SWEEP_AFTER = 10;
   localparam int SPAN = 4;
+  localparam int NEAR_END_BEFORE = 23;
   localparam int SETTLE_CYCLES = 200;
   localparam int END_HOLD_CYCLES = 60;
   localparam logic [31:0] STATUS_ENDS = STATUS_ERRORS | STATUS_SLICE_DONE | STATUS_BUSY;
@@ -2974,24 +3020,36 @@
     repeat (2) @(posedge axi_clk);
   endtask
 
+  // Other first slice and its status bit
+  string first_slice_case;
+  logic [31:0] first_end_status;
+
   // Queue two copies of the case's slice, start the first and, if asked, set GO for
   // the second behind it. go_edge is the edge of the first GO.
   task automatic start_two_slices(input string label, input int shift, input bit second_go,
                                   output longint first, output longint go_edge);
     string name;
+    string first_name;
     longint unused_edge;
     bit unused_go;
     name = case_for("registers");
+    first_name = (first_slice_case == "") ? name : first_slice_case;
     first = slices_loaded;
-    load_case(name, LOAD_ALL);
-    load_case(name, LOAD_ALL);
+    load_case(first_name, LOAD_ALL);
+    if (first_name == name) begin
+      load_case(name, LOAD_ALL);
+    end
     wait_beats_buffered();
     play_registers_to_go();
     release_stall = shift;
     ctrl_write(CTRL_GO, 0, 1'b0, go_edge, unused_go);
     repeat (40) @(posedge clk);
     expect_register(REG_CTRL, CTRL_GO, 32'h0, {label, ": GO after the take of the first slice"});
-    regs_next = 0;
+    if (first_name == name) begin
+      regs_next = 0;
+    end else begin
+      load_case(name, LOAD_ALL);
+    end
     play_registers_to_go();
     if (second_go) begin
       ctrl_write(CTRL_GO, 0, 1'b0, unused_edge, unused_go);
@@ -3067,7 +3125,7 @@
       wait_drained(100);
       trial.first_end = slice_outcome.exists(first) ? slice_outcome[first] : 0;
       trial.first_end_offset = slice_end_cycle[first] - go_edge;
-      expect_status(STATUS_ENDS, STATUS_SLICE_DONE, {label, ": STATUS after two slices"});
+      expect_status(STATUS_ENDS, first_end_status | STATUS_SLICE_DONE, {label, ": STATUS after two slices"});
       clear_status();
       release_stall = 0;
       return;
@@ -3121,8 +3179,10 @@
       if (!trial.end_held) begin
         problems = {problems, "; the first slice's END had left before the end of the hold"};
       end
-      if ((status & STATUS_ENDS) != (STATUS_ABORTED | STATUS_BUSY)) begin
-        problems = {problems, $sformatf("; STATUS %h while the END waits, expected BUSY and ABORTED", status)};
+      // A truncated slice drops BUSY once its END record is queued
+      expected = STATUS_ABORTED | ((first_end_status == STATUS_TRUNCATED) ? STATUS_TRUNCATED : STATUS_BUSY);
+      if ((status & STATUS_ENDS) != expected) begin
+        problems = {problems, $sformatf("; STATUS %h while the END waits, expected %h", status, expected)};
       end
       @(negedge clk);
       cmd_hold_low = 1'b0;
@@ -3167,7 +3227,7 @@
 
     // Every GO ends with one status bit
     axi_read(REG_STATUS, status);
-    expected = STATUS_ABORTED | ((trial.first_end == END_NORMAL) ? STATUS_SLICE_DONE : 32'h0);
+    expected = STATUS_ABORTED | ((trial.first_end == END_NORMAL) ? first_end_status : 32'h0);
     if ((status & STATUS_ENDS) != expected) begin
       problems = {problems, $sformatf("; STATUS %h after the ABORT, expected %h", status & STATUS_ENDS, expected)};
     end
@@ -3447,6 +3507,8 @@
     bit have_best;
     bit have_at_edge;
     int errors_before;
+    longint near_end;
+    longint clean_end;
 
     $display("abort_go: ABORT against the take of GO");
     abort_any_slice = 1'b1;
@@ -3461,6 +3523,9 @@
     abort_trial("calibration", 0, -1, CTRL_ABORT, 1'b1, 1'b0, trial);
     mid = trial.first_end_offset / 2;
     mid = mid - (mid % 2);
+    clean_end = trial.first_end_offset;
+    near_end = clean_end - NEAR_END_BEFORE;
+    near_end = near_end - (near_end % 2);
 
     errors_before = errors;
     abort_trial("GO behind a slice in progress", 0, mid, CTRL_ABORT, 1'b1, 1'b0, trial);
@@ -3492,6 +3557,16 @@
     core_reset_behind_slice("core_reset", mid, 1'b0);
     core_reset_behind_slice("core_reset_abort", mid, 1'b1);
 
+    // ABORT late in the first slice
+    errors_before = errors;
+    abort_trial("ABORT late in the first slice", 0, near_end, CTRL_ABORT, 1'b1, 1'b0, trial);
+    if (trial.seen != SEEN_WITHDRAWN || trial.first_end != END_ABORTED) begin
+      fail("ABORT late in the first slice: expected the GO withdrawn and the first slice aborted");
+    end
+    report_case("near_end", $sformatf("ABORT at E = GO+%0d, %0d core cycles before the first slice's END, second GO waiting",
+                                      near_end, clean_end - near_end),
+                trial_outcome(trial), errors - errors_before);
+
     // Sweep with R on both parities
     for (int shift = 0; shift < 2; shift++) begin
       sweep_abort(shift, trials, fitted[shift], ready[shift]);
@@ -3575,6 +3650,658 @@
     $display("abort_go: %0d cases, %0d failed", abort_cases, abort_cases_failed);
   endtask
 
+  // Release 2.4 abort cases
+
+  // The window of the end sweep opens this many core cycles before the CU command
+  // of the CU ahead of the last two. The parser decodes the first bin of the last two
+  // CUs after that CU's syntax, which its command follows within the latency bound
+  // of 13 cycles.
+  localparam int WINDOW_LEAD = 16;
+  localparam int RANDOM_PLAYS = 6;
+  localparam int RANDOM_SEED = 32'h2404;
+  localparam int RANDOM_SLACK = 64;
+  localparam int STALL_HOLD_CYCLES = 200;
+  localparam int TRUNCATED_BEFORE = 16;
+  localparam int AXI_RESET_DELAYS = 4;
+  localparam int BEAT_DELAY = 16;
+
+  // Case held in memory for repeated plays
+  string cached_name;
+  bit cached_queued;
+  logic [79:0] cached_beats [$];
+  logic [79:0] cached_words [$];
+  logic [47:0] cached_regs [$];
+  logic [63:0] cached_commands [$];
+  logic [15:0] cached_ends [$];
+  longint cached_slice_ends [$];
+  logic [31:0] cached_grants [$];
+  logic [31:0] cached_bins [$];
+  longint cached_first_command [$];
+  longint cached_first_grant [$];
+  longint cached_first_bin [$];
+  int cached_mode_bins [$];
+  int cached_counts [4];
+
+  task automatic cache_case(input string name);
+    int beats;
+    int words;
+    int ends;
+    longint commands;
+    longint grants;
+    longint bin_count;
+    longint slices;
+    beats = bs_queue.size();
+    words = col_queue.size();
+    ends = slice_end_commands.size();
+    commands = commands_loaded;
+    grants = grants_loaded;
+    bin_count = bins_loaded;
+    slices = slices_loaded;
+    load_case(name, LOAD_ALL);
+
+    // Copy what the load appended
+    cached_name = name;
+    cached_beats.delete();
+    cached_words.delete();
+    cached_commands.delete();
+    cached_ends.delete();
+    cached_slice_ends.delete();
+    cached_grants.delete();
+    cached_bins.delete();
+    cached_first_command.delete();
+    cached_first_grant.delete();
+    cached_first_bin.delete();
+    cached_mode_bins.delete();
+    for (int i = beats; i < bs_queue.size(); i++) begin
+      cached_beats.push_back(bs_queue[i]);
+    end
+    for (int i = words; i < col_queue.size(); i++) begin
+      cached_words.push_back(col_queue[i]);
+    end
+    cached_regs = regs_lines;
+    for (longint i = commands; i < commands_loaded; i++) begin
+      cached_commands.push_back(cmd_expected[cmd_expected.size() - commands_loaded + i]);
+      cached_ends.push_back(end_place[i]);
+    end
+    for (int i = ends; i < slice_end_commands.size(); i++) begin
+      cached_slice_ends.push_back(slice_end_commands[i] - commands);
+    end
+    for (longint i = grants; i < grants_loaded; i++) begin
+      cached_grants.push_back(grant_expected[grant_expected.size() - grants_loaded + i]);
+    end
+    for (longint i = bin_count; i < bins_loaded; i++) begin
+      cached_bins.push_back(bin_expected[bin_expected.size() - bins_loaded + i]);
+    end
+    for (longint s = slices; s < slices_loaded; s++) begin
+      cached_first_command.push_back(slice_first_command[s] - commands);
+      cached_first_grant.push_back(slice_first_grant[s] - grants);
+      cached_first_bin.push_back(slice_first_bin[s] - bin_count);
+      cached_mode_bins.push_back(slice_mode_bins[s]);
+    end
+    cached_counts = '{case_commands, case_mode_bins, case_coef_bins, case_cus};
+    cached_queued = 1'b1;
+  endtask
+
+  // Queue the cached case like load_case
+  task automatic queue_cached();
+    // Skip the first call, since cache_case has queued the case already
+    if (cached_queued) begin
+      cached_queued = 1'b0;
+      return;
+    end
+    case_name = cached_name;
+    foreach (cached_beats[i]) begin
+      bs_queue.push_back(cached_beats[i]);
+    end
+
+    // Skip the words while a whole copy is still queued. An abort before the CTU's
+    // words were taken leaves them behind, and the next copy's slice reads them.
+    if (col_queue.size() < cached_words.size()) begin
+      foreach (cached_words[i]) begin
+        col_queue.push_back(cached_words[i]);
+      end
+    end
+    regs_lines = cached_regs;
+    regs_next = 0;
+    case_go_writes = 0;
+
+    // Append the expected outputs
+    foreach (cached_first_command[i]) begin
+      slice_first_command.push_back(commands_loaded + cached_first_command[i]);
+      slice_first_grant.push_back(grants_loaded + cached_first_grant[i]);
+      slice_first_bin.push_back(bins_loaded + cached_first_bin[i]);
+      slice_mode_bins.push_back(cached_mode_bins[i]);
+    end
+    case_first_slice = slices_loaded;
+    slices_loaded += cached_first_command.size();
+    foreach (cached_commands[i]) begin
+      cmd_expected.push_back(cached_commands[i]);
+      end_place[commands_loaded + i] = cached_ends[i];
+    end
+    foreach (cached_slice_ends[i]) begin
+      slice_end_commands.push_back(commands_loaded + cached_slice_ends[i]);
+    end
+    commands_loaded += cached_commands.size();
+    foreach (cached_grants[i]) begin
+      grant_expected.push_back(cached_grants[i]);
+    end
+    grants_loaded += cached_grants.size();
+    foreach (cached_bins[i]) begin
+      bin_expected.push_back(cached_bins[i]);
+    end
+    bins_loaded += cached_bins.size();
+    case_commands = cached_counts[0];
+    case_mode_bins = cached_counts[1];
+    case_coef_bins = cached_counts[2];
+    case_cus = cached_counts[3];
+  endtask
+
+  // Wait for a slice's END
+  task automatic wait_slice_end(input longint slice, input string what);
+    longint start;
+    start = cycle;
+    while (!slice_outcome.exists(slice) && cycle - start < STALL_LIMIT) begin
+      @(posedge clk);
+    end
+    if (!slice_outcome.exists(slice)) begin
+      fail($sformatf("%s: slice %0d of the run never ended", what, slice));
+      finish_run();
+    end
+  endtask
+
+  // Check and clear the slice's status bit
+  task automatic expect_slice_status(input longint slice, input string what);
+    logic [31:0] status;
+    logic [31:0] expected;
+    axi_read(REG_STATUS, status);
+    expected = (slice_outcome[slice] == END_ABORTED) ? STATUS_ABORTED : STATUS_SLICE_DONE;
+    if ((status & STATUS_ENDS) != expected) begin
+      fail($sformatf("%s: STATUS %h after the slice %s, expected %h", what, status & STATUS_ENDS,
+                     end_name(slice_outcome[slice]), expected));
+    end
+    clear_status();
+  endtask
+
+  // Wait out the grants of an ended slice
+  task automatic wait_slice_quiet();
+    while (cut_drop_pending || bin_in_grant || bin_revoked) begin
+      @(posedge clk);
+    end
+    repeat (20) @(posedge clk);
+  endtask
+
+  // Start one slice of the cached case. Its beats are offered from BEAT_DELAY + shift
+  // core cycles after GO, so that the decoder waits for them and shift moves the
+  // whole slice by as many core cycles against axi_clk.
+  task automatic start_cached_slice(input int shift, output longint slice, output longint go_edge);
+    bit unused_go;
+    @(negedge clk);
+    bs_enable = 1'b0;
+    queue_cached();
+    slice = case_first_slice;
+    play_registers_to_go();
+    ctrl_write(CTRL_GO, 0, 1'b0, go_edge, unused_go);
+    while (cycle < go_edge + BEAT_DELAY + shift) begin
+      @(negedge clk);
+    end
+    bs_enable = 1'b1;
+  endtask
+
+  // Write ABORT for edge target
+  task automatic abort_at(input longint target, output bit in_grant);
+    longint abort_edge;
+    bit unused_go;
+    in_grant = 1'b0;
+    fork
+      ctrl_write(CTRL_ABORT, target, 1'b0, abort_edge, unused_go);
+      begin
+        while (cycle < target + 2) begin
+          @(posedge clk);
+        end
+        in_grant = (binrsp_grant === 1'b1);
+      end
+    join
+    if (abort_edge != target) begin
+      fail($sformatf("the ABORT took effect at edge %0d, not %0d", abort_edge, target));
+    end
+  endtask
+
+  // Play one slice, ABORT at GO + offset
+  task automatic end_trial(input int shift, input longint offset, output longint slice,
+                           output longint go_edge, output bit in_grant);
+    in_grant = 1'b0;
+    start_cached_slice(shift, slice, go_edge);
+    if (offset >= 0) begin
+      abort_at(go_edge + offset, in_grant);
+    end
+    wait_slice_end(slice, cached_name);
+    wait_drained(20);
+    expect_slice_status(slice, $sformatf("%s, ABORT at GO+%0d", cached_name, offset));
+  endtask
+
+  // PU commands behind a CU command
+  function automatic int pu_count(input logic [63:0] command);
+    return (command[36:35] == 2'd3) ? 4 : int'(command[36:35]);
+  endfunction
+
+  // Name the command before an END place
+  function automatic string place_name(input longint kept);
+    int pu_left;
+    int pu;
+    longint cu;
+    string name;
+    pu_left = 0;
+    pu = 0;
+    cu = 0;
+    name = "nothing of the slice";
+    for (longint i = 0; i < kept && i < cached_commands.size(); i++) begin
+      if (pu_left > 0) begin
+        name = $sformatf("PU %0d of the CU at command %0d", pu, cu);
+        pu++;
+        pu_left--;
+      end else begin
+        case (cached_commands[i][63:61])
+          3'b001: name = $sformatf("part %0d of the CTU command", cached_commands[i][60]);
+          3'b010: begin
+            name = $sformatf("the CU command %0d", i);
+            cu = i;
+            pu = 0;
+            pu_left = pu_count(cached_commands[i]);
+          end
+          default: name = "an END command";
+        endcase
+      end
+    end
+    return name;
+  endfunction
+
+  // Sweep the ABORT over the last two CUs
+  task automatic end_sweep(input string name);
+    longint cus [$];
+    longint open_offset [2];
+    longint end_offset [2];
+    longint slice;
+    longint go_edge;
+    longint kept;
+    longint last_cu;
+    longint own_end;
+    int places [longint];
+    int pu_left;
+    int points;
+    int aborted;
+    int normal;
+    int in_grants;
+    int errors_before;
+    bit in_grant;
+
+    $display("end sweep %s: ABORT in every core cycle from the first bin of the last two CUs to the END", name);
+    errors_before = errors;
+    abort_any_slice = 1'b1;
+    cache_case(name);
+
+    // Find the CU commands of the slice
+    pu_left = 0;
+    foreach (cached_commands[i]) begin
+      if (pu_left > 0) begin
+        pu_left--;
+      end else if (cached_commands[i][63:61] == 3'b010) begin
+        cus.push_back(i);
+        pu_left = pu_count(cached_commands[i]);
+      end
+    end
+    if (cus.size() < 3 || cached_slice_ends.size() != 1) begin
+      fail($sformatf("end sweep %s: the case needs one slice of three CUs or more", name));
+      return;
+    end
+    last_cu = cus[cus.size() - 1];
+    own_end = cached_slice_ends[0];
+
+    // Calibrate both parities after a warm-up slice
+    end_trial(0, -1, slice, go_edge, in_grant);
+    for (int shift = 0; shift < 2; shift++) begin
+      end_trial(shift, -1, slice, go_edge, in_grant);
+      end_offset[shift] = slice_end_cycle[slice] - go_edge;
+      open_offset[shift] = command_cycle[slice_first_command[slice] + cus[cus.size() - 3]] - go_edge
+                           - WINDOW_LEAD;
+      $display("end sweep %s: beats from GO+%0d, window GO+%0d to GO+%0d", name, BEAT_DELAY + shift,
+               open_offset[shift], end_offset[shift]);
+    end
+    if (end_offset[1] != end_offset[0] + 1 || open_offset[1] != open_offset[0] + 1) begin
+      fail($sformatf("end sweep %s: the later beats moved the window from GO+%0d..%0d to GO+%0d..%0d, not by one core cycle",
+                     name, open_offset[0], end_offset[0], open_offset[1], end_offset[1]));
+    end
+
+    // The parser takes the abort two core cycles after E, which is an axi_clk edge
+    points = 0;
+    aborted = 0;
+    normal = 0;
+    in_grants = 0;
+    for (int shift = 0; shift < 2; shift++) begin
+      for (longint offset = open_offset[shift] - 2; offset <= end_offset[shift] - 2; offset++) begin
+        if (offset % 2 != 0) begin
+          continue;
+        end
+        end_trial(shift, offset, slice, go_edge, in_grant);
+        points++;
+        in_grants += in_grant;
+        if (slice_outcome[slice] == END_ABORTED) begin
+          aborted++;
+          kept = slice_kept[slice];
+          places[kept] = places.exists(kept) ? places[kept] + 1 : 1;
+        end else begin
+          normal++;
+          if (slice_end_cycle[slice] - go_edge != end_offset[shift]) begin
+            fail($sformatf("end sweep %s, ABORT at GO+%0d: the slice ended at GO+%0d, not GO+%0d as without the ABORT",
+                           name, offset, slice_end_cycle[slice] - go_edge, end_offset[shift]));
+          end
+        end
+      end
+    end
+
+    // Report places and check the window
+    foreach (places[kept]) begin
+      $display("end sweep %s: END after %s at %0d points", name, place_name(kept), places[kept]);
+    end
+    if (!places.exists(last_cu)) begin
+      fail($sformatf("end sweep %s: no ABORT dropped the last CU, so the window misses it", name));
+    end
+    if (normal == 0 && !places.exists(own_end)) begin
+      fail($sformatf("end sweep %s: every ABORT cut the slice, so the window ends before its END", name));
+    end
+    $display("end sweep %s: %0d points, %0d aborted, %0d ended normally, %0d during a grant: %s", name,
+             points, aborted, normal, in_grants,
+             (errors == errors_before) ? "pass" : $sformatf("FAIL, %0d errors", errors - errors_before));
+  endtask
+
+  // ABORT at random points of the workload
+  task automatic workload_aborts();
+    longint durations [$];
+    longint first;
+    longint slice;
+    longint go_edge;
+    longint offset;
+    longint previous;
+    int unsigned state;
+    int slices;
+    int points;
+    int aborted;
+    int errors_before;
+    bit in_grant;
+    bit unused_go;
+
+    $display("workload aborts: %0d plays, one ABORT in each slice at a random point", RANDOM_PLAYS);
+    errors_before = errors;
+    abort_any_slice = 1'b1;
+
+    // Slice lengths from the clean play
+    slices = case_slices;
+    previous = 0;
+    for (int k = 0; k < slices; k++) begin
+      durations.push_back(slice_end_cycle[k] - previous);
+      previous = slice_end_cycle[k];
+    end
+    state = RANDOM_SEED;
+    points = 0;
+    aborted = 0;
+    for (int play = 0; play < RANDOM_PLAYS; play++) begin
+      load_case(case_for("workload"), LOAD_ALL);
+      first = case_first_slice;
+      for (int k = 0; k < slices; k++) begin
+        slice = first + k;
+
+        // Write parameters and GO, skip the poll
+        play_registers_to_go();
+        regs_next++;
+        while (regs_next < regs_lines.size() && regs_lines[regs_next][47:44] == REGOP_POLL) begin
+          regs_next++;
+        end
+        ctrl_write(CTRL_GO, 0, 1'b0, go_edge, unused_go);
+
+        // Draw an even offset
+        state = shuffle(state);
+        offset = 8 + 2 * longint'(state % ((durations[k] + RANDOM_SLACK) / 2));
+        abort_at(go_edge + offset, in_grant);
+        wait_slice_end(slice, "workload aborts");
+        points++;
+        if (slice_outcome[slice] == END_ABORTED) begin
+          aborted++;
+          $display("workload aborts: play %0d slice %0d, ABORT at GO+%0d%s: aborted after %0d of its commands",
+                   play, k, offset, in_grant ? " during a grant" : "", slice_kept[slice]);
+        end else begin
+          $display("workload aborts: play %0d slice %0d, ABORT at GO+%0d: ended normally", play, k,
+                   offset);
+        end
+        wait_slice_quiet();
+        expect_slice_status(slice, $sformatf("workload play %0d slice %0d", play, k));
+      end
+    end
+    wait_drained(100);
+    if (aborted == 0) begin
+      fail("workload aborts: no ABORT cut a slice");
+    end
+    $display("workload aborts: %0d points, %0d aborted: %s", points, aborted,
+             (errors == errors_before) ? "pass" : $sformatf("FAIL, %0d errors", errors - errors_before));
+  endtask
+
+  // ABORT with the command sink stalled
+  task automatic abort_stalled_sink();
+    longint slice;
+    longint go_edge;
+    longint held;
+    logic [31:0] status;
+    logic [31:0] busy;
+    int errors_before;
+    bit in_grant;
+
+    $display("abort with the command sink stalled");
+    errors_before = errors;
+    abort_any_slice = 1'b1;
+    cache_case("ends_two_pus");
+    start_cached_slice(0, slice, go_edge);
+
+    // Stall the sink, then abort
+    while (cmd_index < slice_first_command[slice] + 4) begin
+      @(posedge clk);
+    end
+    @(negedge clk);
+    cmd_hold_low = 1'b1;
+    repeat (STALL_HOLD_CYCLES) @(posedge clk);
+    held = cmd_index;
+    abort_at(cycle + 8 - (cycle - go_edge) % 2, in_grant);
+    repeat (STALL_HOLD_CYCLES) @(posedge clk);
+    axi_read(REG_STATUS, status);
+    busy = status & STATUS_BUSY;
+    if ((status & (STATUS_ERRORS | STATUS_SLICE_DONE)) != STATUS_ABORTED) begin
+      fail($sformatf("abort with the sink stalled: STATUS %h, expected ABORTED alone", status & STATUS_ENDS));
+    end
+    if (slice_outcome.exists(slice) || cmd_index != held) begin
+      fail("abort with the sink stalled: a command left with cmd_ready low");
+    end
+
+    // Release the sink and check the end
+    @(negedge clk);
+    cmd_hold_low = 1'b0;
+    wait_slice_end(slice, "abort with the sink stalled");
+    wait_drained(20);
+    expect_register(REG_STATUS, STATUS_BUSY, 32'h0, "BUSY after the END of the stalled abort");
+    expect_slice_status(slice, "abort with the sink stalled");
+    if (slice_outcome[slice] != END_ABORTED) begin
+      fail("abort with the sink stalled: the slice ended normally");
+    end
+    $display("abort with the sink stalled: %0d commands taken before the stall, ABORTED and BUSY %0d after %0d cycles, END after %s: %s",
+             held - slice_first_command[slice], busy, STALL_HOLD_CYCLES,
+             slice_outcome[slice] == END_ABORTED ? place_name(slice_kept[slice]) : "the whole slice",
+             (errors == errors_before) ? "pass" : "FAIL");
+  endtask
+
+  // ABORT while the CUs wait for collocated words
+  task automatic abort_waiting_words();
+    longint slice;
+    longint go_edge;
+    int errors_before;
+    bit in_grant;
+
+    $display("abort while the CUs wait for collocated words");
+    errors_before = errors;
+    abort_any_slice = 1'b1;
+    cache_case("ends_2nx2n");
+    @(negedge clk);
+    col_enable = 1'b0;
+    start_cached_slice(0, slice, go_edge);
+    while (cmd_index < slice_first_command[slice] + 2) begin
+      @(posedge clk);
+    end
+    repeat (STALL_HOLD_CYCLES) @(posedge clk);
+    if (cmd_index != slice_first_command[slice] + 2 || cmd_valid === 1'b1) begin
+      fail("abort while words are missing: a CU command left before its collocated words");
+    end
+    abort_at(cycle + 8 - (cycle - go_edge) % 2, in_grant);
+    wait_slice_end(slice, "abort while words are missing");
+    if (slice_outcome[slice] != END_ABORTED || slice_kept[slice] != 2) begin
+      fail($sformatf("abort while words are missing: the slice %s with %0d commands, expected an END after part 1 of the CTU command",
+                     end_name(slice_outcome[slice]), slice_kept.exists(slice) ? slice_kept[slice] : -1));
+    end
+    @(negedge clk);
+    col_enable = 1'b1;
+    wait_drained(20);
+    expect_slice_status(slice, "abort while words are missing");
+
+    // Play the next copy in full
+    end_trial(0, -1, slice, go_edge, in_grant);
+    if (slice_outcome[slice] != END_NORMAL) begin
+      fail("abort while words are missing: the next slice did not decode in full");
+    end
+    $display("abort while the CUs wait for collocated words: END after part 1 of the CTU command, next slice in full: %s",
+             (errors == errors_before) ? "pass" : "FAIL");
+  endtask
+
+  // ABORT followed by an AXI reset
+  task automatic abort_then_axi_reset();
+    longint slice;
+    longint go_edge;
+    longint mid;
+    longint kept;
+    int errors_before;
+    bit in_grant;
+
+    $display("abort followed by an AXI reset");
+    abort_any_slice = 1'b1;
+    cache_case(case_for("registers"));
+    end_trial(0, -1, slice, go_edge, in_grant);
+    mid = (slice_end_cycle[slice] - go_edge) / 2;
+    mid = mid - (mid % 2);
+    for (int delay = 0; delay < AXI_RESET_DELAYS; delay++) begin
+      errors_before = errors;
+      start_cached_slice(0, slice, go_edge);
+      abort_at(go_edge + mid, in_grant);
+      repeat (delay) @(negedge clk);
+      apply_resets(0, AXI_RESET_MIN);
+      wait_out_of_reset();
+      wait_slice_end(slice, "abort followed by an AXI reset");
+      if (slice_outcome[slice] != END_ABORTED) begin
+        fail($sformatf("abort followed by an AXI reset %0d cycles after the write: the slice ran in full", delay));
+      end
+      kept = slice_kept.exists(slice) ? slice_kept[slice] : cached_commands.size();
+      wait_drained(20);
+      check_after_axi_reset();
+      expect_status(STATUS_BUSY, 32'h0, "BUSY after the aborted slice and the AXI reset");
+      clear_status();
+
+      // Play a clean slice after it
+      end_trial(0, -1, slice, go_edge, in_grant);
+      $display("abort followed by an AXI reset %0d core cycles after the write response: slice aborted after %s, next slice %s: %s",
+               delay, place_name(kept),
+               end_name(slice_outcome[slice]), (errors == errors_before) ? "pass" : "FAIL");
+    end
+  endtask
+
+  // GO withdrawn behind a truncated slice
+  task automatic truncated_behind_sequence();
+    abort_trial_t trial;
+    abort_trial_t best;
+    longint first_end;
+    bit have_best;
+    int errors_before;
+
+    $display("abort_go truncated: ABORT while a GO waits behind a truncated slice");
+    abort_any_slice = 1'b1;
+    axi_write(REG_IRQ_ENABLE, STATUS_ABORTED);
+    first_slice_case = "truncated_end";
+    first_end_status = STATUS_TRUNCATED;
+    abort_trial("truncated calibration", 0, -1, CTRL_ABORT, 1'b1, 1'b0, trial);
+    first_end = trial.first_end_offset;
+    have_best = 1'b0;
+    for (longint offset = first_end - TRUNCATED_BEFORE - (first_end % 2); offset <= first_end + 2; offset += 2) begin
+      errors_before = errors;
+      abort_trial($sformatf("truncated slice ahead, ABORT at GO+%0d", offset), 0, offset, CTRL_ABORT,
+                  1'b1, 1'b0, trial);
+      report_case("truncated_sweep", $sformatf("ABORT at E = GO+%0d, END of the truncated slice at GO+%0d",
+                                               offset, first_end),
+                  trial_outcome(trial), errors - errors_before);
+      if (trial.seen == SEEN_WITHDRAWN && trial.first_end == END_NORMAL
+          && trial.first_end_offset - trial.offset >= 4) begin
+        best = trial;
+        have_best = 1'b1;
+      end
+    end
+
+    errors_before = errors;
+    if (!have_best) begin
+      fail("no point withdrew the GO behind the truncated slice after its syntax had ended");
+    end else begin
+      abort_trial("GO behind a truncated slice whose END waits", 0, best.offset, CTRL_ABORT, 1'b1,
+                  1'b1, trial);
+      if (trial.seen != SEEN_WITHDRAWN || trial.first_end != END_NORMAL) begin
+        fail("GO behind a truncated slice whose END waits: expected the GO withdrawn and the slice truncated");
+      end
+      report_case("behind_truncated_slice",
+                  $sformatf("ABORT at E = GO+%0d, cmd_ready low for %0d cycles from E", best.offset,
+                            END_HOLD_CYCLES),
+                  {trial_outcome(trial), trial.end_held ? ", END held at the port, TRUNCATED and ABORTED" : ""},
+                  errors - errors_before);
+    end
+    first_slice_case = "";
+    first_end_status = STATUS_SLICE_DONE;
+  endtask
+
+  // Release 2.4 cases of each run, on quiet ports
+  task automatic run_cases_24();
+    string sweep;
+    bs_gap_pct = 0;
+    col_gap_pct = 0;
+    cmd_stall_pct = 0;
+    bin_delay_max = 0;
+    axi_delay_max = 0;
+    grant_hold_pct = 0;
+    wait_drained(20);
+    axi_write(REG_STATUS, STATUS_ERRORS | STATUS_SLICE_DONE);
+    case (test_name)
+      "workload": workload_aborts();
+      "registers": truncated_behind_sequence();
+      "stalls": begin
+        abort_stalled_sink();
+        abort_waiting_words();
+      end
+      "reset_axi": abort_then_axi_reset();
+      default: begin
+      end
+    endcase
+
+    // Spread the end sweeps, one a run, to keep each run within its time limit
+    case (test_name)
+      "registers": sweep = "ends_intra";
+      "sao_alf": sweep = "ends_two_pus";
+      "wide_skip": sweep = "ends_spatial";
+      "short_slices": sweep = "ends_2nx2n";
+      "stalls": sweep = "ends_temporal_8x8";
+      "edges": sweep = "ends_temporal_four";
+      default: sweep = "";
+    endcase
+    if (sweep != "") begin
+      end_sweep(sweep);
+    end
+  endtask
+
 
   // Main sequence
 
@@ -3614,6 +4341,7 @@
     if (test_name == "errors" || test_name == "abort_go") begin
       abort_go_sequence();
     end
+    run_cases_24();
     finish_run();
   end
 
