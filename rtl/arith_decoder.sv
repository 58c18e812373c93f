// Arithmetic decoder

module arith_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  cur_kind,
  input  logic        cur_mps,
  input  logic [7:0]  cur_rlps,
  input  logic        slice_start,
  input  logic        slice_flush,
  input  logic [31:0] ba_window,
  input  logic [5:0]  ba_count,
  input  logic        ba_end,
  input  logic        ba_flushing,
  input  logic        ba_ahead,
  input  logic [9:0]  ba_bits_left,
  output logic [5:0]  ad_consume,
  output logic        ad_flush,
  output logic        ad_active,
  output logic        bin_advance,
  output logic [1:0]  bin_value,
  output logic        eng_truncated,
  output logic        eng_flushing
);

  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_CONTEXT = 3'd1;
  localparam logic [2:0] KIND_PAIR = 3'd3;
  localparam logic [2:0] KIND_TERMINATE = 3'd4;
  localparam logic [7:0] VALUE_S_BOUND = 8'd254;

  // decoder state: rS1, rT1, valueS - rS1, valueT
  logic [7:0] s1;
  logic [7:0] t1;
  logic [7:0] gap;
  logic [9:0] value;
  logic       value_raw;
  logic       value_bound;
  logic       half_done;
  logic       half_bin;
  logic       init_wait;
  logic       active;
  logic       truncated;
  logic       interval_enable;
  logic       interval_clk;

  logic [7:0] next_s1;
  logic [7:0] next_t1;
  logic [7:0] next_gap;
  logic [9:0] next_value;
  logic       next_value_raw;
  logic       next_value_bound;
  logic       next_half_done;
  logic       next_half_bin;
  logic       set_truncated;
  logic       finish_init;

  logic       is_none;
  logic       is_pair;
  logic       need_normalize;
  logic       decoding;
  logic [7:0] value_t;
  logic [5:0] count;

  // single decision
  logic [8:0] rlps;
  logic       mps;
  logic       borrow;
  logic [7:0] t2;
  logic [10:0] value_less_t1;
  logic [9:0] double_less_t1;
  logic [10:0] sum_low;
  logic [9:0] sum_high;
  logic       gap_zero;
  logic       gap_one;
  logic       gap_two;
  logic       s_greater;
  logic       lps;
  logic [3:0] restore_shift;
  logic [7:0] lps_t1;
  logic [9:0] offset_low;
  logic [9:0] offset_high;
  logic       first_high;
  logic       first_next_bit;
  logic [9:0] lps_value;
  logic [31:0] lps_bits;
  logic [5:0] lps_used;
  logic [5:0] lps_value_s;
  logic [7:0] lps_value_t;
  logic [5:0] own_bits;
  logic [5:0] eager_bits;
  logic       own_ready;
  logic       eager_ready;
  logic [9:0] restored_value;

  // second bin of a pair
  logic       second_lps_after_mps;
  logic [9:0] second_value_after_mps;
  logic [31:0] second_bits_after_mps;
  logic [5:0] second_used_after_mps;
  logic [5:0] second_value_s_after_mps;
  logic [7:0] second_value_t_after_mps;
  logic [5:0] first_bits;
  logic [5:0] first_value_s;
  logic       second_lps_after_lps;
  logic [9:0] bypass_lps_value;
  logic       bypass_high;
  logic       bypass_next_bit;
  logic [7:0] bypass_middle_value_t;
  logic [5:0] bypass_offset;
  logic [7:0] middle_value_t;
  logic [9:0] second_value_after_lps;
  logic [5:0] second_offset;
  logic [31:0] second_bits_after_lps;
  logic [3:0] offset_zeros;
  logic [5:0] window_zeros;
  logic       offset_found;
  logic [5:0] second_position;
  logic [5:0] second_value_s_after_lps;
  logic [7:0] second_value_t_after_lps;
  logic [5:0] second_bits;
  logic       pair_ready;

  // normalization cycle
  logic [41:0] pending_bits;
  logic [5:0] pending_zeros;
  logic [5:0] shifts_needed;
  logic [5:0] shift_limit;
  logic       near_bound;
  logic       within_limit;
  logic       limit_reached;
  logic [7:0] shifted_by_needed;
  logic [7:0] shifted_by_limit;
  logic [9:0] shifted_by_count;

  // bins decided during a zero run
  logic [7:0] base_s1;
  logic [3:0] value_zeros;
  logic [9:0] run_margin;
  logic       zero_run;
  logic       run_advance;
  logic [1:0] run_bins;
  logic [7:0] run_s1;
  logic [7:0] gap_less_s1;
  logic       pair_run;
  logic       run_bits;
  logic       pair_bound;

  // renormalization of a bound value within two bits
  logic       bound_early;
  logic       bound_reach;
  logic       bound_after;
  logic [7:0] bound_shift;
  logic [7:0] bound_value;

  // Count the zeros ahead of the first one, 42 when there is none. Shorter fields are
  // padded with ones.
  function automatic logic [5:0] leading_zeros(input logic [41:0] bits);
    leading_zeros = 6'd42;
    for (int i = 0; i < 42; i++) begin
      if (bits[i]) begin
        leading_zeros = 6'(41 - i);
      end
    end
  endfunction

  assign is_none = cur_kind == KIND_NONE;
  assign is_pair = cur_kind == KIND_PAIR;
  assign count = ba_count;
  assign value_t = value[7:0];
  assign need_normalize = value_raw || (value_bound && s1 == VALUE_S_BOUND);
  assign decoding = active && !truncated;

  // interval split
  always_comb begin
    if (cur_kind == KIND_CONTEXT) begin
      rlps = {1'b0, cur_rlps};
      mps = cur_mps;
    end else if (cur_kind == KIND_TERMINATE) begin
      rlps = 9'd1;
      mps = 1'b0;
    end else begin
      rlps = 9'd256;
      mps = 1'b0;
    end
  end

  // comparisons against rT2 folded into sums, so that only rlps arrives late
  assign value_less_t1 = {3'b000, value_t} - {3'b000, t1};
  assign double_less_t1 = {1'b0, value_t, ba_window[31]} - {2'b00, t1};
  assign sum_low = value_less_t1 + {2'b00, rlps};
  assign sum_high = double_less_t1 + {1'b0, rlps};
  assign borrow = {1'b0, t1} < rlps;
  assign t2 = t1 - rlps[7:0];
  assign gap_zero = gap == 8'd0;
  assign gap_one = gap == 8'd1;
  assign gap_two = gap == 8'd2;
  assign s_greater = borrow && gap_zero;
  assign lps = !value_bound && (borrow ? (gap_zero || (gap_one && !sum_low[10] && sum_low[9:8] != 2'b00))
                                      : (gap_zero && !sum_low[10]));

  log_to_linear u_log_to_linear (
    .t1(t1),
    .rlps(rlps),
    .borrow(borrow),
    .shift(restore_shift),
    .t1_next(lps_t1)
  );

  // value after the MPS interval is removed
  assign offset_low = borrow ? 10'(sum_low - 11'd256) : sum_low[9:0];
  assign offset_high = sum_high;
  assign lps_value = s_greater ? offset_high : offset_low;
  assign lps_bits = s_greater ? {ba_window[30:0], 1'b0} : ba_window;

  arith_normalizer u_lps_normalizer (
    .value(lps_value),
    .bits(lps_bits),
    .floor_position(restore_shift + 4'd1),
    .bits_used(lps_used),
    .value_s(lps_value_s),
    .value_t(lps_value_t)
  );

  assign own_bits = {5'd0, s_greater} + {2'd0, restore_shift};
  assign eager_bits = {5'd0, s_greater} + lps_used;
  assign own_ready = own_bits <= count;
  assign eager_ready = eager_bits <= count;
  assign restored_value = 10'(({lps_value, lps_bits} << restore_shift) >> 32);

  // pair, second bin after an MPS first bin
  assign second_lps_after_mps = gap_one || (gap_two && !value_less_t1[10]);
  assign second_value_after_mps = gap_one ? offset_high : offset_low;
  assign second_bits_after_mps = gap_one ? {ba_window[30:0], 1'b0} : ba_window;

  arith_normalizer u_second_normalizer (
    .value(second_value_after_mps),
    .bits(second_bits_after_mps),
    .floor_position(4'd1),
    .bits_used(second_used_after_mps),
    .value_s(second_value_s_after_mps),
    .value_t(second_value_t_after_mps)
  );

  // pair, second bin after an LPS first bin
  assign first_bits = eager_bits;
  assign first_value_s = lps_value_s;
  // the second bin needs the first's normalization only when valueS ends at 0 or 1
  assign first_high = lps_value[9:8] != 2'b00;
  assign first_next_bit = s_greater ? ba_window[30] : ba_window[31];
  assign middle_value_t = first_high ? lps_value[7:0] : {lps_value[6:0], first_next_bit};
  assign second_lps_after_lps = first_high || (lps_value[9:7] == 3'b001 && middle_value_t >= t1);
  assign second_offset = {5'd0, s_greater} + 6'd1;

  // Form the offset after two LPS bins again with the bypass range of 256, which
  // always borrows. The copy needs no LPS range, so the pair's normalizer starts from
  // the state flops.
  assign bypass_lps_value = gap_zero ? double_less_t1 + 10'd256 : value_less_t1[9:0];
  assign bypass_high = bypass_lps_value[9:8] != 2'b00;
  assign bypass_next_bit = gap_zero ? ba_window[30] : ba_window[31];
  assign bypass_middle_value_t = bypass_high ? bypass_lps_value[7:0]
                                             : {bypass_lps_value[6:0], bypass_next_bit};
  assign second_value_after_lps = bypass_high
    ? 10'd256 + {1'b0, bypass_middle_value_t, bypass_next_bit} - {2'b00, t1}
    : {2'b00, bypass_middle_value_t} - {2'b00, t1};
  assign second_bits_after_lps = gap_zero ? {ba_window[29:0], 2'b00} : {ba_window[30:0], 1'b0};
  assign bypass_offset = {5'd0, gap_zero} + 6'd1;

  // Search the offset and the window apart. The window comes from flops early in the
  // cycle, so only the offset's 10-bit search follows the decision.
  assign offset_zeros = 4'(leading_zeros({second_value_after_lps, 32'hFFFF_FFFF}));
  assign window_zeros = leading_zeros({second_bits_after_lps, 10'h3FF});

  assign offset_found = second_value_after_lps != 10'd0;
  assign second_position = offset_found ? {2'd0, (offset_zeros == 4'd0) ? 4'd1 : offset_zeros}
                                        : 6'd10 + window_zeros;
  assign second_value_s_after_lps = second_position - 6'd1;
  assign second_value_t_after_lps =
    8'(({second_value_after_lps[8:0], second_bits_after_lps} << second_position) >> 33);
  assign second_bits = {5'd0, gap_zero} + second_position;

  always_comb begin
    if (!lps) begin
      pair_ready = !second_lps_after_mps || ({5'd0, gap_one} <= count);
    end else begin
      pair_ready = first_bits <= count && (!second_lps_after_lps || second_offset <= count);
    end
  end

  // An LPS first bin whose zero run passes the whole window leaves a raw value of 0
  // and 24 or more zeros after the bin's own bits, so the second bin is MPS.
  assign pair_run = lps && own_ready && !eager_ready && count == 6'd32
                  && (ba_ahead || ba_bits_left >= 10'd264);

  // A bound value whose leading one is within two bits renormalizes in the decision
  // that brings rS1 to 254, so that the next decision needs no cycle of its own.
  // Otherwise the value has two more leading zeros, and the next decision goes
  // ahead during the renormalization.
  assign bound_early = value_bound && value[7:6] != 2'b00 && count >= 6'd2;
  assign bound_shift = value[7] ? 8'd1 : 8'd2;
  assign bound_value = value[7] ? {value[6:0], ba_window[31]} : {value[5:0], ba_window[31:30]};

  // A bypass pair from rS1 = 253 in the bound state renormalizes between its bins.
  // Its second bin is MPS when the value has two more leading zeros, when the
  // leading one is in its second bit, or when it is in its first and the next
  // valueT is below rT1.
  always_comb begin
    if (!value_bound || s1 != 8'd253) begin
      pair_bound = 1'b0;
    end else if (value[7:6] == 2'b00) begin
      pair_bound = run_bits;
    end else if (!value[7]) begin
      pair_bound = count >= 6'd2;
    end else begin
      pair_bound = count >= 6'd1 && {value[6:0], ba_window[31]} < t1;
    end
  end

  // normalization at the start of a decision
  assign pending_bits = {value, ba_window};

  assign pending_zeros = leading_zeros(pending_bits);

  assign shifts_needed = (pending_zeros == 6'd0) ? 6'd0 : pending_zeros - 6'd1;
  // the bound matters only in the last 41 shifts before valueS reaches 254
  assign shift_limit = 6'(VALUE_S_BOUND - gap);
  assign near_bound = gap > 8'd212;
  assign within_limit = !near_bound || shifts_needed <= shift_limit;
  assign limit_reached = near_bound && shift_limit <= count;
  assign shifted_by_needed = 8'((pending_bits << shifts_needed) >> 32);
  assign shifted_by_limit = 8'((pending_bits << shift_limit) >> 32);
  assign shifted_by_count = 10'((pending_bits << count) >> 32);

  // Decide bins as MPS while the value normalizes. In a raw value the gap holds the
  // shifts made so far, not valueS - rS1, and valueS ends at or above the gap plus
  // the leading zeros of the value less one. A margin of 3 leaves both decisions of a
  // pair MPS whatever bits follow. The slice must hold a one or 256 more bits, so
  // that the normalization cannot truncate after bins the standard would not have
  // decoded. The normalization reads up to 254 bits less the shifts made, and the gap
  // is 0 in the bound state. A renormalization there starts again from rS1 = 0.
  assign base_s1 = value_raw ? s1 : 8'd0;
  assign run_bits = ba_ahead || ba_bits_left >= {2'b00, VALUE_S_BOUND - gap}
                  || value != 10'd0 && {6'd0, value_zeros} <= ba_bits_left + 10'd1;

  assign value_zeros = 4'(leading_zeros({value, 32'hFFFF_FFFF}));

  assign run_margin = {2'b00, gap} + {6'd0, value_zeros} - {2'b00, base_s1};
  assign zero_run = need_normalize && run_bits && !run_margin[9] && run_margin[8:0] >= 9'd4;
  assign run_advance = zero_run && !is_none;

  always_comb begin
    if (!run_advance) begin
      run_bins = 2'd0;
    end else if (is_pair && !half_done) begin
      run_bins = 2'd2;
    end else begin
      run_bins = {1'b0, borrow};
    end
  end

  assign run_s1 = base_s1 + {6'd0, run_bins};
  assign gap_less_s1 = gap - run_s1;

  // next state
  always_comb begin
    next_s1 = s1;
    next_t1 = t1;
    next_gap = gap;
    next_value = value;
    next_value_raw = value_raw;
    next_value_bound = value_bound;
    next_half_done = half_done;
    next_half_bin = half_bin;
    set_truncated = 1'b0;
    finish_init = 1'b0;
    ad_consume = 6'd0;
    bin_advance = 1'b0;
    bound_reach = 1'b0;
    bound_after = 1'b0;

    if (init_wait) begin
      if (count >= 6'd9) begin
        finish_init = 1'b1;
        next_s1 = 8'd0;
        next_t1 = 8'd255;
        next_gap = 8'd0;
        next_value = {1'b0, ba_window[31:23]};
        next_value_raw = 1'b1;
        next_value_bound = 1'b0;
        ad_consume = 6'd9;
      end else if (ba_end) begin
        set_truncated = 1'b1;
      end
    end

    // Normalize in bubbles too, so that the next bin slot finds valueT ready. A bubble
    // never truncates, since the standard reads these bits in the next decision.
    if (decoding && need_normalize) begin
      bin_advance = is_none || run_advance;
      next_s1 = run_s1;
      if (run_advance) begin
        next_t1 = t2;
        next_half_done = 1'b0;
      end
      if (within_limit && shifts_needed <= count) begin
        next_gap = gap_less_s1 + {2'd0, shifts_needed};
        next_value = {2'b00, shifted_by_needed};
        next_value_raw = 1'b0;
        next_value_bound = 1'b0;
        ad_consume = shifts_needed;
      end else if (limit_reached) begin
        next_gap = 8'd0;
        next_value = {2'b00, shifted_by_limit};
        next_value_raw = 1'b0;
        next_value_bound = 1'b1;
        ad_consume = shift_limit;
      end else if (ba_end && !is_none) begin
        set_truncated = 1'b1;
      end else begin
        next_gap = gap + {2'd0, count};
        next_value = shifted_by_count;
        next_value_raw = 1'b1;
        next_value_bound = 1'b0;
        ad_consume = count;
      end
    end else if (is_none || !decoding) begin
      bin_advance = is_none;
    end else if (is_pair && !half_done && (!value_bound || s1 < 8'd253 || pair_bound) && (pair_ready || pair_run)) begin
      bin_advance = 1'b1;
      if (!lps && !second_lps_after_mps) begin
        next_s1 = s1 + 8'd2;
        if (!value_bound) begin
          next_gap = gap - 8'd2;
        end else if (s1 == 8'd253 && value[7:6] == 2'b00) begin
          next_s1 = 8'd1;
          next_gap = 8'd0;
          next_value_raw = 1'b1;
          next_value_bound = 1'b0;
        end else if (s1 == 8'd253) begin
          bound_reach = 1'b1;
          bound_after = 1'b1;
        end else if (bound_early && s1 == 8'd252) begin
          bound_reach = 1'b1;
        end
      end else if (!lps) begin
        next_s1 = 8'd0;
        if ({5'd0, gap_one} + second_used_after_mps <= count) begin
          next_gap = {2'd0, second_value_s_after_mps};
          next_value = {2'b00, second_value_t_after_mps};
          next_value_raw = 1'b0;
          ad_consume = {5'd0, gap_one} + second_used_after_mps;
        end else begin
          next_gap = 8'd0;
          next_value = second_value_after_mps;
          next_value_raw = 1'b1;
          ad_consume = {5'd0, gap_one};
        end
      end else if (pair_run) begin
        next_s1 = 8'd1;
        next_gap = 8'd0;
        next_value = restored_value;
        next_value_raw = 1'b1;
        ad_consume = own_bits;
      end else if (!second_lps_after_lps) begin
        next_s1 = 8'd1;
        next_gap = {2'd0, first_value_s} - 8'd1;
        next_value = {2'b00, lps_value_t};
        next_value_raw = 1'b0;
        ad_consume = first_bits;
      end else begin
        next_s1 = 8'd0;
        if (second_bits <= count) begin
          next_gap = {2'd0, second_value_s_after_lps};
          next_value = {2'b00, second_value_t_after_lps};
          next_value_raw = 1'b0;
          ad_consume = second_bits;
        end else begin
          next_gap = 8'd0;
          next_value = second_value_after_lps;
          next_value_raw = 1'b1;
          ad_consume = bypass_offset;
        end
      end
    end else if (lps && !own_ready) begin
      if (ba_end) begin
        set_truncated = 1'b1;
      end
    end else begin
      if (is_pair && !half_done) begin
        next_half_done = 1'b1;
        next_half_bin = mps ^ lps;
      end else begin
        bin_advance = 1'b1;
        next_half_done = 1'b0;
      end
      if (!lps) begin
        next_s1 = s1 + {7'd0, borrow};
        next_t1 = t2;
        if (!value_bound) begin
          next_gap = gap - {7'd0, borrow};
        end else if (bound_early && s1 == 8'd253 && borrow) begin
          bound_reach = 1'b1;
        end
      end else begin
        next_s1 = 8'd0;
        next_t1 = lps_t1;
        if (eager_ready) begin
          next_gap = {2'd0, lps_value_s};
          next_value = {2'b00, lps_value_t};
          next_value_raw = 1'b0;
          ad_consume = eager_bits;
        end else begin
          next_gap = 8'd0;
          next_value = restored_value;
          next_value_raw = 1'b1;
          ad_consume = own_bits;
        end
      end
    end

    // Renormalize a bound value within two bits in the decision that reaches rS1 = 254,
    // and count a bin of the pair that follows it
    if (bound_reach) begin
      next_s1 = {7'd0, bound_after};
      next_gap = bound_shift - {7'd0, bound_after};
      next_value = {2'b00, bound_value};
      next_value_bound = 1'b0;
      ad_consume = bound_shift[5:0];
    end
  end

  // the value does not wait for the completion conditions; it is read only with bin_advance
  always_comb begin
    if (is_none) begin
      bin_value = 2'b00;
    end else if (zero_run) begin
      bin_value = is_pair ? {half_done & half_bin, 1'b0} : {1'b0, mps};
    end else if (!is_pair) begin
      bin_value = {1'b0, mps ^ lps};
    end else if (half_done) begin
      bin_value = {half_bin, lps};
    end else begin
      bin_value = {lps, lps ? second_lps_after_lps : second_lps_after_mps};
    end
  end

  assign ad_flush = slice_flush;
  assign ad_active = init_wait || active;
  assign eng_truncated = truncated;
  assign eng_flushing = ba_flushing;

  // control state
  always_ff @(posedge clk) begin
    if (!rst_n || slice_flush) begin
      init_wait <= 1'b0;
      active <= 1'b0;
      truncated <= 1'b0;
      half_done <= 1'b0;
      half_bin <= 1'b0;
    end else if (slice_start) begin
      init_wait <= 1'b1;
      active <= 1'b0;
      truncated <= 1'b0;
      half_done <= 1'b0;
      half_bin <= 1'b0;
    end else begin
      if (finish_init) begin
        init_wait <= 1'b0;
        active <= 1'b1;
      end
      if (set_truncated) begin
        truncated <= 1'b1;
      end
      if (!set_truncated) begin
        half_done <= next_half_done;
        half_bin <= next_half_bin;
      end
    end
  end

  // gate the interval and value while idle
  assign interval_enable = !rst_n || init_wait || active;

  clock_gate u_interval_gate (
    .clk         (clk),
    .enable      (interval_enable),
    .test_enable (scan_en),
    .gated_clk   (interval_clk)
  );

  // interval and value
  always_ff @(posedge interval_clk) begin
    if (!rst_n) begin
      s1 <= 8'd0;
      t1 <= 8'd255;
      gap <= 8'd0;
      value <= 10'd0;
      value_raw <= 1'b0;
      value_bound <= 1'b0;
    end else if (!slice_flush && !slice_start && !set_truncated) begin
      s1 <= next_s1;
      t1 <= next_t1;
      gap <= next_gap;
      value <= next_value;
      value_raw <= next_value_raw;
      value_bound <= next_value_bound;
    end
  end

endmodule
