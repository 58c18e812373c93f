// Above-row motion line store

module motion_line_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [8:0]  width4,

  // above row of the following CTU, loaded into the neighbour store
  input  logic        load_start,
  input  logic [8:0]  load_base,
  input  logic        load_wrap,
  input  logic [8:0]  load_ctu,
  input  logic [4:0]  dead_level,
  input  logic        corner_dead,
  input  logic [70:0] corner_cell,
  output logic        load_valid,
  output logic [5:0]  load_entry,
  output logic [70:0] load_cell,
  input  logic        load_taken,
  output logic        load_done,
  output logic [8:0]  load_done_ctu,

  // bottom-row runs of the CTUs
  input  logic        run_push,
  input  logic [70:0] run_cell,
  input  logic [8:0]  run_column,
  input  logic [4:0]  run_length,
  output logic        run_space,
  output logic        run_room
);

  localparam int QUEUE_DEPTH = 4;
  localparam int STEPS = 18;

  // run queue
  logic [QUEUE_DEPTH-1:0]        queue_valid;
  // Each entry has its own gated clock, which Verilator accepts only once it splits the
  // array by entry. Read the entries through queue_view, at constant indices.
  logic [QUEUE_DEPTH-1:0][84:0]  queue_entry /* verilator split_var */;
  logic [QUEUE_DEPTH-1:0][84:0]  queue_view;
  logic [QUEUE_DEPTH-1:0]        queue_clk;
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        queue_overlap;
  logic [4:0]  run_offset;
  logic        run_pop;
  logic        write_cycle;

  logic [70:0] head_cell;
  logic [8:0]  head_column;
  logic [4:0]  head_length;

  // loader
  logic        load_active;
  logic [4:0]  step;
  logic [8:0]  base;
  logic        wrap;
  logic        step_copy;
  logic        step_skip;
  logic [5:0]  step_entry;
  logic [9:0]  step_column;
  logic [4:0]  step_level;
  logic        step_corner;
  logic        step_ready;
  logic        read_cycle;
  logic        copy_cycle;
  logic        start_clk;
  logic        cell_enable;
  logic        cell_clk;

  // read data: in flight from the macro, held at its output, captured
  logic        flight;
  logic [5:0]  flight_entry;
  logic        held;
  logic [5:0]  held_entry;
  logic        capture_free;
  logic        capture_take;
  logic        held_next;

  // macro port
  logic        macro_enable;
  logic        macro_write;
  logic [8:0]  macro_address;
  logic [31:0] write_vector0;
  logic [31:0] write_attribute0;
  logic [31:0] write_vector1;
  logic [31:0] write_attribute1;
  logic [31:0] read_vector0;
  logic [31:0] read_vector1;
  // the attribute words use their low four bits only
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] read_attribute0;
  logic [31:0] read_attribute1;
  // verilator lint_on UNUSEDSIGNAL

  // Queue the runs, one a cycle
  always_comb begin
    queue_count = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_count = queue_count + 3'(queue_valid[i]);
    end
  end

  // room for one run, and for the two runs that a CU can push
  assign run_space = queue_count < 3'(QUEUE_DEPTH);
  assign run_room = queue_count < 3'(QUEUE_DEPTH - 1);

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue_view
    assign queue_view[i] = queue_entry[i];
  end

  assign head_cell = queue_view[queue_read][70:0];
  assign head_column = queue_view[queue_read][79:71];
  assign head_length = queue_view[queue_read][84:80];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      if (run_push) begin
        queue_valid[queue_write] <= 1'b1;
        queue_write <= queue_write == 2'(QUEUE_DEPTH - 1) ? 2'd0 : queue_write + 2'd1;
      end
      if (run_pop) begin
        queue_valid[queue_read] <= 1'b0;
        queue_read <= queue_read == 2'(QUEUE_DEPTH - 1) ? 2'd0 : queue_read + 2'd1;
      end
    end
  end

  // Open the gate of the entry at the write pointer. run_push arrives late through
  // the command handshake, so it stays on the data side.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_write == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[i])
    );

    always_ff @(posedge queue_clk[i]) begin
      if (run_push) begin
        queue_entry[i] <= {run_length, run_column, run_cell};
      end
    end
  end

  // Steps of the loader. A step fills an entry of the following CTU as soon as the
  // current CTU no longer reads the place that the entry takes in the ring.
  always_comb begin
    step_copy = 1'b0;
    step_skip = 1'b0;
    step_entry = 6'(step) - 6'd2;
    step_column = 10'(base) + 10'(step) - 10'd3;
    step_level = step - 5'd1;
    step_corner = 1'b0;
    case (step)
      5'd0: begin
        // the above-left cell was overwritten by the current CTU's bottom row
        step_copy = ~wrap;
        step_skip = wrap;
        step_entry = 6'd0;
        step_level = 5'd1;
      end
      5'd1: begin
        step_entry = 6'd1;
        step_column = 10'(base);
        step_level = 5'd2;
      end
      5'd2: begin
        step_entry = 6'd32;
        step_column = 10'(base) + 10'd15;
        step_level = 5'd2;
        step_corner = 1'b1;
      end
      5'd3: begin
        step_entry = 6'd33;
        step_column = 10'(base) + 10'd16;
        step_level = 5'd2;
        step_corner = 1'b1;
      end
      default: begin
      end
    endcase
    if (!step_copy && step_column >= 10'(width4)) begin
      step_skip = 1'b1;
    end
  end

  // A new read must not replace data that the macro still holds
  assign capture_free = ~load_valid | load_taken;
  assign capture_take = (flight | held) & capture_free;
  assign held_next = (flight | held) & ~capture_take;

  assign step_ready = load_active & ~load_start & step < 5'(STEPS) & dead_level >= step_level
                    & (corner_dead | ~step_corner);
  // A queued run that covers the columns of the loads is written first, which happens at
  // a change of CTU row or in pictures only a few CTUs wide
  always_comb begin
    queue_overlap = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_valid[i] && 10'(queue_view[i][79:71]) <= 10'(base) + 10'd16
          && 10'(queue_view[i][79:71]) + 10'(queue_view[i][84:80]) > 10'(base)) begin
        queue_overlap = 1'b1;
      end
    end
  end

  // Loads go before runs, but a full queue is written first, since a CU waits for it
  assign read_cycle = step_ready & ~step_copy & ~step_skip & ~queue_overlap & ~held_next & run_space;
  assign copy_cycle = step_ready & step_copy & ~flight & ~held & capture_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      step <= '0;
      flight <= 1'b0;
      held <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      if (load_start) begin
        load_active <= 1'b1;
        step <= '0;
      end else if (read_cycle || copy_cycle || step_ready && step_skip) begin
        step <= step + 5'd1;
      end
      // a new CTU drops what the loader still carries for the last one
      flight <= read_cycle;
      held <= held_next & ~load_start;
      if (load_start) begin
        load_valid <= 1'b0;
      end else if (capture_take || copy_cycle) begin
        load_valid <= 1'b1;
      end else if (load_taken) begin
        load_valid <= 1'b0;
      end
    end
  end

  // Take the start parameters of each CTU
  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (load_start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    base <= load_base;
    wrap <= load_wrap;
    load_done_ctu <= load_ctu;
  end

  always_ff @(posedge clk) begin
    if (read_cycle) begin
      flight_entry <= step_entry;
    end
    if (flight && !capture_take) begin
      held_entry <= flight_entry;
    end
  end

  // Open the load cell's gate on the registered states that precede its loads (a read
  // in flight or held, the loader at its copy step). The loads themselves wait on the
  // predictor's write-back, which is too late for the gate.
  assign cell_enable = flight | held | load_active & step == 5'd0 & ~wrap;

  clock_gate u_cell_gate (
    .clk         (clk),
    .enable      (cell_enable),
    .test_enable (scan_en),
    .gated_clk   (cell_clk)
  );

  always_ff @(posedge cell_clk) begin
    if (copy_cycle) begin
      load_entry <= step_entry;
      load_cell <= corner_cell;
    end else if (capture_take) begin
      load_entry <= held ? held_entry : flight_entry;
      load_cell <= {read_attribute0[3], read_attribute1[0], read_attribute1[2:1],
                    read_attribute0[0], read_attribute0[2:1], read_vector1, read_vector0};
    end
  end

  assign load_done = load_active & step == 5'(STEPS) & ~flight & ~held & ~load_valid;

  assign write_cycle = ~read_cycle & queue_valid[queue_read];
  assign run_pop = write_cycle & run_offset == 5'(head_length - 5'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_offset <= '0;
    end else if (run_pop) begin
      run_offset <= '0;
    end else if (write_cycle) begin
      run_offset <= run_offset + 5'd1;
    end
  end

  // Drive the four macros in step
  assign macro_enable = write_cycle | read_cycle;
  assign macro_write = write_cycle;
  assign macro_address = write_cycle ? 9'(head_column + 9'(run_offset)) : step_column[8:0];
  assign write_vector0 = head_cell[31:0];
  assign write_vector1 = head_cell[63:32];
  assign write_attribute0 = {28'd0, head_cell[70], head_cell[65:64], head_cell[66]};
  assign write_attribute1 = {28'd0, head_cell[70], head_cell[68:67], head_cell[69]};

  sram_1p_512x32 u_vector0 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (macro_enable),
    .wr      (macro_write),
    .addr    (macro_address),
    .wr_data (write_vector0),
    .rd_data (read_vector0)
  );

  sram_1p_512x32 u_attribute0 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (macro_enable),
    .wr      (macro_write),
    .addr    (macro_address),
    .wr_data (write_attribute0),
    .rd_data (read_attribute0)
  );

  sram_1p_512x32 u_vector1 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (macro_enable),
    .wr      (macro_write),
    .addr    (macro_address),
    .wr_data (write_vector1),
    .rd_data (read_vector1)
  );

  sram_1p_512x32 u_attribute1 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (macro_enable),
    .wr      (macro_write),
    .addr    (macro_address),
    .wr_data (write_attribute1),
    .rd_data (read_attribute1)
  );

endmodule
