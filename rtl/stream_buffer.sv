// Bitstream buffer

module stream_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bs_valid,
  output logic        bs_ready,
  input  logic [63:0] bs_data,
  input  logic [7:0]  bs_keep,
  input  logic        bs_last,
  output logic        sb_word_valid,
  input  logic        sb_word_ready,
  output logic [31:0] sb_word_data,
  output logic [2:0]  sb_word_bytes,
  output logic        sb_word_last,
  output logic        sb_ahead,
  output logic [9:0]  sb_bits_left
);

  localparam int ENDS = 4;
  localparam logic [9:0] WORDS = 10'd512;

  // byte queue in stream order, byte 0 first
  logic [11:0][7:0] queue;
  logic [3:0]  queue_count;
  logic        queue_last;

  // buffer pointers
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [9:0]  stored_words;

  // slice ends: address and byte count of each slice's last word, and the address
  // of its last word with a one that has 8 bits of the slice after it
  logic [ENDS-1:0][8:0] end_address;
  logic [ENDS-1:0][2:0] end_bytes;
  logic [ENDS-1:0][8:0] end_one;
  logic [ENDS-1:0]      end_one_valid;
  logic [8:0]  tail_one;
  logic        tail_one_valid;
  logic        one_ahead;
  logic [9:0]  words_left;
  logic [2:0]  left_bytes;
  logic [9:0]  bits_left;
  logic        flight_end;
  logic        flight_one;
  logic        write_one;
  logic [1:0]  end_head;
  logic [1:0]  end_tail;
  logic [2:0]  end_count;

  // output stage
  logic        read_pending;
  logic        pending_last;
  logic [1:0]  ends_in_flight;
  logic [8:0]  end_distance;
  logic [2:0]  pending_bytes;
  logic [1:0][31:0] out_data;
  logic [1:0][2:0]  out_bytes;
  logic [1:0]  out_last;
  logic [1:0]  out_count;
  logic        out_head;
  logic        out_tail;

  logic        accept;
  logic [3:0]  beat_bytes;
  logic        write_word;
  logic        write_end;
  logic [2:0]  write_bytes;
  logic [31:0] write_data;
  logic [3:0]  kept_count;
  logic [11:0][7:0] kept_queue;
  logic [11:0][7:0] next_queue;
  logic [3:0]  next_count;
  logic        next_last;
  logic        issue_read;
  logic        read_is_end;
  logic        pop_word;
  logic [31:0] read_data;
  logic [9:0]  next_stored;
  logic [2:0]  next_end_count;
  logic [2:0]  words_in_flight;
  logic        queue_enable;
  logic        queue_clk;
  logic        end_enable;
  logic        end_clk;

  assign accept = bs_valid && bs_ready;

  // Select the bits of a word that have 8 bits of the slice after them. Every bit
  // before the slice's last word has.
  function automatic logic [31:0] one_mask(input logic last, input logic [2:0] bytes);
    if (!last) begin
      return 32'hFFFF_FFFF;
    end
    case (bytes)
      3'd2: return 32'hFF00_0000;
      3'd3: return 32'hFFFF_0000;
      3'd4: return 32'hFFFF_FF00;
      default: return 32'h0000_0000;
    endcase
  endfunction

  // keep is a contiguous run from byte 0
  always_comb begin
    beat_bytes = 4'd0;
    for (int i = 0; i < 8; i++) begin
      if (bs_keep[i]) begin
        beat_bytes = 4'(i + 1);
      end
    end
  end

  // write a word once a later byte exists or the slice has ended
  assign write_word = (queue_count > 4'd4 || queue_last) && stored_words != WORDS && end_count != 3'(ENDS);
  assign write_end = queue_last && queue_count <= 4'd4;
  assign write_bytes = write_end ? queue_count[2:0] : 3'd4;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_data[8*(3-i) +: 8] = (4'(i) < queue_count) ? queue[i] : 8'h00;
    end
  end

  always_comb begin
    if (write_word && write_end) begin
      kept_count = 4'd0;
    end else if (write_word) begin
      kept_count = queue_count - 4'd4;
    end else begin
      kept_count = queue_count;
    end
    for (int i = 0; i < 12; i++) begin
      if (write_word && i < 8) begin
        kept_queue[i] = queue[i + 4];
      end else if (write_word) begin
        kept_queue[i] = 8'h00;
      end else begin
        kept_queue[i] = queue[i];
      end
    end
  end

  // append an accepted beat behind the kept bytes
  always_comb begin
    next_queue = kept_queue;
    for (int i = 0; i < 12; i++) begin
      for (int b = 0; b < 8; b++) begin
        if (accept && 4'(b) < beat_bytes && kept_count + 4'(b) == 4'(i)) begin
          next_queue[i] = bs_data[8*b +: 8];
        end
      end
    end
    next_count = kept_count + (accept ? beat_bytes : 4'd0);
    next_last = (queue_last && !(write_word && write_end)) || (accept && bs_last);
  end

  // read the next stored word while the output stage has room
  assign pop_word = sb_word_valid && sb_word_ready;
  assign words_in_flight = {1'b0, out_count} + {2'b00, read_pending} - {2'b00, pop_word};
  assign issue_read = stored_words != 10'd0 && words_in_flight < 3'd2;
  assign read_is_end = end_count != 3'd0 && end_address[end_head] == read_pointer;
  assign end_distance = end_address[end_head] - read_pointer;

  sram_2p_512x32 u_buffer (
    .clk(clk),
    .scan_en(scan_en),
    .wr_en(write_word),
    .wr_addr(write_pointer),
    .wr_data(write_data),
    .rd_en(issue_read),
    .rd_addr(read_pointer),
    .rd_data(read_data)
  );

  assign next_stored = stored_words + (write_word ? 10'd1 : 10'd0) - (issue_read ? 10'd1 : 10'd0);
  assign next_end_count = end_count + ((write_word && write_end) ? 3'd1 : 3'd0) - ((issue_read && read_is_end) ? 3'd1 : 3'd0);

  // gate the byte queue and write side
  assign queue_enable = !rst_n || accept || write_word;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  // input side
  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      queue <= '0;
      queue_count <= 4'd0;
      queue_last <= 1'b0;
      write_pointer <= 9'd0;
      end_tail <= 2'd0;
    end else begin
      queue <= next_queue;
      queue_count <= next_count;
      queue_last <= next_last;
      if (write_word) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (write_word && write_end) begin
        end_tail <= end_tail + 2'd1;
      end
    end
  end

  // Track the last word of the slice being written with a one ahead of its last 8 bits
  assign write_one = (write_data & one_mask(write_end, write_bytes)) != 32'd0;

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      tail_one <= 9'd0;
      tail_one_valid <= 1'b0;
    end else if (write_word && write_end) begin
      tail_one_valid <= 1'b0;
    end else if (write_word && write_one) begin
      tail_one <= write_pointer;
      tail_one_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bs_ready <= 1'b0;
    end else begin
      bs_ready <= !next_last && next_count <= 4'd4 && next_stored <= WORDS - 10'd3 && next_end_count != 3'(ENDS);
    end
  end

  // Record each slice end. The gate opens only for that write, so the load itself
  // has no condition.
  assign end_enable = rst_n && write_word && write_end;

  clock_gate u_end_gate (
    .clk         (clk),
    .enable      (end_enable),
    .test_enable (scan_en),
    .gated_clk   (end_clk)
  );

  always_ff @(posedge end_clk) begin
    end_address[end_tail] <= write_pointer;
    end_bytes[end_tail] <= write_bytes;
    end_one[end_tail] <= write_one ? write_pointer : tail_one;
    end_one_valid[end_tail] <= write_one || tail_one_valid;
  end

  // shared counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_words <= 10'd0;
      end_count <= 3'd0;
    end else begin
      stored_words <= next_stored;
      end_count <= next_end_count;
    end
  end

  // Flag a slice whose next 256 bits, or a one with 8 bits of the slice after it,
  // are certain one cycle later: 9 words or more stored behind the read pointer, or
  // a word with such a one stored or on its way out. The decoder then decides bins
  // during a long normalization without a truncation that it would miss. While the
  // slice's end is on its way out, the stored words are the next slice's.
  assign one_ahead = end_one_valid[end_head] && 9'(end_one[end_head] - read_pointer) <= end_distance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ends_in_flight <= 2'd0;
      sb_ahead <= 1'b0;
    end else begin
      ends_in_flight <= ends_in_flight + ((issue_read && read_is_end) ? 2'd1 : 2'd0)
                        - ((pop_word && sb_word_last) ? 2'd1 : 2'd0);
      sb_ahead <= flight_one
                  || ends_in_flight == 2'd0
                     && ((end_count != 3'd0) ? end_distance >= 9'd9 || one_ahead : stored_words >= 10'd9);
    end
  end

  // Count the words of the slice at the output that are stored or on their way out,
  // up to 15. The aligner takes off the word that it accepts in the next cycle.
  always_comb begin
    words_left = 10'd0;
    left_bytes = 3'd4;
    flight_end = 1'b0;
    flight_one = 1'b0;
    if (out_count != 2'd0) begin
      words_left = 10'd1;
      flight_end = out_last[out_head];
      left_bytes = out_bytes[out_head];
      flight_one = (out_data[out_head] & one_mask(out_last[out_head], out_bytes[out_head])) != 32'd0;
    end
    if (out_count == 2'd2 && !flight_end) begin
      words_left = words_left + 10'd1;
      flight_end = out_last[!out_head];
      left_bytes = out_bytes[!out_head];
      flight_one = flight_one
                   || (out_data[!out_head] & one_mask(out_last[!out_head], out_bytes[!out_head])) != 32'd0;
    end
    if (read_pending && !flight_end) begin
      words_left = words_left + 10'd1;
      flight_end = pending_last;
      left_bytes = pending_bytes;
      flight_one = flight_one || (read_data & one_mask(pending_last, pending_bytes)) != 32'd0;
    end
    if (!flight_end && end_count != 3'd0) begin
      words_left = words_left + {1'b0, end_distance} + 10'd1;
      left_bytes = end_bytes[end_head];
    end else if (!flight_end) begin
      words_left = words_left + stored_words;
      left_bytes = 3'd4;
    end
    bits_left = {words_left[4:0], 5'd0} - {4'd0, 3'd4 - left_bytes, 3'd0};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_bits_left <= 10'd0;
    end else begin
      sb_bits_left <= (words_left > 10'd31) ? 10'd1023 : bits_left;
    end
  end

  // output side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 9'd0;
      end_head <= 2'd0;
      read_pending <= 1'b0;
      pending_last <= 1'b0;
      pending_bytes <= 3'd0;
      out_count <= 2'd0;
      out_head <= 1'b0;
      out_tail <= 1'b0;
    end else begin
      read_pending <= issue_read;
      if (issue_read) begin
        read_pointer <= read_pointer + 9'd1;
        pending_last <= read_is_end;
        pending_bytes <= read_is_end ? end_bytes[end_head] : 3'd4;
        if (read_is_end) begin
          end_head <= end_head + 2'd1;
        end
      end
      if (read_pending) begin
        out_tail <= !out_tail;
      end
      if (pop_word) begin
        out_head <= !out_head;
      end
      out_count <= out_count + (read_pending ? 2'd1 : 2'd0) - (pop_word ? 2'd1 : 2'd0);
    end
  end

  // load each output entry when its gate opens
  for (genvar k = 0; k < 2; k++) begin : g_output
    logic        enable;
    logic        gated_clk;
    logic [31:0] data;
    logic [2:0]  bytes;
    logic        last;

    assign enable = rst_n && read_pending && out_tail == 1'(k);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= read_data;
      bytes <= pending_bytes;
      last <= pending_last;
    end

    assign out_data[k] = data;
    assign out_bytes[k] = bytes;
    assign out_last[k] = last;
  end

  assign sb_word_valid = out_count != 2'd0;
  assign sb_word_data = out_data[out_head];
  assign sb_word_bytes = out_bytes[out_head];
  assign sb_word_last = out_last[out_head];

endmodule
