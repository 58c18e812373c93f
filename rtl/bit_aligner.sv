// Bit aligner

module bit_aligner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sb_word_valid,
  output logic        sb_word_ready,
  input  logic [31:0] sb_word_data,
  input  logic [2:0]  sb_word_bytes,
  input  logic        sb_word_last,
  input  logic        sb_ahead,
  input  logic [9:0]  sb_bits_left,
  output logic [31:0] ba_window,
  output logic [5:0]  ba_count,
  output logic        ba_end,
  output logic        ba_flushing,
  output logic        ba_ahead,
  output logic [9:0]  ba_bits_left,
  input  logic [5:0]  ad_consume,
  input  logic        ad_flush,
  input  logic        ad_active
);

  logic [63:0] buffer;
  logic [6:0]  fill;
  logic        have_last;
  logic [2:0]  flush_count;
  logic        flushing;

  logic        accept;
  logic [31:0] word_mask;
  logic [95:0] extended;
  logic [6:0]  added_bits;
  logic        window_enable;
  logic        window_clk;
  logic [6:0]  early_bits;
  logic [63:0] early_mask;
  logic        buffer_one;
  logic        accepted;
  logic        accepted_last;
  logic [9:0]  outside_bits;

  assign flushing = flush_count != 3'd0;
  assign sb_word_ready = flushing || (!have_last && fill <= 7'd32);
  assign accept = sb_word_valid && sb_word_ready;

  assign ba_window = buffer[63:32];
  assign ba_count = (fill >= 7'd32) ? 6'd32 : fill[5:0];
  assign ba_end = have_last && fill <= 7'd32;
  assign ba_flushing = flushing;
  assign ba_ahead = !flushing && (sb_ahead && !have_last || buffer_one);

  // Find a one with 8 bits of the slice after it in the buffer
  assign early_bits = (fill > 7'd8) ? fill - 7'd8 : 7'd0;
  assign early_mask = ~(64'hFFFF_FFFF_FFFF_FFFF >> early_bits);
  assign buffer_one = have_last ? (buffer & early_mask) != 64'd0 : buffer != 64'd0;

  // Count the bits of the slice in the block. The count of the stream buffer is a
  // cycle old, so the word accepted since then comes off it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      accepted_last <= 1'b0;
    end else begin
      accepted <= accept;
      accepted_last <= accept && sb_word_last;
    end
  end

  assign outside_bits = (accepted && sb_bits_left >= 10'd32) ? sb_bits_left - 10'd32 : sb_bits_left;
  assign ba_bits_left = flushing ? 10'd0
                      : (have_last || accepted_last) ? {3'd0, fill}
                      : (outside_bits > 10'd960) ? 10'd1023 : {3'd0, fill} + outside_bits;

  // append the new word behind the valid bits
  always_comb begin
    case (sb_word_bytes)
      3'd0: word_mask = 32'h0000_0000;
      3'd1: word_mask = 32'hFF00_0000;
      3'd2: word_mask = 32'hFFFF_0000;
      3'd3: word_mask = 32'hFFFF_FF00;
      default: word_mask = 32'hFFFF_FFFF;
    endcase
  end

  assign added_bits = (accept && !flushing) ? {1'b0, sb_word_bytes, 3'b000} : 7'd0;
  assign extended = {buffer, 32'h0} | ((accept && !flushing) ? ({sb_word_data & word_mask, 64'h0} >> fill) : 96'h0);

  // Gate the window with ad_active, since ad_consume comes too late for a gate. The
  // decoder consumes no bits while ad_active is low.
  assign window_enable = !rst_n || ad_flush || flushing || accept || ad_active;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // consumed bits leave at the top; the consume arrives late in the cycle
  always_ff @(posedge window_clk) begin
    if (!rst_n) begin
      buffer <= '0;
      fill <= '0;
      have_last <= 1'b0;
    end else if (ad_flush || flushing) begin
      buffer <= '0;
      fill <= '0;
      have_last <= 1'b0;
    end else begin
      buffer <= 64'((extended << ad_consume) >> 32);
      fill <= fill + added_bits - {1'b0, ad_consume};
      if (accept && sb_word_last) begin
        have_last <= 1'b1;
      end
    end
  end

  // one slice end to drop for every flush whose slice is not fully in the buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_count <= 3'd0;
    end else begin
      flush_count <= flush_count
        + ((ad_flush && !have_last && !(!flushing && accept && sb_word_last)) ? 3'd1 : 3'd0)
        - ((flushing && accept && sb_word_last) ? 3'd1 : 3'd0);
    end
  end

endmodule
