// Engine unit testbench

module tb_engine;

  localparam int MAX_SLICES = 4096;
  localparam int MAX_SLOTS = 1 << 18;
  localparam int MAX_BEATS = 1 << 17;
  localparam int MODE_NORMAL = 0;
  localparam int MODE_TRUNCATED = 1;
  localparam int MODE_ABORT = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic        bs_valid = 1'b0;
  logic        bs_ready;
  logic [63:0] bs_data = '0;
  logic [7:0]  bs_keep = '0;
  logic        bs_last = 1'b0;

  logic        sb_word_valid;
  logic        sb_word_ready;
  logic [31:0] sb_word_data;
  logic [2:0]  sb_word_bytes;
  logic        sb_word_last;
  logic [31:0] ba_window;
  logic [5:0]  ba_count;
  logic        ba_end;
  logic        ba_flushing;
  logic [5:0]  ad_consume;
  logic        ad_flush;

  logic [11:0] pf_kind = '0;
  logic [35:0] pf_ctx = '0;
  logic        slice_start = 1'b0;
  logic        slice_flush = 1'b0;
  logic [2:0]  cur_kind;
  logic        cur_mps;
  logic [7:0]  cur_rlps;
  logic        bin_advance;
  logic [1:0]  bin_value;
  logic        eng_truncated;
  logic        eng_flushing;

  logic [63:0] slice_table [MAX_SLICES];
  logic [51:0] slot_table [MAX_SLOTS];
  logic [79:0] beat_table [MAX_BEATS];
  logic [31:0] counts [3];

  int errors = 0;
  int trace_slice = -1;
  int current_slice = -1;
  int checked = 0;
  int cycle = 0;

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic ad_active;
  logic sb_ahead;
  logic ba_ahead;
  bit   no_ahead = 1'b0;
  logic [9:0] sb_bits_left;
  logic [9:0] ba_bits_left;

  stream_buffer u_stream_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .bs_valid(bs_valid),
    .bs_ready(bs_ready),
    .bs_data(bs_data),
    .bs_keep(bs_keep),
    .bs_last(bs_last),
    .sb_word_valid(sb_word_valid),
    .sb_word_ready(sb_word_ready),
    .sb_word_data(sb_word_data),
    .sb_word_bytes(sb_word_bytes),
    .sb_word_last(sb_word_last),
    .sb_ahead(sb_ahead),
    .sb_bits_left(sb_bits_left)
  );

  bit_aligner u_bit_aligner (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .ad_active(ad_active),
    .sb_word_valid(sb_word_valid),
    .sb_word_ready(sb_word_ready),
    .sb_word_data(sb_word_data),
    .sb_word_bytes(sb_word_bytes),
    .sb_word_last(sb_word_last),
    .sb_ahead(sb_ahead),
    .sb_bits_left(sb_bits_left),
    .ba_window(ba_window),
    .ba_count(ba_count),
    .ba_end(ba_end),
    .ba_flushing(ba_flushing),
    .ba_ahead(ba_ahead),
    .ba_bits_left(ba_bits_left),
    .ad_consume(ad_consume),
    .ad_flush(ad_flush)
  );

  arith_decoder u_arith_decoder (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .ad_active(ad_active),
    .cur_kind(cur_kind),
    .cur_mps(cur_mps),
    .cur_rlps(cur_rlps),
    .slice_start(slice_start),
    .slice_flush(slice_flush),
    .ba_window(ba_window),
    .ba_count(ba_count),
    .ba_end(ba_end),
    .ba_flushing(ba_flushing),
    .ba_ahead(ba_ahead && !no_ahead),
    .ba_bits_left(no_ahead ? 10'd0 : ba_bits_left),
    .ad_consume(ad_consume),
    .ad_flush(ad_flush),
    .bin_advance(bin_advance),
    .bin_value(bin_value),
    .eng_truncated(eng_truncated),
    .eng_flushing(eng_flushing)
  );

  context_unit u_context_unit (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .pf_kind(pf_kind),
    .pf_ctx(pf_ctx),
    .slice_start(slice_start),
    .bin_advance(bin_advance),
    .slot_value(bin_value[0]),
    .cur_kind(cur_kind),
    .cur_mps(cur_mps),
    .cur_rlps(cur_rlps)
  );

  // bitstream source with random gaps
  int beat_index = 0;
  int beat_total = 0;
  int gap_percent = 30;

  initial begin
    logic take;
    @(posedge rst_n);
    forever begin
      @(negedge clk);
      take = bs_valid && bs_ready;
      @(posedge clk);
      #1;
      if (take) begin
        beat_index++;
      end
      if (beat_index < beat_total && $urandom_range(99) >= gap_percent) begin
        bs_valid = 1'b1;
        bs_last = beat_table[beat_index][76];
        bs_keep = beat_table[beat_index][75:68];
        bs_data = beat_table[beat_index][63:0];
      end else begin
        bs_valid = 1'b0;
      end
    end
  end

  // ready stays low through reset
  initial begin
    while (!rst_n) begin
      @(negedge clk);
      if (bs_ready) begin
        $display("ERROR: bs_ready high in reset at cycle %0d", cycle);
        errors++;
      end
    end
  end

  // sources of the selected candidate: live update, write register, flops, initial word, bank
  int source_count [5];
  int pair_one_cycle = 0;
  int normalize_cycles = 0;

  // Slot cycles with every beat of the slice in the block, the slice's first slot
  // left out since it waits for the initialization
  localparam int BEATS_SETTLE = 16;
  int slice_last_beat [MAX_SLICES];
  int all_in_cycle = -1;
  int slot_cycles_counted [4];
  int slot_cycles_limit = 0;

  always @(negedge clk) begin
    if (rst_n && bin_advance && u_context_unit.pend_kind[bin_value[0]] == 3'd1) begin
      if (u_context_unit.match_current[bin_value[0]]) begin
        source_count[0]++;
      end else if (u_context_unit.written_valid
                   && u_context_unit.pend_ctx[bin_value[0]] == u_context_unit.written_ctx) begin
        source_count[1]++;
      end else if (u_context_unit.pend_ctx[bin_value[0]] >= 9'd252) begin
        source_count[2]++;
      end else if (!u_context_unit.context_valid[8'(u_context_unit.pend_ctx[bin_value[0]])]) begin
        source_count[3]++;
      end else begin
        source_count[4]++;
      end
    end
    if (rst_n && bin_advance && cur_kind == 3'd3 && !u_arith_decoder.half_done) begin
      pair_one_cycle++;
    end
    if (rst_n && cur_kind != 3'd0 && u_arith_decoder.active && u_arith_decoder.need_normalize) begin
      normalize_cycles++;
    end
  end

  // state trace of one slice
  always @(negedge clk) begin
    if (current_slice == trace_slice) begin
      $display("trace %0d: kind %0d adv %0d val %0d s1 %0d t1 %0d gap %0d value %0d raw %0d bound %0d count %0d end %0d consume %0d ahead %0d bits %0d",
               cycle, cur_kind, bin_advance, bin_value, u_arith_decoder.s1, u_arith_decoder.t1,
               u_arith_decoder.gap, u_arith_decoder.value, u_arith_decoder.value_raw,
               u_arith_decoder.value_bound, ba_count, ba_end, ad_consume, ba_ahead, ba_bits_left);
    end
  end

  // requester
  task automatic drive_prefetch(input int base, input int count, input int slot);
    if (slot >= 0 && slot < count) begin
      for (int i = 0; i < 4; i++) begin
        pf_kind[3*i +: 3] = slot_table[base + slot][12*i + 9 +: 3];
        pf_ctx[9*i +: 9] = slot_table[base + slot][12*i +: 9];
      end
    end else begin
      pf_kind = '0;
      pf_ctx = '0;
    end
  endtask

  task automatic run_slice(input int index);
    int mode;
    int delay;
    int count;
    int stop;
    int base;
    int slot;
    int idle;
    int after_truncation;
    bit done;
    logic [1:0] expected;

    mode = int'(slice_table[index][63:60]);
    delay = int'(slice_table[index][55:48]);
    count = int'(slice_table[index][47:32]);
    stop = int'(slice_table[index][31:16]);
    base = int'(slice_table[index][15:0]);

    repeat (delay) @(posedge clk);
    #1;
    all_in_cycle = -1;
    slice_start = 1'b1;
    drive_prefetch(base, count, 0);
    @(posedge clk);
    #1;
    slice_start = 1'b0;
    slot = -2;
    idle = 0;
    after_truncation = -1;
    done = 1'b0;

    while (!done) begin
      drive_prefetch(base, count, slot + 2);
      @(negedge clk);
      if (all_in_cycle < 0 && beat_index > slice_last_beat[index]) begin
        all_in_cycle = cycle;
      end
      if (bin_advance && slot >= 1 && slot < count && cur_kind != 3'd0 && all_in_cycle >= 0
          && cycle - all_in_cycle >= BEATS_SETTLE) begin
        slot_cycles_counted[idle < 3 ? idle : 3]++;
        if (slot_cycles_limit > 0 && idle + 1 > slot_cycles_limit) begin
          $display("ERROR: slice %0d slot %0d kind %0d took %0d cycles with every beat in the block",
                   index, slot, cur_kind, idle + 1);
          errors++;
        end
      end
      if (eng_truncated && mode != MODE_TRUNCATED) begin
        $display("ERROR: slice %0d truncated unexpectedly at slot %0d", index, slot);
        errors++;
        done = 1'b1;
      end
      if (bin_advance) begin
        if (slot >= 0 && slot < count) begin
          expected = slot_table[base + slot][49:48];
          if (bin_value !== expected) begin
            $display("ERROR: slice %0d slot %0d kind %0d value %0d expected %0d", index, slot,
                     cur_kind, bin_value, expected);
            errors++;
          end
          checked++;
        end
        slot++;
        idle = 0;
      end else begin
        idle++;
      end
      if (mode == MODE_NORMAL && slot >= count) begin
        done = 1'b1;
      end
      if (mode == MODE_ABORT && slot >= stop) begin
        done = 1'b1;
      end
      if (mode == MODE_TRUNCATED && eng_truncated && after_truncation < 0) begin
        after_truncation = 0;
      end
      if (after_truncation >= 0) begin
        after_truncation++;
        if (after_truncation > 12) begin
          if ((slot < count ? slot : count) != stop) begin
            $display("ERROR: slice %0d truncated at slot %0d, expected %0d", index, slot, stop);
            errors++;
          end
          done = 1'b1;
        end
      end
      if (idle > 3000) begin
        $display("ERROR: slice %0d stuck at slot %0d", index, slot);
        errors++;
        done = 1'b1;
      end
      @(posedge clk);
      #1;
    end

    slice_flush = 1'b1;
    pf_kind = '0;
    @(posedge clk);
    #1;
    slice_flush = 1'b0;
    if (eng_truncated) begin
      $display("ERROR: truncation not cleared by the flush");
      errors++;
    end
  endtask

  initial begin
    string directory;
    if (!$value$plusargs("cases=%s", directory)) begin
      directory = ".";
    end
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("trace=%d", trace_slice));
    void'($value$plusargs("slot_limit=%d", slot_cycles_limit));
    no_ahead = $test$plusargs("no_ahead");
    $readmemh({directory, "/counts.hex"}, counts);
    $readmemh({directory, "/slices.hex"}, slice_table);
    $readmemh({directory, "/slots.hex"}, slot_table);
    $readmemh({directory, "/beats.hex"}, beat_table);
    beat_total = int'(counts[2]);

    // find each slice's last beat
    begin
      int slice_index = 0;
      for (int b = 0; b < beat_total && slice_index < MAX_SLICES; b++) begin
        if (beat_table[b][76]) begin
          slice_last_beat[slice_index] = b;
          slice_index++;
        end
      end
    end
    $display("tb_engine: %0d slices, %0d slots, %0d beats, gap %0d%%", counts[0], counts[1], counts[2],
             gap_percent);

    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #1;

    for (int i = 0; i < int'(counts[0]); i++) begin
      current_slice = i;
      run_slice(i);
      if (i % 10 == 9) begin
        $display("tb_engine: %0d slices done, %0d values checked, %0d errors, cycle %0d", i + 1, checked,
                 errors, cycle);
      end
    end

    for (int i = 0; i < 5000 && eng_flushing; i++) begin
      @(posedge clk);
    end
    #1;
    if (beat_index != beat_total) begin
      $display("ERROR: %0d of %0d beats taken", beat_index, beat_total);
      errors++;
    end
    $display("tb_engine: candidates from update %0d, write register %0d, flops %0d, initial %0d, bank %0d",
             source_count[0], source_count[1], source_count[2], source_count[3], source_count[4]);
    $display("tb_engine: %0d pairs in one cycle, %0d normalization cycles, %0d cycles", pair_one_cycle,
             normalize_cycles, cycle);
    $display("tb_engine: slots with every beat in: %0d in 1 cycle, %0d in 2, %0d in 3, %0d in 4 or more",
             slot_cycles_counted[0], slot_cycles_counted[1], slot_cycles_counted[2], slot_cycles_counted[3]);
    $display("tb_engine: %0d values checked, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("PASS tb_engine");
    end else begin
      $display("FAIL tb_engine");
    end
    $finish;
  end

endmodule
