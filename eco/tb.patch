--- a/tb/avignon_aec_tb.sv
+++ b/tb/avignon_aec_tb.sv
@@ -696,6 +696,14 @@
   logic [8:0] received_ctu;
   bit received_ctu_valid;
 
+  // How and when each slice of the run ended, and whether any slice may be cut by
+  // an abort, also at the place of its own END
+  localparam int END_NORMAL = 1;
+  localparam int END_ABORTED = 2;
+  bit abort_any_slice;
+  int slice_outcome [longint];
+  longint slice_end_cycle [longint];
+
   always @(posedge clk) begin
     bit boundary;
 
@@ -714,8 +722,10 @@
         received_pu_left = (cmd_data[36:35] == 2'd3) ? 4 : int'(cmd_data[36:35]);
       end
 
-      if (boundary && cmd_data[63:61] == 3'b011 && slices_ended == abort_slice
-          && slice_end_commands.size() > 0 && cmd_index != slice_end_commands[0]) begin
+      if (boundary && cmd_data[63:61] == 3'b011 && slice_end_commands.size() > 0
+          && ((slices_ended == abort_slice && cmd_index != slice_end_commands[0])
+              || (abort_any_slice && (cmd_index != slice_end_commands[0]
+                                      || cmd_data[10:9] == 2'd2)))) begin
         // Cut the aborted slice at its early END
         if (cmd_data[60:11] != '0 || cmd_data[10:9] != 2'd2) begin
           fail($sformatf("END command %h of the aborted slice does not give the abort reason (2) in bits 10:9 with zeros above",
@@ -741,6 +751,8 @@
         cut_bin_limit = (slices_ended + 1 < slice_first_bin.size())
                         ? slice_first_bin[slices_ended + 1] : bins_loaded;
         cut_drop_pending = 1'b1;
+        slice_outcome[slices_ended] = END_ABORTED;
+        slice_end_cycle[slices_ended] = cycle;
         slices_ended = slices_ended + 1;
         slices_closed = slices_closed + 1;
         cuts++;
@@ -764,6 +776,8 @@
           void'(slice_end_commands.pop_front());
           $display("slice %0d of the run ended at cycle %0d: %0d commands, %0d grants so far",
                    slices_ended, cycle, cmd_count + 1, grant_index);
+          slice_outcome[slices_ended] = END_NORMAL;
+          slice_end_cycle[slices_ended] = cycle;
           slices_ended = slices_ended + 1;
           slices_closed = slices_closed + 1;
           received_ctu_valid = 1'b0;
@@ -820,6 +834,12 @@
   int bin_latency_samples;
   int bin_latency_histogram [16];
 
+  // RELEASEs still to hold back by one cycle each
+  int release_stall;
+
+  // Clear ABORTED right behind the ABORT write
+  bit abort_clear_behind;
+
   // Hold cmd_ready low through some grants
   int grant_hold_pct;
   bit grant_hold_active;
@@ -1045,6 +1065,9 @@
       if (bin_delay_left > 0) begin
         binreq_valid <= 1'b0;
         bin_delay_left = bin_delay_left - 1;
+      end else if (release_stall > 0 && bin_expected[0][26:24] == OP_RELEASE) begin
+        binreq_valid <= 1'b0;
+        release_stall = release_stall - 1;
       end else begin
         entry = bin_expected[0];
         binreq_valid <= 1'b1;
@@ -1691,6 +1714,32 @@
     expect_register(REG_STATUS, mask, value, what);
   endtask
 
+  // Edges at which irq rose, once armed, and rose again after it fell
+  bit irq_armed;
+  bit irq_fell;
+  longint irq_rise;
+  longint irq_rise_again;
+
+  always @(posedge axi_clk) begin
+    if (irq_armed && irq === 1'b1) begin
+      if (irq_rise < 0) begin
+        irq_rise = cycle - 1;
+      end else if (irq_fell && irq_rise_again < 0) begin
+        irq_rise_again = cycle - 1;
+      end
+    end
+    if (irq_armed && irq_rise >= 0 && irq === 1'b0) begin
+      irq_fell = 1'b1;
+    end
+  end
+
+  task automatic arm_irq();
+    irq_rise = -1;
+    irq_rise_again = -1;
+    irq_fell = 1'b0;
+    irq_armed = 1'b1;
+  endtask
+
   // Start-up
 
   task automatic initialize();
@@ -1710,6 +1759,13 @@
     received_pu_left = 0;
     received_ctu = '0;
     received_ctu_valid = 1'b0;
+    abort_any_slice = 1'b0;
+    release_stall = 0;
+    irq_armed = 1'b0;
+    irq_fell = 1'b0;
+    irq_rise = -1;
+    irq_rise_again = -1;
+    abort_clear_behind = 1'b0;
     grant_base = 0;
     bin_base = 0;
     cycle = 0;
@@ -2670,6 +2726,856 @@
     end
   endtask
 
+  // ABORT against the take of GO
+
+  // Rows of the table in "Avignon-AEC interface", section ABORT against the take of
+  // GO, by the first core edge R at which the core is ready to take GO against the
+  // ABORT write at E, and what each row shows at the ports
+  localparam int ROW_NONE = 0;
+  localparam int ROW_EARLY = 1;
+  localparam int ROW_TAKE_BEFORE = 2;
+  localparam int ROW_AT_EDGE = 3;
+  localparam int ROW_WITHDRAWN = 4;
+  localparam int SEEN_NONE = 0;
+  localparam int SEEN_TAKEN_CLEAR = 1;
+  localparam int SEEN_TAKEN_SET = 2;
+  localparam int SEEN_TAKEN_WITHDRAWN = 3;
+  localparam int SEEN_WITHDRAWN = 4;
+
+  // The sweep places E from sweep_before core cycles before the END of the slice
+  // ahead of the GO to SWEEP_AFTER after it, and must span R - E from -SPAN to SPAN.
+  // +sweep_before=N widens it into the end of that slice.
+  localparam int SWEEP_BEFORE = 16;
+  localparam int SWEEP_AFTER = 10;
+  localparam int SPAN = 4;
+  localparam int SETTLE_CYCLES = 200;
+  localparam int END_HOLD_CYCLES = 60;
+  localparam logic [31:0] STATUS_ENDS = STATUS_ERRORS | STATUS_SLICE_DONE | STATUS_BUSY;
+
+  typedef struct {
+    int shift;
+    longint offset;
+    bit go_before;
+    bit taken;
+    bit second_started;
+    bit second_ran;
+    int first_end;
+    longint first_end_offset;
+    longint irq_delay;
+    longint irq_again_delay;
+    bit end_held;
+    bit busy_after;
+    int seen;
+    int row;
+    int errors;
+  } abort_trial_t;
+
+  function automatic string row_name(input int row);
+    case (row)
+      ROW_EARLY: return "R at E-3 or earlier";
+      ROW_TAKE_BEFORE: return "R at E-2 or E-1";
+      ROW_AT_EDGE: return "R at E";
+      ROW_WITHDRAWN: return "R at E+1 or later";
+      default: return "no row";
+    endcase
+  endfunction
+
+  function automatic string seen_name(input int seen);
+    case (seen)
+      SEEN_TAKEN_CLEAR: return "taken, GO 0 before E";
+      SEEN_TAKEN_SET: return "taken, GO 1 before E";
+      SEEN_TAKEN_WITHDRAWN: return "taken and withdrawn at E";
+      SEEN_WITHDRAWN: return "withdrawn";
+      default: return "fits no row";
+    endcase
+  endfunction
+
+  function automatic int row_of(input longint ready_after_abort);
+    if (ready_after_abort <= -3) begin
+      return ROW_EARLY;
+    end
+    if (ready_after_abort <= -1) begin
+      return ROW_TAKE_BEFORE;
+    end
+    if (ready_after_abort == 0) begin
+      return ROW_AT_EDGE;
+    end
+    return ROW_WITHDRAWN;
+  endfunction
+
+  function automatic int seen_of(input int row);
+    case (row)
+      ROW_EARLY: return SEEN_TAKEN_CLEAR;
+      ROW_TAKE_BEFORE: return SEEN_TAKEN_SET;
+      ROW_AT_EDGE: return SEEN_TAKEN_WITHDRAWN;
+      ROW_WITHDRAWN: return SEEN_WITHDRAWN;
+      default: return SEEN_NONE;
+    endcase
+  endfunction
+
+  // Tell the outcome from the ports. ABORTED set at E shows as irq one axi_clk
+  // cycle after E, and the read at E returns GO as it was before E.
+  function automatic int observed(input abort_trial_t trial);
+    bit at_edge;
+    at_edge = (trial.irq_delay == 2);
+    if (trial.second_ran) begin
+      return SEEN_NONE;
+    end
+    if (trial.taken && !at_edge) begin
+      return trial.go_before ? SEEN_TAKEN_SET : SEEN_TAKEN_CLEAR;
+    end
+    if (trial.taken && at_edge && trial.go_before) begin
+      return SEEN_TAKEN_WITHDRAWN;
+    end
+    if (!trial.second_started && at_edge && trial.go_before) begin
+      return SEEN_WITHDRAWN;
+    end
+    return SEEN_NONE;
+  endfunction
+
+  function automatic string end_name(input int outcome);
+    case (outcome)
+      END_NORMAL: return "ended normally";
+      END_ABORTED: return "was aborted";
+      default: return "did not end";
+    endcase
+  endfunction
+
+  function automatic string irq_name(input longint delay);
+    if (delay < 0) begin
+      return "irq did not rise";
+    end
+    if (delay == 2) begin
+      return "irq one axi_clk cycle after E";
+    end
+    return $sformatf("irq %0d core cycles after E", delay);
+  endfunction
+
+  // Write CTRL so that the write takes effect at edge target, or as soon as the port
+  // is free when target is 0, with a read of CTRL at the same edge if asked. The
+  // write takes effect one axi_clk cycle after its address and data are taken, so
+  // the read address is offered one cycle after them. taken is the edge at which
+  // s_axi_bvalid rose, and go_before is GO as the read returns it, from before the
+  // write.
+  task automatic ctrl_write(input logic [31:0] data, input longint target, input bit with_read,
+                            output longint taken, output bit go_before);
+    bit address_taken;
+    bit data_taken;
+    bit read_taken;
+    bit offered;
+    bit written;
+    bit read;
+    int waited;
+    taken = -1;
+    go_before = 1'b0;
+    axi_acquire();
+    @(negedge clk);
+    if (target > 0) begin
+      if (cycle > target - 3) begin
+        fail($sformatf("CTRL write for edge %0d offered too late, after edge %0d", target, cycle));
+      end
+      while (cycle < target - 3) begin
+        @(negedge clk);
+      end
+    end
+    axi_write_pending = 1'b1;
+    s_axi_awaddr = REG_CTRL;
+    s_axi_wdata = data;
+    s_axi_wstrb = 4'hF;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid = 1'b1;
+    s_axi_bready = 1'b1;
+    offered = 1'b0;
+    written = 1'b0;
+    read = !with_read;
+    waited = 0;
+    while (!written || !read) begin
+      @(posedge axi_clk);
+      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
+      data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
+      read_taken = s_axi_arvalid && s_axi_arready === 1'b1;
+      if (!written && s_axi_bvalid === 1'b1) begin
+        written = 1'b1;
+        taken = cycle - 1;
+        if (s_axi_bresp !== 2'b00) begin
+          fail($sformatf("write of %h to CTRL answered with response %b", data, s_axi_bresp));
+        end
+      end
+      if (!read && s_axi_rvalid === 1'b1) begin
+        read = 1'b1;
+        go_before = s_axi_rdata[0];
+        if (s_axi_rresp !== 2'b00) begin
+          fail($sformatf("read of CTRL answered with response %b", s_axi_rresp));
+        end
+      end
+      axi_wait(waited, "CTRL write");
+      @(negedge clk);
+      if (address_taken) begin
+        s_axi_awvalid = 1'b0;
+      end
+      if (data_taken) begin
+        s_axi_wvalid = 1'b0;
+      end
+      if (read_taken) begin
+        s_axi_arvalid = 1'b0;
+      end
+      if (written) begin
+        s_axi_bready = 1'b0;
+        axi_write_pending = 1'b0;
+      end
+      if (read && with_read) begin
+        s_axi_rready = 1'b0;
+        axi_read_pending = 1'b0;
+      end
+      if (with_read && !offered && !s_axi_awvalid && !s_axi_wvalid) begin
+        offered = 1'b1;
+        axi_read_pending = 1'b1;
+        s_axi_araddr = REG_CTRL;
+        s_axi_arvalid = 1'b1;
+        s_axi_rready = 1'b1;
+      end
+    end
+    axi_writes++;
+    axi_busy = 1'b0;
+  endtask
+
+  task automatic wait_beats_buffered();
+    longint start;
+    start = cycle;
+    while (bs_queue.size() > 0 || bs_valid) begin
+      @(posedge clk);
+      if (cycle - start > 4000) begin
+        fail("the beats of the queued slices did not reach the bitstream buffer");
+        finish_run();
+      end
+    end
+    repeat (50) @(posedge clk);
+  endtask
+
+  // Write the parameters of the case's slice and count the writes not answered OKAY
+  task automatic write_parameters(output int refused);
+    bit at_end;
+    refused = 0;
+    regs_next = 0;
+    axi_any_response = 1'b1;
+    while (regs_next < regs_lines.size()
+           && !(regs_lines[regs_next][47:44] == REGOP_WRITE
+                && regs_lines[regs_next][43:32] == REG_CTRL && regs_lines[regs_next][0])) begin
+      play_register_line(at_end);
+      if (axi_response !== 2'b00) begin
+        refused++;
+      end
+    end
+    axi_any_response = 1'b0;
+  endtask
+
+  task automatic clear_status();
+    axi_write(REG_STATUS, STATUS_ERRORS | STATUS_SLICE_DONE);
+    repeat (2) @(posedge axi_clk);
+  endtask
+
+  // Queue two copies of the case's slice, start the first and, if asked, set GO for
+  // the second behind it. go_edge is the edge of the first GO.
+  task automatic start_two_slices(input string label, input int shift, input bit second_go,
+                                  output longint first, output longint go_edge);
+    string name;
+    longint unused_edge;
+    bit unused_go;
+    name = case_for("registers");
+    first = slices_loaded;
+    load_case(name, LOAD_ALL);
+    load_case(name, LOAD_ALL);
+    wait_beats_buffered();
+    play_registers_to_go();
+    release_stall = shift;
+    ctrl_write(CTRL_GO, 0, 1'b0, go_edge, unused_go);
+    repeat (40) @(posedge clk);
+    expect_register(REG_CTRL, CTRL_GO, 32'h0, {label, ": GO after the take of the first slice"});
+    regs_next = 0;
+    play_registers_to_go();
+    if (second_go) begin
+      ctrl_write(CTRL_GO, 0, 1'b0, unused_edge, unused_go);
+    end
+  endtask
+
+  // Run the slice after an abort from a new GO, with the parameters already written.
+  // A slice whose beats were read or dropped is queued again first.
+  task automatic run_next_slice(input bit requeue, inout string problems);
+    longint slice;
+    longint unused_edge;
+    bit unused_go;
+    logic [31:0] status;
+    if (requeue) begin
+      load_case(case_for("registers"), LOAD_ALL);
+      wait_beats_buffered();
+    end
+    slice = slices_ended;
+    ctrl_write(CTRL_GO, 0, 1'b0, unused_edge, unused_go);
+    wait_drained(100);
+    if (!slice_outcome.exists(slice) || slice_outcome[slice] != END_NORMAL) begin
+      problems = {problems, "; the slice from the next GO ", end_name(slice_outcome.exists(slice) ? slice_outcome[slice] : 0)};
+    end
+    axi_read(REG_STATUS, status);
+    if ((status & STATUS_ENDS) != STATUS_SLICE_DONE) begin
+      problems = {problems, $sformatf("; STATUS %h after the slice from the next GO, expected SLICE_DONE alone", status)};
+    end
+    clear_status();
+  endtask
+
+  // One ABORT write at edge go_edge + offset, while the second GO waits behind the
+  // first slice. With offset -1 there is no ABORT, and the first slice's END gives
+  // the place of the take. hold_end holds cmd_ready low from the edge after E, so
+  // that the first slice's END waits at the port.
+  task automatic abort_trial(input string label, input int shift, input longint offset,
+                             input logic [31:0] abort_data, input bit second_go,
+                             input bit hold_end, output abort_trial_t trial);
+    string problems;
+    longint first;
+    longint second;
+    longint go_edge;
+    longint abort_edge;
+    longint start;
+    logic [31:0] data;
+    logic [31:0] status;
+    logic [31:0] expected;
+    int refused;
+    int busy_late;
+    int errors_before;
+
+    errors_before = errors;
+    problems = "";
+    trial.shift = shift;
+    trial.offset = offset;
+    trial.go_before = 1'b0;
+    trial.taken = 1'b0;
+    trial.second_started = 1'b0;
+    trial.second_ran = 1'b0;
+    trial.first_end = 0;
+    trial.first_end_offset = -1;
+    trial.irq_delay = -1;
+    trial.irq_again_delay = -1;
+    trial.end_held = 1'b0;
+    trial.busy_after = 1'b0;
+    trial.seen = SEEN_NONE;
+    trial.row = ROW_NONE;
+    trial.errors = 0;
+    start_two_slices(label, shift, second_go, first, go_edge);
+    second = first + 1;
+
+    // Without an ABORT both slices run, and the first one's END marks the take
+    if (offset < 0) begin
+      wait_drained(100);
+      trial.first_end = slice_outcome.exists(first) ? slice_outcome[first] : 0;
+      trial.first_end_offset = slice_end_cycle[first] - go_edge;
+      expect_status(STATUS_ENDS, STATUS_SLICE_DONE, {label, ": STATUS after two slices"});
+      clear_status();
+      release_stall = 0;
+      return;
+    end
+
+    // Write ABORT at E with a read of CTRL at the same edge
+    if (irq !== 1'b0) begin
+      problems = {problems, "; irq high before the ABORT"};
+    end
+    arm_irq();
+    fork
+      ctrl_write(abort_data, go_edge + offset, 1'b1, abort_edge, trial.go_before);
+      begin
+        if (hold_end) begin
+          @(negedge clk);
+          while (cycle < go_edge + offset) begin
+            @(negedge clk);
+          end
+          cmd_hold_low = 1'b1;
+        end
+      end
+    join
+    if (abort_edge != go_edge + offset) begin
+      problems = {problems, $sformatf("; the ABORT took effect at GO+%0d, not GO+%0d", abort_edge - go_edge, offset)};
+    end
+
+    // Clear ABORTED before the parser can take the abort, for the row R at E
+    if (abort_clear_behind) begin
+      axi_write(REG_STATUS, STATUS_ABORTED);
+    end
+
+    // Read BUSY, write the parameters at once, then read GO
+    axi_read(REG_STATUS, status);
+    trial.busy_after = status[0];
+    write_parameters(refused);
+    if (refused > 0) begin
+      problems = {problems, $sformatf("; %0d parameter writes after the ABORT refused", refused)};
+    end
+    axi_read(REG_CTRL, data);
+    if (data[0]) begin
+      problems = {problems, "; GO reads 1 after the ABORT"};
+    end
+
+    // Look at the first slice's END while it waits at the port, then let it go
+    if (hold_end) begin
+      while (cycle < abort_edge + END_HOLD_CYCLES) begin
+        @(posedge clk);
+      end
+      axi_read(REG_STATUS, status);
+      trial.end_held = !slice_outcome.exists(first) && cmd_valid === 1'b1;
+      if (!trial.end_held) begin
+        problems = {problems, "; the first slice's END had left before the end of the hold"};
+      end
+      if ((status & STATUS_ENDS) != (STATUS_ABORTED | STATUS_BUSY)) begin
+        problems = {problems, $sformatf("; STATUS %h while the END waits, expected BUSY and ABORTED", status)};
+      end
+      @(negedge clk);
+      cmd_hold_low = 1'b0;
+    end
+
+    // Wait for the first slice to end, then watch for a slice from the second GO
+    start = cycle;
+    while (!slice_outcome.exists(first) && cycle - start < STALL_LIMIT) begin
+      @(posedge clk);
+    end
+    if (!slice_outcome.exists(first)) begin
+      fail({label, ": the first slice never ended"});
+      finish_run();
+    end
+    trial.first_end = slice_outcome[first];
+    trial.first_end_offset = slice_end_cycle[first] - go_edge;
+    busy_late = 0;
+    while (cycle < slice_end_cycle[first] + SETTLE_CYCLES) begin
+      start = cycle;
+      axi_read(REG_STATUS, status);
+      if (status[0] && start > slice_end_cycle[first] + 20) begin
+        busy_late++;
+      end
+    end
+    trial.second_started = slice_outcome.exists(second) || cmd_index != slice_first_command[second]
+                           || cmd_valid === 1'b1;
+    start = cycle;
+    while (trial.second_started && !slice_outcome.exists(second) && cycle - start < STALL_LIMIT) begin
+      @(posedge clk);
+    end
+    trial.taken = slice_outcome.exists(second) && slice_outcome[second] == END_ABORTED;
+    trial.second_ran = slice_outcome.exists(second) && slice_outcome[second] == END_NORMAL;
+    trial.irq_delay = (irq_rise < 0) ? -1 : irq_rise - abort_edge;
+    trial.irq_again_delay = (irq_rise_again < 0) ? -1 : irq_rise_again - abort_edge;
+    irq_armed = 1'b0;
+    if (trial.second_ran) begin
+      problems = {problems, "; the second slice ran in full after the ABORT"};
+    end
+    if (!trial.second_started && busy_late > 0) begin
+      problems = {problems, $sformatf("; BUSY read 1 %0d times after the first slice, with no slice started", busy_late)};
+    end
+
+    // Every GO ends with one status bit
+    axi_read(REG_STATUS, status);
+    expected = STATUS_ABORTED | ((trial.first_end == END_NORMAL) ? STATUS_SLICE_DONE : 32'h0);
+    if ((status & STATUS_ENDS) != expected) begin
+      problems = {problems, $sformatf("; STATUS %h after the ABORT, expected %h", status & STATUS_ENDS, expected)};
+    end
+    if (irq !== 1'b1) begin
+      problems = {problems, "; irq low with ABORTED enabled"};
+    end
+    clear_status();
+    if (irq !== 1'b0) begin
+      problems = {problems, "; irq high after the status was cleared"};
+    end
+
+    run_next_slice(trial.second_started, problems);
+    release_stall = 0;
+    trial.seen = observed(trial);
+    if (problems.len() > 0) begin
+      fail({label, problems});
+    end
+    trial.errors = errors - errors_before;
+  endtask
+
+  // Case lines
+  int abort_cases;
+  int abort_cases_failed;
+
+  task automatic report_case(input string name, input string timing, input string outcome,
+                             input int failed);
+    string verdict;
+    verdict = (failed == 0) ? "pass" : $sformatf("FAIL, %0d errors", failed);
+    abort_cases++;
+    abort_cases_failed += (failed == 0) ? 0 : 1;
+    $display("abort_go case %s: %s; %s: %s", name, timing, outcome, verdict);
+  endtask
+
+  function automatic string trial_outcome(input abort_trial_t trial);
+    string second;
+    if (trial.taken) begin
+      second = "second slice started and was aborted (END reason 2)";
+    end else if (trial.second_ran) begin
+      second = "second slice ran in full";
+    end else if (trial.second_started) begin
+      second = "second slice started";
+    end else begin
+      second = "no slice and no command for the second GO";
+    end
+    return $sformatf("%s, first slice %s, %s, GO before E %0d, BUSY after E %0d, seen as %s",
+                     second, end_name(trial.first_end), irq_name(trial.irq_delay),
+                     trial.go_before, trial.busy_after, seen_name(trial.seen));
+  endfunction
+
+  // Sweep the ABORT over the take of a GO that waits behind a slice, and find the
+  // one edge R at which the core is ready that explains every outcome
+  task automatic sweep_abort(input int shift, inout abort_trial_t trials [$], output bit fitted,
+                             output longint ready);
+    abort_trial_t trial;
+    abort_trial_t calibration;
+    longint low;
+    longint high;
+    longint first_end;
+    int fits;
+    int errors_before;
+    int sweep_before;
+    bit all;
+
+    abort_trial($sformatf("calibration, first slice held %0d cycles", shift), shift, -1,
+                CTRL_ABORT, 1'b1, 1'b0, calibration);
+    first_end = calibration.first_end_offset;
+    $display("abort_go calibration: first slice held %0d cycles, its END accepted at GO+%0d", shift,
+             first_end);
+    if (!$value$plusargs("sweep_before=%d", sweep_before)) begin
+      sweep_before = SWEEP_BEFORE;
+    end
+    low = first_end - sweep_before;
+    low = low - (low % 2);
+    high = first_end + SWEEP_AFTER;
+    for (longint offset = low; offset <= high; offset += 2) begin
+      $display("abort_go sweep held %0d: ABORT at GO+%0d", shift, offset);
+      abort_trial($sformatf("sweep held %0d, ABORT at GO+%0d", shift, offset), shift, offset,
+                  CTRL_ABORT, 1'b1, 1'b0, trial);
+      if (trial.first_end == END_NORMAL && trial.first_end_offset != first_end) begin
+        fail($sformatf("sweep held %0d, ABORT at GO+%0d: the first slice ended at GO+%0d, not GO+%0d as without the ABORT",
+                       shift, offset, trial.first_end_offset, first_end));
+      end
+      trials.push_back(trial);
+    end
+
+    fits = 0;
+    ready = 0;
+    for (longint candidate = low - 8; candidate <= high + 8; candidate++) begin
+      all = 1'b1;
+      foreach (trials[i]) begin
+        if (trials[i].shift == shift
+            && seen_of(row_of(candidate - trials[i].offset)) != trials[i].seen) begin
+          all = 1'b0;
+        end
+      end
+      if (all) begin
+        fits++;
+        ready = candidate;
+      end
+    end
+    fitted = (fits == 1);
+    if (fits == 0) begin
+      fail($sformatf("sweep held %0d: no edge R explains the outcomes", shift));
+    end else if (fits > 1) begin
+      fail($sformatf("sweep held %0d: %0d edges R explain the outcomes, so the sweep misses the take",
+                     shift, fits));
+    end else begin
+      $display("abort_go sweep held %0d: the core is ready to take GO at R = GO+%0d", shift, ready);
+    end
+
+    // Check each point against its row
+    foreach (trials[i]) begin
+      if (trials[i].shift == shift) begin
+        errors_before = errors;
+        if (trials[i].seen == SEEN_NONE) begin
+          fail($sformatf("sweep held %0d, ABORT at GO+%0d: the outcome fits no row of the table",
+                         shift, trials[i].offset));
+        end
+        if (fitted) begin
+          trials[i].row = row_of(ready - trials[i].offset);
+        end
+        if ((trials[i].row == ROW_EARLY || trials[i].row == ROW_TAKE_BEFORE
+             || trials[i].row == ROW_AT_EDGE) && trials[i].first_end != END_NORMAL) begin
+          fail($sformatf("sweep held %0d, ABORT at GO+%0d: the slice ahead of the taken GO %s",
+                         shift, trials[i].offset, end_name(trials[i].first_end)));
+        end
+        if ((trials[i].row == ROW_TAKE_BEFORE || trials[i].row == ROW_AT_EDGE)
+            && !trials[i].busy_after) begin
+          fail($sformatf("sweep held %0d, ABORT at GO+%0d: BUSY read 0 at E+4 with the slice taken at R - E = %0d",
+                         shift, trials[i].offset, ready - trials[i].offset));
+        end
+        report_case("sweep",
+                    $sformatf("first slice held %0d, ABORT at E = GO+%0d, %s", shift,
+                              trials[i].offset,
+                              fitted ? $sformatf("R - E = %0d, row \"%s\"", ready - trials[i].offset,
+                                                 row_name(trials[i].row)) : "R unknown"),
+                    trial_outcome(trials[i]), trials[i].errors + errors - errors_before);
+      end
+    end
+  endtask
+
+  // A GO and ABORT in one write with no slice and no GO changes nothing
+  task automatic go_with_abort_idle();
+    string problems;
+    longint commands_before;
+    longint grants_before;
+    longint write_edge;
+    bit go_before;
+    logic [31:0] data;
+    logic [31:0] status;
+    int errors_before;
+    errors_before = errors;
+    problems = "";
+    load_case(case_for("registers"), LOAD_ALL);
+    wait_beats_buffered();
+    play_registers_to_go();
+    commands_before = cmd_index;
+    grants_before = grant_index;
+    arm_irq();
+    ctrl_write(CTRL_GO | CTRL_ABORT, 0, 1'b1, write_edge, go_before);
+    axi_read(REG_CTRL, data);
+    if (data[0]) begin
+      problems = {problems, "; GO reads 1 after GO and ABORT in one write"};
+    end
+    repeat (SETTLE_CYCLES) @(posedge clk);
+    if (cmd_index != commands_before || grant_index != grants_before || cmd_valid === 1'b1) begin
+      problems = {problems, "; a slice started from GO and ABORT in one write"};
+    end
+    axi_read(REG_STATUS, status);
+    if ((status & STATUS_ENDS) != 32'h0) begin
+      problems = {problems, $sformatf("; STATUS %h after GO and ABORT in one write while idle", status)};
+    end
+    if (irq_rise >= 0) begin
+      problems = {problems, "; irq rose after GO and ABORT in one write while idle"};
+    end
+    irq_armed = 1'b0;
+    run_next_slice(1'b0, problems);
+    if (problems.len() > 0) begin
+      fail({"GO and ABORT in one write while idle", problems});
+    end
+    report_case("one_write_idle", "GO and ABORT in one write, no slice and no GO",
+                $sformatf("GO before the write %0d, GO after 0, no slice, no status bit, no irq, next GO decoded in full",
+                          go_before), errors - errors_before);
+  endtask
+
+  // A core reset while the second GO waits behind the first slice, with GO and ABORT
+  // written in one write inside a longer reset if asked, which is answered OKAY
+  task automatic core_reset_behind_slice(input string name, input longint offset,
+                                         input bit with_abort);
+    string problems;
+    string label;
+    string timing;
+    longint first;
+    longint go_edge;
+    longint revokes_before;
+    logic [31:0] data;
+    logic [31:0] status;
+    bit abort_in_reset;
+    int errors_before;
+    errors_before = errors;
+    problems = "";
+    label = with_abort ? "core reset with GO and ABORT" : "core reset";
+    start_two_slices(label, 0, 1'b1, first, go_edge);
+    axi_read(REG_CTRL, data);
+    if (!data[0]) begin
+      problems = {problems, "; the second GO did not wait behind the first slice"};
+    end
+    while (cycle < go_edge + offset) begin
+      @(posedge clk);
+    end
+    revokes_before = revokes;
+    abort_in_reset = 1'b0;
+    if (with_abort) begin
+      fork
+        apply_resets(4 * CORE_RESET_MIN, 0);
+        begin
+          wait_core_reset_window();
+          drop_sources();
+          load_case(case_for("registers"), LOAD_SOURCES);
+          offer_heads();
+          drop_expected();
+        end
+        begin
+          wait_core_reset_window();
+          repeat (4) @(negedge clk);
+          axi_write(REG_CTRL, CTRL_GO | CTRL_ABORT);
+          abort_in_reset = core_in_reset;
+        end
+      join
+      wait_out_of_reset();
+      wait_revoke_answered(revokes_before);
+      if (!abort_in_reset) begin
+        problems = {problems, "; GO and ABORT did not take effect inside the core reset"};
+      end
+    end else begin
+      reset_now(case_for("registers"), 1'b1, 1'b0);
+    end
+    check_after_core_reset();
+    check_shadow();
+    axi_read(REG_STATUS, status);
+    if ((status & STATUS_ENDS) != 32'h0) begin
+      problems = {problems, $sformatf("; STATUS %h after the core reset, expected no bit", status)};
+    end
+    if (irq !== 1'b0) begin
+      problems = {problems, "; irq high after the core reset"};
+    end
+    replay_case(case_for("registers"));
+    axi_read(REG_STATUS, status);
+    if ((status & STATUS_ENDS) != STATUS_SLICE_DONE) begin
+      problems = {problems, $sformatf("; STATUS %h after the slice from the next GO, expected SLICE_DONE alone", status)};
+    end
+    clear_status();
+    if (problems.len() > 0) begin
+      fail({label, problems});
+    end
+    if (with_abort) begin
+      timing = $sformatf("core reset of %0d cycles at GO+%0d, second GO waiting, GO and ABORT in one write inside the reset",
+                         4 * CORE_RESET_MIN, offset);
+    end else begin
+      timing = $sformatf("core reset of minimum length at GO+%0d, second GO waiting", offset);
+    end
+    report_case(name, timing,
+                "GO 0, first slice dropped without END, no status bit, next GO decoded in full",
+                errors - errors_before);
+  endtask
+
+  task automatic abort_go_sequence();
+    abort_trial_t trials [$];
+    abort_trial_t trial;
+    abort_trial_t best;
+    abort_trial_t at_edge;
+    bit fitted [2];
+    longint ready [2];
+    longint mid;
+    int span_seen [longint];
+    int rows_seen [5];
+    bit have_best;
+    bit have_at_edge;
+    int errors_before;
+
+    $display("abort_go: ABORT against the take of GO");
+    abort_any_slice = 1'b1;
+    abort_cases = 0;
+    abort_cases_failed = 0;
+    axi_write(REG_IRQ_ENABLE, STATUS_ABORTED);
+    $display("warm-up slice");
+    play_case(case_for("registers"));
+    clear_status();
+
+    // Directed cases in the middle of the first slice
+    abort_trial("calibration", 0, -1, CTRL_ABORT, 1'b1, 1'b0, trial);
+    mid = trial.first_end_offset / 2;
+    mid = mid - (mid % 2);
+
+    errors_before = errors;
+    abort_trial("GO behind a slice in progress", 0, mid, CTRL_ABORT, 1'b1, 1'b0, trial);
+    if (trial.seen != SEEN_WITHDRAWN || trial.first_end != END_ABORTED) begin
+      fail("GO behind a slice in progress: expected the GO withdrawn and the slice aborted");
+    end
+    report_case("behind_slice", $sformatf("ABORT at E = GO+%0d, in the first slice, second GO waiting", mid),
+                trial_outcome(trial), errors - errors_before);
+
+    errors_before = errors;
+    abort_trial("GO and ABORT in one write, GO waiting", 0, mid, CTRL_GO | CTRL_ABORT, 1'b1, 1'b0,
+                trial);
+    if (trial.seen != SEEN_WITHDRAWN || trial.first_end != END_ABORTED) begin
+      fail("GO and ABORT in one write, GO waiting: expected the GO withdrawn and the slice aborted");
+    end
+    report_case("one_write_pending", $sformatf("GO and ABORT in one write at E = GO+%0d, second GO waiting", mid),
+                trial_outcome(trial), errors - errors_before);
+
+    errors_before = errors;
+    abort_trial("GO and ABORT in one write, no GO waiting", 0, mid, CTRL_GO | CTRL_ABORT, 1'b0,
+                1'b0, trial);
+    if (trial.second_started || trial.first_end != END_ABORTED || trial.irq_delay <= 2) begin
+      fail("GO and ABORT in one write, no GO waiting: expected the slice aborted, ABORTED after E and no GO set");
+    end
+    report_case("one_write_running", $sformatf("GO and ABORT in one write at E = GO+%0d, in the first slice, no GO waiting", mid),
+                trial_outcome(trial), errors - errors_before);
+
+    go_with_abort_idle();
+    core_reset_behind_slice("core_reset", mid, 1'b0);
+    core_reset_behind_slice("core_reset_abort", mid, 1'b1);
+
+    // Sweep with R on both parities
+    for (int shift = 0; shift < 2; shift++) begin
+      sweep_abort(shift, trials, fitted[shift], ready[shift]);
+    end
+
+    // The sweep must meet every row and span the take
+    for (int row = 0; row < 5; row++) begin
+      rows_seen[row] = 0;
+    end
+    have_best = 1'b0;
+    have_at_edge = 1'b0;
+    foreach (trials[i]) begin
+      if (fitted[trials[i].shift]) begin
+        rows_seen[trials[i].row]++;
+        if (!span_seen.exists(ready[trials[i].shift] - trials[i].offset)) begin
+          span_seen[ready[trials[i].shift] - trials[i].offset] = 0;
+        end
+        span_seen[ready[trials[i].shift] - trials[i].offset]++;
+        if (trials[i].row == ROW_AT_EDGE && !have_at_edge) begin
+          at_edge = trials[i];
+          have_at_edge = 1'b1;
+        end
+        if (trials[i].seen == SEEN_WITHDRAWN && trials[i].first_end == END_NORMAL
+            && trials[i].first_end_offset - trials[i].offset >= 4
+            && (!have_best || ready[trials[i].shift] - trials[i].offset
+                < ready[best.shift] - best.offset)) begin
+          best = trials[i];
+          have_best = 1'b1;
+        end
+      end
+    end
+    for (int row = ROW_EARLY; row <= ROW_WITHDRAWN; row++) begin
+      $display("abort_go sweep: %0d points in row \"%s\"", rows_seen[row], row_name(row));
+      if (rows_seen[row] == 0) begin
+        fail($sformatf("the sweep met no point of row \"%s\"", row_name(row)));
+      end
+    end
+    for (longint x = -SPAN; x <= SPAN; x++) begin
+      if (!span_seen.exists(x)) begin
+        fail($sformatf("the sweep has no point with R - E = %0d", x));
+      end else begin
+        $display("abort_go sweep: %0d points with R - E = %0d", span_seen[x], x);
+      end
+    end
+
+    // The row R at E again, with ABORTED cleared before the parser's abort sets it
+    errors_before = errors;
+    if (have_at_edge) begin
+      abort_clear_behind = 1'b1;
+      abort_trial("GO taken at E, ABORTED cleared behind the ABORT", at_edge.shift, at_edge.offset,
+                  CTRL_ABORT, 1'b1, 1'b0, trial);
+      abort_clear_behind = 1'b0;
+      if (trial.seen != SEEN_TAKEN_WITHDRAWN || trial.irq_again_delay < 0) begin
+        fail("GO taken at E with ABORTED cleared behind the ABORT: expected irq at E+2, the slice aborted and ABORTED set again with irq");
+      end
+      report_case("at_edge_cleared",
+                  $sformatf("first slice held %0d, ABORT at E = GO+%0d, R - E = 0, ABORTED cleared by the next write",
+                            at_edge.shift, at_edge.offset),
+                  {trial_outcome(trial), $sformatf(", %s again", irq_name(trial.irq_again_delay))},
+                  errors - errors_before);
+    end else begin
+      fail("no point of the sweep in row \"R at E\", so ABORTED was not cleared behind an ABORT at the take");
+    end
+
+    // A GO withdrawn while the slice ahead has ended and its END waits at the port
+    errors_before = errors;
+    if (!have_best) begin
+      fail("no point of the sweep withdrew the GO after the slice ahead had ended normally");
+    end else begin
+      abort_trial("GO behind an ended slice whose END waits", best.shift, best.offset, CTRL_ABORT,
+                  1'b1, 1'b1, trial);
+      if (trial.seen != SEEN_WITHDRAWN || trial.first_end != END_NORMAL) begin
+        fail("GO behind an ended slice whose END waits: expected the GO withdrawn and the slice ended normally");
+      end
+      report_case("behind_ended_slice",
+                  $sformatf("first slice held %0d, ABORT at E = GO+%0d, R - E = %0d, cmd_ready low for %0d cycles from E",
+                            best.shift, best.offset, ready[best.shift] - best.offset, END_HOLD_CYCLES),
+                  {trial_outcome(trial), trial.end_held ? $sformatf(", END held at the port, SLICE_DONE only after it left") : ""},
+                  errors - errors_before);
+    end
+    $display("abort_go: %0d cases, %0d failed", abort_cases, abort_cases_failed);
+  endtask
+
+
   // Main sequence
 
   initial begin
@@ -2698,10 +3604,16 @@
       "wide_skip": run_directed("wide_skip", "wide_skip");
       "edges": run_edges();
       "errors": run_errors();
+      "abort_go": bring_up();
       default: begin
         fail($sformatf("unknown test %s", test_name));
       end
     endcase
+
+    // One call, since Verilator copies the sequence into every caller
+    if (test_name == "errors" || test_name == "abort_go") begin
+      abort_go_sequence();
+    end
     finish_run();
   end
 
