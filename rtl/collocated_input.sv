// Collocated motion input

module collocated_input (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             slice_start,
  input  logic             slice_inter,
  input  logic             slice_parity,
  output logic             slice_room,

  // port
  input  logic             col_valid,
  output logic             col_ready,
  // bits 63:41 of a word are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]      col_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic             col_last,
  input  logic [9:0]       col_tag,

  // CTU requests from the motion predictor
  input  logic             req_valid,
  input  logic [9:0]       req_tag,
  output logic             req_ready,
  output logic             req_mismatch,

  // words of the CTU in use: valid, distance, vertical, horizontal
  input  logic [3:0][3:0]  read_index,
  output logic [3:0][47:0] read_word
);

  localparam logic [1:0] SLOT_EMPTY = 2'd0;
  localparam logic [1:0] SLOT_LOADING = 2'd1;
  localparam logic [1:0] SLOT_DONE = 2'd2;
  localparam logic [1:0] SLOT_IN_USE = 2'd3;

  // input register, two entries on their own gated clocks
  logic [1:0]       fifo_valid;
  // verilator lint_off MULTIDRIVEN
  logic [1:0][51:0] fifo_entry;
  // verilator lint_on MULTIDRIVEN
  logic             fifo_push;
  logic             fifo_pop;
  logic [1:0]       entry_enable;
  logic [1:0]       entry_clk;

  logic        head_valid;
  logic [9:0]  head_tag;
  logic        head_last;
  logic [40:0] head_data;

  // two CTU slots
  logic [1:0][1:0]        slot_state;
  logic [1:0][9:0]        slot_tag;
  logic [1:0][4:0]        slot_count;
  logic [1:0]             slot_mismatch;
  // every word has its own gated clock
  // verilator lint_off MULTIDRIVEN
  logic [1:0][15:0][40:0] slot_word;
  // verilator lint_on MULTIDRIVEN
  logic [1:0][15:0]       word_enable;

  logic       loading_any;
  logic       loading_slot;
  logic       empty_any;
  logic       empty_slot;
  logic       in_use_any;
  logic       in_use_slot;
  logic [9:0] ahead_tag;
  logic       ahead_held;
  logic [1:0] request_match;
  logic       request_held;
  logic       demand;
  logic [9:0] target_tag;
  logic       head_matches_loading;
  logic       take_word;
  logic       start_slot;
  logic       close_slot;
  logic       discard_word;
  logic       grant;
  logic       grant_slot;

  // parity runs between the head of the stream and the latest slice
  logic       run_open;
  logic       run_parity;
  logic       head_parity;
  logic [1:0] run_gap;
  logic       new_run;
  logic       head_crosses;
  logic       head_current;
  logic       stale_word;

  // Accept words into the input register. The ready is a flop, low in reset.
  logic [1:0] fifo_next;

  assign fifo_push = col_valid & col_ready;

  always_comb begin
    case ({fifo_push, fifo_pop})
      2'b10: fifo_next = {fifo_valid[0], 1'b1};
      2'b01: fifo_next = {1'b0, fifo_valid[1]};
      default: fifo_next = fifo_valid;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_valid <= 2'b00;
      col_ready <= 1'b0;
    end else begin
      fifo_valid <= fifo_next;
      col_ready <= ~fifo_next[1];
    end
  end

  // Gate each entry. A push follows col_valid and a pop the tag compares, both too late
  // for a gate, so a gate opens while its entry may load and the loads keep their
  // conditions.
  assign entry_enable[0] = col_ready & ~fifo_valid[0]
                         | fifo_valid[0] & (loading_any | empty_any | req_valid | run_gap != 2'd0);
  assign entry_enable[1] = col_ready & |fifo_valid;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );
  end

  always_ff @(posedge entry_clk[0]) begin
    if (fifo_pop) begin
      fifo_entry[0] <= fifo_valid[1] ? fifo_entry[1] : {col_last, col_tag, col_data[40:0]};
    end else if (fifo_push && !fifo_valid[0]) begin
      fifo_entry[0] <= {col_last, col_tag, col_data[40:0]};
    end
  end

  always_ff @(posedge entry_clk[1]) begin
    if (fifo_push && (fifo_valid[0] && !fifo_pop || fifo_valid[1])) begin
      fifo_entry[1] <= {col_last, col_tag, col_data[40:0]};
    end
  end

  assign head_valid = fifo_valid[0];
  assign head_last = fifo_entry[0][51];
  assign head_tag = fifo_entry[0][50:41];
  assign head_data = fifo_entry[0][40:0];

  // Find the slots of each state
  always_comb begin
    loading_any = 1'b0;
    loading_slot = 1'b0;
    empty_any = 1'b0;
    empty_slot = 1'b0;
    in_use_any = 1'b0;
    in_use_slot = 1'b0;
    request_match = 2'b00;
    for (int s = 1; s >= 0; s--) begin
      if (slot_state[s] == SLOT_LOADING) begin
        loading_any = 1'b1;
        loading_slot = 1'(s);
      end
      if (slot_state[s] == SLOT_EMPTY) begin
        empty_any = 1'b1;
        empty_slot = 1'(s);
      end
      if (slot_state[s] == SLOT_IN_USE) begin
        in_use_any = 1'b1;
        in_use_slot = 1'(s);
      end
      request_match[s] = slot_state[s] != SLOT_EMPTY && slot_tag[s] == req_tag;
    end
  end

  // The CTU after the one in use is loaded ahead without a request
  assign ahead_tag = {slot_tag[in_use_slot][9], 9'(slot_tag[in_use_slot][8:0] + 9'd1)};
  assign ahead_held = (slot_state[0] != SLOT_EMPTY && slot_state[0] != SLOT_IN_USE && slot_tag[0] == ahead_tag)
                    | (slot_state[1] != SLOT_EMPTY && slot_state[1] != SLOT_IN_USE && slot_tag[1] == ahead_tag);
  assign request_held = |request_match;

  // A request for a CTU that no slot holds discards words of other tags
  assign demand = req_valid & ~request_held;
  assign target_tag = demand ? req_tag : ahead_tag;

  assign head_matches_loading = head_tag == slot_tag[loading_slot];
  assign take_word = head_current & loading_any & head_matches_loading;
  assign close_slot = head_current & loading_any & ~head_matches_loading;
  assign start_slot = head_current & ~loading_any & empty_any & head_tag == target_tag
                    & (demand | in_use_any & ~ahead_held);
  assign discard_word = head_current & ~loading_any & demand & head_tag != req_tag;
  assign fifo_pop = take_word | start_slot | discard_word | stale_word;

  // Count the parity runs that the stream still holds. Slices of one parity send their
  // words one after the other, and a truncated or aborted slice leaves the words of
  // the CTUs that it did not reach. A P, F or B slice with the other parity than the
  // last one opens a run, and a word with the other parity than the head's run moves
  // the head into the next run. Words of runs behind the latest slice's are discarded
  // as they arrive, since their tags can equal the tags of a later picture.
  assign new_run = slice_start & slice_inter & run_open & slice_parity != run_parity;
  assign head_crosses = head_valid & run_gap != 2'd0 & head_tag[9] != head_parity;
  assign head_current = head_valid & run_gap == {1'b0, head_crosses};
  assign stale_word = head_valid & ~head_current;
  assign slice_room = run_gap != 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_open <= 1'b0;
      run_parity <= 1'b0;
      head_parity <= 1'b0;
      run_gap <= 2'd0;
    end else begin
      if (slice_start && slice_inter) begin
        run_open <= 1'b1;
        run_parity <= slice_parity;
      end
      if (slice_start && slice_inter && !run_open) begin
        head_parity <= slice_parity;
      end else if (head_crosses) begin
        head_parity <= head_tag[9];
      end
      run_gap <= run_gap + {1'b0, new_run} - {1'b0, head_crosses};
    end
  end

  // Hand a finished CTU to the predictor. A request for the CTU in use keeps it.
  assign grant = req_valid
               & ((slot_state[0] == SLOT_DONE || slot_state[0] == SLOT_IN_USE) && slot_tag[0] == req_tag
                  || (slot_state[1] == SLOT_DONE || slot_state[1] == SLOT_IN_USE) && slot_tag[1] == req_tag);
  assign grant_slot = (slot_state[1] == SLOT_DONE || slot_state[1] == SLOT_IN_USE) && slot_tag[1] == req_tag;
  assign req_ready = grant;
  assign req_mismatch = slot_mismatch[grant_slot];

  // Drop the CTU in use when a slice starts, since its tag cannot tell two pictures
  // of one parity apart. A CTU that no slice has used stays within its run, as its
  // words would stay at the head of the stream, and a new run drops it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_state <= {SLOT_EMPTY, SLOT_EMPTY};
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (slice_start && (slot_state[s] == SLOT_IN_USE || new_run)) begin
          slot_state[s] <= SLOT_EMPTY;
        end else if (grant && 1'(s) == grant_slot) begin
          slot_state[s] <= SLOT_IN_USE;
        end else if (grant && slot_state[s] == SLOT_IN_USE) begin
          slot_state[s] <= SLOT_EMPTY;
        end else if (demand && slot_state[s] != SLOT_IN_USE && slot_state[s] != SLOT_EMPTY) begin
          slot_state[s] <= SLOT_EMPTY;
        end else if (start_slot && 1'(s) == empty_slot) begin
          slot_state[s] <= head_last ? SLOT_DONE : SLOT_LOADING;
        end else if ((take_word && head_last || close_slot) && 1'(s) == loading_slot) begin
          slot_state[s] <= SLOT_DONE;
        end
      end
    end
  end

  // Count the words of the loading slot
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (start_slot && 1'(s) == empty_slot) begin
        slot_tag[s] <= head_tag;
        slot_count[s] <= 5'd1;
        slot_mismatch[s] <= head_last;
      end else if (take_word && 1'(s) == loading_slot) begin
        if (slot_count[s] != 5'd16) begin
          slot_count[s] <= slot_count[s] + 5'd1;
        end
        if (slot_count[s] == 5'd16 || head_last && slot_count[s] != 5'd15) begin
          slot_mismatch[s] <= 1'b1;
        end
      end else if (close_slot && 1'(s) == loading_slot) begin
        slot_mismatch[s] <= 1'b1;
      end
    end
  end

  // Gate each slot word. A word after the first loads only on a take at its index, which
  // is its enable. The first word also loads when its slot starts, which follows the
  // late tag compares of the request and the next CTU, so its gate opens while the slot
  // may start and the start stays in the load.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic may_start;
    logic take_here;

    assign may_start = head_valid & ~loading_any & empty_any & empty_slot == 1'(s);
    assign take_here = take_word & loading_slot == 1'(s);

    for (genvar w = 0; w < 16; w++) begin : g_word
      logic gated_clk;

      if (w == 0) begin : g_first
        assign word_enable[s][w] = may_start | take_here & slot_count[s] == 5'd0;
      end else begin : g_later
        assign word_enable[s][w] = take_here & slot_count[s] == 5'(w);
      end

      clock_gate u_gate (
        .clk         (clk),
        .enable      (word_enable[s][w]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      if (w == 0) begin : g_first_load
        always_ff @(posedge gated_clk) begin
          if (start_slot && empty_slot == 1'(s) || take_here && slot_count[s] == 5'd0) begin
            slot_word[s][w] <= head_data;
          end
        end
      end else begin : g_later_load
        always_ff @(posedge gated_clk) begin
          slot_word[s][w] <= head_data;
        end
      end
    end
  end

  // Read the CTU in use, missing words as intra
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      if (in_use_any && {1'b0, read_index[r]} < slot_count[in_use_slot]) begin
        read_word[r] = {slot_word[in_use_slot][read_index[r]][40], 7'd0, slot_word[in_use_slot][read_index[r]][39:0]};
      end else begin
        read_word[r] = '0;
      end
    end
  end

endmodule
