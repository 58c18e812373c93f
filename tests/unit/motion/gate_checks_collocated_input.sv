// Gate checks of the collocated input

module gate_checks_collocated_input (
  input logic                   clk,
  input logic                   scan_en,
  input logic                   col_last,
  input logic [9:0]             col_tag,
  input logic [63:0]            col_data,
  input logic [1:0]             fifo_valid,
  input logic [1:0][51:0]       fifo_entry,
  input logic                   fifo_push,
  input logic                   fifo_pop,
  input logic [1:0]             entry_enable,
  input logic                   start_slot,
  input logic                   empty_slot,
  input logic                   take_word,
  input logic                   loading_slot,
  input logic [1:0][4:0]        slot_count,
  input logic [40:0]            head_data,
  input logic [1:0][15:0][40:0] slot_word,
  input logic [1:0][15:0]       word_enable
);

  logic [51:0]            port_entry;
  logic [1:0][51:0]       entry_next;
  logic [1:0][15:0][40:0] word_next;
  logic [1:0][51:0]       entry_expected;
  logic [1:0][15:0][40:0] word_expected;
  logic                   started = 1'b0;

  // Rebuild the ungated next state
  assign port_entry = {col_last, col_tag, col_data[40:0]};

  always_comb begin
    entry_next = fifo_entry;
    if (fifo_pop) begin
      entry_next[0] = fifo_valid[1] ? fifo_entry[1] : port_entry;
    end else if (fifo_push && !fifo_valid[0]) begin
      entry_next[0] = port_entry;
    end
    if (fifo_push && (fifo_valid[0] && !fifo_pop || fifo_valid[1])) begin
      entry_next[1] = port_entry;
    end
  end

  always_comb begin
    word_next = slot_word;
    for (int s = 0; s < 2; s++) begin
      for (int w = 0; w < 16; w++) begin
        if (start_slot && 1'(s) == empty_slot && w == 0
            || take_word && 1'(s) == loading_slot && 5'(w) == slot_count[s]) begin
          word_next[s][w] = head_data;
        end
      end
    end
  end

  // Check every gate at every edge
  always @(posedge clk) begin
    if (!scan_en) begin
      for (int e = 0; e < 2; e++) begin
        if (entry_next[e] != fifo_entry[e] && !entry_enable[e]) begin
          $error("gate check: g_entry[%0d].u_gate loads fifo_entry[%0d] with its enable low", e, e);
        end
      end
      for (int s = 0; s < 2; s++) begin
        for (int w = 0; w < 16; w++) begin
          if (word_next[s][w] != slot_word[s][w] && !word_enable[s][w]) begin
            $error("gate check: g_slot[%0d].g_word[%0d].u_gate loads slot_word[%0d][%0d] with its enable low",
                   s, w, s, w);
          end
        end
      end
    end
    entry_expected <= entry_next;
    word_expected <= word_next;
    started <= 1'b1;
  end

  // Compare the gated registers with the state rebuilt at the edge before
  always @(posedge clk) begin
    if (started && !scan_en) begin
      if (fifo_entry != entry_expected) begin
        $error("gate check: fifo_entry is %h, expected %h", fifo_entry, entry_expected);
      end
      if (slot_word != word_expected) begin
        $error("gate check: slot_word differs from the ungated load");
      end
    end
  end

endmodule

bind collocated_input gate_checks_collocated_input u_gate_checks (.*);
