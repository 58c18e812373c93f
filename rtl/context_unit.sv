// Context unit

module context_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [11:0] pf_kind,
  input  logic [35:0] pf_ctx,
  input  logic        slice_start,
  input  logic        bin_advance,
  input  logic        slot_value,
  output logic [2:0]  cur_kind,
  output logic        cur_mps,
  output logic [7:0]  cur_rlps
);

  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_CONTEXT = 3'd1;
  localparam int BANK_CONTEXTS = 252;
  localparam int FLOP_CONTEXTS = 18;
  localparam int VALID_GROUPS = 8;
  localparam logic [31:0] INITIAL_WORD = 32'hFF7F_E3FF;

  logic [8:0]  cur_ctx;
  logic [31:0] cur_word;
  logic [1:0][2:0] pend_kind;
  logic [1:0][8:0] pend_ctx;
  logic        written_valid;
  logic [8:0]  written_ctx;
  logic [31:0] written_word;
  logic [BANK_CONTEXTS-1:0] context_valid;
  logic [FLOP_CONTEXTS-1:0][31:0] flop_word;
  logic        clear_contexts;

  logic        select;
  logic [31:0] update_zero;
  logic [31:0] update_one;
  logic [31:0] update_word;
  logic        cur_is_context;
  logic        cur_in_bank;
  logic        write_bank;
  logic [1:0][31:0] read_data;
  logic [1:0][31:0] other_word;
  logic [1:0][31:0] flop_read;
  logic [1:0]  match_current;
  logic [3:0]  entry_collides;
  logic [1:0][2:0] next_kind;
  logic [1:0][8:0] next_ctx;
  logic [1:0]  read_enable;
  logic [31:0] next_word;

  // combined probability of the current slot
  always_comb begin
    if (cur_word[10] == cur_word[23]) begin
      cur_mps = cur_word[10];
    end else if (cur_word[9:0] < cur_word[22:13]) begin
      cur_mps = cur_word[10];
    end else begin
      cur_mps = cur_word[23];
    end
  end

  assign cur_rlps = cur_word[31:24];
  assign select = slot_value;

  // updates for both bin values, picked by the late bin
  context_update u_update_zero (
    .state(cur_word[23:0]),
    .bin_value(1'b0),
    .next_word(update_zero)
  );

  context_update u_update_one (
    .state(cur_word[23:0]),
    .bin_value(1'b1),
    .next_word(update_one)
  );

  assign update_word = select ? update_one : update_zero;
  assign cur_is_context = cur_kind == KIND_CONTEXT;
  assign cur_in_bank = cur_ctx < 9'(BANK_CONTEXTS);
  assign write_bank = bin_advance && cur_is_context && cur_in_bank;

  // descriptors of the slot after next
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      next_kind[j] = select ? pf_kind[3*(2+j) +: 3] : pf_kind[3*j +: 3];
      next_ctx[j] = select ? pf_ctx[9*(2+j) +: 9] : pf_ctx[9*j +: 9];
    end
  end

  // skip a read that meets this cycle's write, the write register covers it
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      entry_collides[i] = pf_ctx[9*i +: 8] == cur_ctx[7:0];
    end
    for (int j = 0; j < 2; j++) begin
      read_enable[j] = bin_advance && !(write_bank && (select ? entry_collides[2+j] : entry_collides[j]));
    end
  end

  // context banks, replicas written together
  for (genvar j = 0; j < 2; j++) begin : g_bank
    sram_2p_256x32 u_bank (
      .clk(clk),
      .scan_en(scan_en),
      .wr_en(write_bank),
      .wr_addr(cur_ctx[7:0]),
      .wr_data(update_word),
      .rd_en(read_enable[j]),
      .rd_addr(next_ctx[j][7:0]),
      .rd_data(read_data[j])
    );
  end

  // SAO and ALF candidates
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      flop_read[j] = INITIAL_WORD;
      for (int i = 0; i < FLOP_CONTEXTS; i++) begin
        if (pend_ctx[j] == 9'(BANK_CONTEXTS + i)) begin
          flop_read[j] = flop_word[i];
        end
      end
    end
  end

  // candidate words, every source but the live update
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      match_current[j] = cur_is_context && pend_ctx[j] == cur_ctx;
      if (written_valid && pend_ctx[j] == written_ctx) begin
        other_word[j] = written_word;
      end else if (pend_ctx[j] >= 9'(BANK_CONTEXTS)) begin
        other_word[j] = flop_read[j];
      end else if (!context_valid[8'(pend_ctx[j])]) begin
        other_word[j] = INITIAL_WORD;
      end else begin
        other_word[j] = read_data[j];
      end
    end
  end

  assign next_word = match_current[select] ? update_word : other_word[select];

  // slot pipeline; a bubble ignores its context and word, so only kinds reset
  always_ff @(posedge clk) begin
    if (!rst_n || slice_start) begin
      cur_kind <= KIND_NONE;
      pend_kind <= '0;
      written_valid <= 1'b0;
    end else if (bin_advance) begin
      cur_kind <= pend_kind[select];
      pend_kind <= next_kind;
      written_valid <= write_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_ctx <= '0;
      cur_word <= INITIAL_WORD;
      pend_ctx <= '0;
      written_ctx <= '0;
      written_word <= INITIAL_WORD;
    end else if (bin_advance) begin
      cur_ctx <= pend_ctx[select];
      cur_word <= next_word;
      pend_ctx <= next_ctx;
      written_ctx <= cur_ctx;
      written_word <= update_word;
    end
  end

  // Clear the context state one cycle after slice start to keep the late
  // slice_start off its wide fanout. The first candidate select that reads it
  // is two edges after slice start, and no slot writes in between.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_contexts <= 1'b1;
    end else begin
      clear_contexts <= slice_start;
    end
  end

  // Gate the valid bits in groups of 32 contexts. A group's gate opens only while
  // the current slot holds one of its contexts, so the loads below leave out that
  // part of the decode.
  for (genvar g = 0; g < VALID_GROUPS; g++) begin : g_valid
    localparam int FIRST = 32 * g;
    localparam int WIDTH = (g == VALID_GROUPS - 1) ? BANK_CONTEXTS - FIRST : 32;

    logic             enable;
    logic             gated_clk;
    logic [WIDTH-1:0] valid;

    assign enable = !rst_n || clear_contexts || (cur_is_context && cur_ctx[8:5] == 4'(g));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n || clear_contexts) begin
        valid <= '0;
      end else if (bin_advance) begin
        for (int b = 0; b < WIDTH; b++) begin
          if (cur_ctx[4:0] == 5'(b)) begin
            valid[b] <= 1'b1;
          end
        end
      end
    end

    assign context_valid[FIRST +: WIDTH] = valid;
  end

  // gate each SAO and ALF context word by its own context
  for (genvar i = 0; i < FLOP_CONTEXTS; i++) begin : g_flop
    logic        enable;
    logic        gated_clk;
    logic [31:0] word;

    assign enable = !rst_n || clear_contexts || (cur_is_context && cur_ctx == 9'(BANK_CONTEXTS + i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n || clear_contexts) begin
        word <= INITIAL_WORD;
      end else if (bin_advance) begin
        word <= update_word;
      end
    end

    assign flop_word[i] = word;
  end

endmodule
