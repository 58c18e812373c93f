// Motion unit testbench

`timescale 1ns / 1ps

module tb_motion
  import aec_pkg::*;
#(
  parameter int MV_SCALERS = 4
);

  localparam int MAX_EVENTS = 65536;
  localparam int MAX_WORDS = 65536;
  localparam int MAX_COMMANDS = 131072;

  localparam logic [3:0] EVENT_RECORD = 4'd0;
  localparam logic [3:0] EVENT_SLICE = 4'd1;
  localparam logic [3:0] EVENT_ABORT = 4'd2;
  localparam logic [3:0] EVENT_STOP = 4'd3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.3475 clk = ~clk;

  // stimulus: [287:284] event, [283:276] gap in cycles, [275:0] record, or for a slice the
  // parameters in [74:0], its first expected command in [275:256] and bit 255 if unchecked
  logic [287:0] events [MAX_EVENTS];
  logic [79:0]  words [MAX_WORDS];
  logic [63:0]  expected [MAX_COMMANDS];
  logic [31:0]  limits [5];

  // DUT signals
  pic_params_t cfg_params;
  logic        slice_start;
  logic        slice_abort;
  logic        rec_valid;
  logic        rec_ready;
  cu_record_t  rec_data;
  logic [15:0] rec_stamp;
  logic        mp_hold;
  logic        col_valid;
  logic        col_ready;
  logic [63:0] col_data;
  logic        col_last;
  logic [9:0]  col_tag;
  logic        col_req_valid;
  logic [9:0]  col_req_tag;
  logic        col_req_ready;
  logic        col_req_mismatch;
  logic [3:0][3:0]  col_read_index;
  logic [3:0][47:0] col_read_word;
  logic        mp_cmd_valid;
  logic        mp_cmd_ready;
  logic [63:0] mp_cmd_data;
  logic        mp_cmd_cu_last;
  logic        mp_cmd_end;
  logic [15:0] mp_cmd_stamp;
  logic        slice_done;
  logic [1:0]  slice_done_reason;
  logic [8:0]  queue_level;
  logic        mp_col_wait;
  logic        mp_idle;
  logic        status_col_mismatch;
  logic [15:0] lat_clock;
  logic        cmd_valid;
  logic        cmd_ready;
  logic [63:0] cmd_data;
  logic        perf_cu_done;
  logic [7:0]  perf_cmd_latency;

  motion_predictor #(.MV_SCALERS(MV_SCALERS)) u_predictor (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .cfg_params          (cfg_params),
    .slice_start         (slice_start),
    .slice_abort         (slice_abort),
    // no coefficient parser here, so no CU holds a grant
    .grant_start         (1'b0),
    .grant_release       (1'b0),
    .rec_valid           (rec_valid),
    .rec_ready           (rec_ready),
    .rec_data            (rec_data),
    .rec_stamp           (rec_stamp),
    .mp_hold             (mp_hold),
    .col_req_valid       (col_req_valid),
    .col_req_tag         (col_req_tag),
    .col_req_ready       (col_req_ready),
    .col_req_mismatch    (col_req_mismatch),
    .col_read_index      (col_read_index),
    .col_read_word       (col_read_word),
    .mp_cmd_valid        (mp_cmd_valid),
    .mp_cmd_ready        (mp_cmd_ready),
    .mp_cmd_data         (mp_cmd_data),
    .mp_cmd_cu_last      (mp_cmd_cu_last),
    .mp_cmd_end          (mp_cmd_end),
    .mp_cmd_stamp        (mp_cmd_stamp),
    .queue_level         (queue_level),
    .mp_col_wait         (mp_col_wait),
    .mp_idle             (mp_idle),
    .status_col_mismatch (status_col_mismatch)
  );

  collocated_input u_collocated (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .slice_start  (slice_start),
    .slice_inter  (cfg_params.pic_type != 2'd0),
    .slice_parity (cfg_params.parity),
    .slice_room   (),
    .col_valid    (col_valid),
    .col_ready    (col_ready),
    .col_data     (col_data),
    .col_last     (col_last),
    .col_tag      (col_tag),
    .req_valid    (col_req_valid),
    .req_tag      (col_req_tag),
    .req_ready    (col_req_ready),
    .req_mismatch (col_req_mismatch),
    .read_index   (col_read_index),
    .read_word    (col_read_word)
  );

  command_queue u_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .mp_cmd_valid     (mp_cmd_valid),
    .mp_cmd_ready     (mp_cmd_ready),
    .mp_cmd_data      (mp_cmd_data),
    .mp_cmd_cu_last   (mp_cmd_cu_last),
    .mp_cmd_end       (mp_cmd_end),
    .mp_cmd_stamp     (mp_cmd_stamp),
    .mp_col_wait      (mp_col_wait),
    .lat_clock        (lat_clock),
    .queue_level      (queue_level),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_data         (cmd_data),
    .slice_done        (slice_done),
    .slice_done_reason (slice_done_reason),
    .perf_cu_done     (perf_cu_done),
    .perf_cmd_latency (perf_cmd_latency)
  );

  // run options
  int ready_percent = 100;
  int col_percent = 100;
  int ignore_hold = 0;
  int stray_start = 0;
  int seed = 1;
  int event_count;
  int word_count;
  int command_count;
  int cu_count;
  int mismatch_expected;
  int slices_expected;

  // CUs in flight, for reports of slow CUs
  cu_record_t flight [$];

  // results
  int errors = 0;
  int received = 0;
  int checked_from = 0;
  int cus_done = 0;
  int latency_max = 0;
  int latency_histogram [256];
  int mismatches_seen = 0;
  int slices_done = 0;
  int cycle = 0;
  int last_command_cycle = 0;
  bit checking = 1'b1;

  initial begin
    string name;
    if (!$value$plusargs("events=%s", name)) $fatal(1, "no +events file");
    $readmemh(name, events);
    if (!$value$plusargs("words=%s", name)) $fatal(1, "no +words file");
    $readmemh(name, words);
    if (!$value$plusargs("expected=%s", name)) $fatal(1, "no +expected file");
    $readmemh(name, expected);
    if (!$value$plusargs("limits=%s", name)) $fatal(1, "no +limits file");
    $readmemh(name, limits);
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("colrate=%d", col_percent));
    void'($value$plusargs("ignore_hold=%d", ignore_hold));
    void'($value$plusargs("stray_start=%d", stray_start));
    void'($value$plusargs("seed=%d", seed));
    event_count = int'(limits[0]);
    word_count = int'(limits[1]);
    command_count = int'(limits[2]);
    cu_count = int'(limits[3][15:0]);
    mismatch_expected = int'(limits[3][31:16]);
    slices_expected = int'(limits[4]);
    void'($urandom(seed));
    for (int i = 0; i < 256; i++) latency_histogram[i] = 0;
    $display("tb_motion: %0d events, %0d collocated words, %0d commands, %0d CUs, MV_SCALERS %0d",
             event_count, word_count, command_count, cu_count, MV_SCALERS);
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Collocated source
  int word_index = 0;
  logic col_offer;

  always @(posedge clk) begin
    if (!rst_n) begin
      col_offer <= 1'b0;
    end else begin
      if (col_valid && col_ready) begin
        word_index <= word_index + 1;
      end
      col_offer <= ($urandom % 100) < col_percent;
    end
  end

  assign col_valid = rst_n && col_offer && word_index < word_count;
  assign col_data = words[word_index][63:0];
  assign col_tag = words[word_index][73:64];
  assign col_last = words[word_index][76];

  // Command sink
  always @(posedge clk) begin
    cmd_ready <= rst_n && ($urandom % 100) < ready_percent;
  end

  always @(posedge clk) begin
    if (rst_n && cmd_valid && cmd_ready) begin
      if (checking) begin
        if (received >= command_count) begin
          $error("tb_motion: command %0d %016h beyond the %0d expected", received, cmd_data, command_count);
          errors <= errors + 1;
        end else if (cmd_data !== expected[received]) begin
          $error("tb_motion: command %0d is %016h, expected %016h", received, cmd_data, expected[received]);
          errors <= errors + 1;
        end
      end
      received <= received + 1;
      last_command_cycle <= cycle;
    end
    if (rst_n && perf_cu_done) begin
      cu_record_t slow;
      slow = flight.pop_front();
      if (perf_cmd_latency > 8'd11) begin
        $display("tb_motion: latency %0d at cycle %0d: CU type %0d size %0d skip %0d dir %0d/%0d at %0d,%0d",
                 perf_cmd_latency, cycle, slow.cu_type, slow.size, slow.skip_index, slow.dir[0], slow.dir[1],
                 slow.x8, slow.y8);
      end
      cus_done <= cus_done + 1;
      latency_histogram[perf_cmd_latency] <= latency_histogram[perf_cmd_latency] + 1;
      if (int'(perf_cmd_latency) > latency_max) latency_max <= int'(perf_cmd_latency);
    end
    if (rst_n && status_col_mismatch) begin
      mismatches_seen <= mismatches_seen + 1;
    end
    if (rst_n && slice_done) begin
      slices_done <= slices_done + 1;
    end
  end

  // Parser: a CU's last bin comes after its gap, never while mp_hold is high
  int event_index = 0;
  int gap_left = 0;
  bit parser_wait_idle = 1'b0;
  bit stopped = 1'b0;
  bit stray_done = 1'b0;

  always @(posedge clk) begin
    logic [287:0] current;
    slice_start <= 1'b0;
    slice_abort <= 1'b0;
    if (!rst_n) begin
      rec_valid <= 1'b0;
      gap_left <= -1;
    end else begin
      if (rec_valid && rec_ready) begin
        rec_valid <= 1'b0;
        // pulse slice_start under the record just taken, once, in the negative run
        if (stray_start != 0 && event_index >= stray_start && !stray_done) begin
          slice_start <= 1'b1;
          stray_done <= 1'b1;
        end
      end
      current = events[event_index];
      if (!stopped && event_index < event_count && (!rec_valid || rec_ready)) begin
        case (current[287:284])
          EVENT_SLICE: begin
            if (!rec_valid && mp_idle && !slice_start) begin
              if (current[255]) begin
                checking <= 1'b0;
                cfg_params <= pic_params_t'(current[74:0]);
                slice_start <= 1'b1;
                event_index <= event_index + 1;
              end else if (!checking) begin
                if (!cmd_valid && queue_level == 9'd0) begin
                  checking <= 1'b1;
                  received <= int'(current[275:256]);
                  cfg_params <= pic_params_t'(current[74:0]);
                  slice_start <= 1'b1;
                  event_index <= event_index + 1;
                end
              end else begin
                cfg_params <= pic_params_t'(current[74:0]);
                slice_start <= 1'b1;
                event_index <= event_index + 1;
              end
            end
          end
          EVENT_ABORT: begin
            if (!rec_valid) begin
              slice_abort <= 1'b1;
              checking <= 1'b0;
              event_index <= event_index + 1;
            end
          end
          EVENT_STOP: begin
            stopped <= 1'b1;
          end
          default: begin
            if (gap_left < 0) begin
              gap_left <= int'(current[283:276]);
            end else if (gap_left > 0) begin
              gap_left <= gap_left - 1;
            end else if (current[275:274] != REC_CU || !mp_hold || ignore_hold != 0) begin
              rec_valid <= 1'b1;
              rec_data <= cu_record_t'(current[275:0]);
              if (current[275:274] == REC_CU && checking) flight.push_back(cu_record_t'(current[275:0]));
              rec_stamp <= lat_clock;
              gap_left <= -1;
              event_index <= event_index + 1;
            end
          end
        endcase
      end
    end
  end

  // Run, then report
  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    wait (stopped);
    repeat (2000) begin
      @(posedge clk);
      if (received >= command_count && !cmd_valid && mp_idle) break;
    end
    repeat (20) @(posedge clk);
    $display("tb_motion: %0d commands received, %0d expected, %0d errors", received, command_count, errors);
    $display("tb_motion: %0d CUs done, %0d expected; collocated mismatches %0d seen, %0d expected",
             cus_done, cu_count, mismatches_seen, mismatch_expected);
    for (int i = 0; i < 256; i++) begin
      if (latency_histogram[i] != 0) $display("tb_motion: latency %0d cycles: %0d CUs", i, latency_histogram[i]);
    end
    $display("FIGURE cmd_latency_max %0d", latency_max);
    $display("FIGURE cycles %0d", last_command_cycle);
    if (received != command_count) begin
      $error("tb_motion: received %0d commands, expected %0d", received, command_count);
      errors = errors + 1;
    end
    if (cu_count != 16'hffff && cus_done != cu_count) begin
      $error("tb_motion: %0d CUs reported done, expected %0d", cus_done, cu_count);
      errors = errors + 1;
    end
    if (mismatches_seen != mismatch_expected) begin
      $error("tb_motion: %0d collocated mismatches, expected %0d", mismatches_seen, mismatch_expected);
      errors = errors + 1;
    end
    if (slices_done != slices_expected) begin
      $error("tb_motion: %0d slices done, expected %0d", slices_done, slices_expected);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("tb_motion: PASS");
    end else begin
      $display("tb_motion: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Trace a window of cycles
  int trace_from = -1;
  int trace_to = -1;

  initial begin
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
  end

  always @(posedge clk) begin
    if (cycle >= trace_from && cycle <= trace_to) begin
      $display("trace %0d: rec %0d/%0d hold %0d state %0d emit %0d groups %b units %b done %h mp_cmd %0d/%0d last %0d cmd %0d/%0d lat %0d level %0d load %0d/%0d",
               cycle, rec_valid, rec_ready, mp_hold, u_predictor.state, u_predictor.emit_index,
               u_predictor.group_issued, u_predictor.unit_in_valid, u_predictor.vector_done, mp_cmd_valid,
               mp_cmd_ready, mp_cmd_cu_last, cmd_valid, cmd_ready, lat_clock, queue_level,
               u_predictor.load_done, u_predictor.load_done_ctu);
    end
  end

  // Give up on a hang
  initial begin
    int limit;
    limit = 2000000;
    void'($value$plusargs("timeout=%d", limit));
    repeat (limit) @(posedge clk);
    $display("tb_motion: FAIL (timeout after %0d cycles, %0d of %0d commands, event %0d)",
             limit, received, command_count, event_index);
    $display("tb_motion: predictor state %0d in_valid %0d groups %b/%b derived %b done %h emit %0d load %0d/%0d",
             u_predictor.state, u_predictor.in_valid, u_predictor.group_pending, u_predictor.group_issued,
             u_predictor.derived_issued, u_predictor.vector_done, u_predictor.emit_index,
             u_predictor.load_done, u_predictor.load_done_ctu);
    $fatal(1, "timeout");
  end

endmodule
