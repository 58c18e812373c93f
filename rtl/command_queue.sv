// Command queue

module command_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // commands from the motion predictor
  input  logic        mp_cmd_valid,
  output logic        mp_cmd_ready,
  input  logic [63:0] mp_cmd_data,
  input  logic        mp_cmd_cu_last,
  input  logic        mp_cmd_end,
  input  logic [15:0] mp_cmd_stamp,

  // latency clock
  input  logic        mp_col_wait,
  output logic [15:0] lat_clock,
  output logic [8:0]  queue_level,

  // port
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [63:0] cmd_data,

  // slice end: an END command was accepted at the port, with the reason it carries
  output logic        slice_done,
  output logic [1:0]  slice_done_reason,

  // performance events
  output logic        perf_cu_done,
  output logic [7:0]  perf_cmd_latency
);

  // The predictor holds the parser while three commands or more are queued, so that
  // only a few CUs and END commands wait here at a time
  localparam int MARK_DEPTH = 4;
  localparam int LATENCY_BOUND = 13;

  // transport register
  logic        transport_valid;
  logic [63:0] transport_data;
  logic        transport_move;
  logic        transport_bypass;
  logic        transport_write;
  logic        transport_clk;
  logic        take;

  // FIFO in two macro halves
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  fifo_count;
  logic        fifo_full;
  logic        read_issue;
  logic        read_pending;
  logic [31:0] read_low;
  logic [31:0] read_high;

  // output register
  logic        output_valid;
  logic [63:0] output_data;
  logic        output_free;
  logic        output_take;
  logic        handshake;
  logic        output_enable;
  logic        output_clk;

  // marks of the commands that end a CU or a slice, by sequence number
  logic [MARK_DEPTH-1:0]        mark_valid;
  // every mark has its own gated clock
  // verilator lint_off MULTIDRIVEN
  logic [MARK_DEPTH-1:0]        mark_end;
  logic [MARK_DEPTH-1:0][8:0]   mark_sequence;
  logic [MARK_DEPTH-1:0][15:0]  mark_stamp;
  // verilator lint_on MULTIDRIVEN
  logic [MARK_DEPTH-1:0]        mark_enable;
  logic [1:0]  mark_write;
  logic [1:0]  mark_read;
  logic        mark_push;
  logic        mark_pop;
  logic [8:0]  enter_sequence;
  logic [8:0]  leave_sequence;
  logic [15:0] latency;
  logic        counted;

  // Take commands into the transport register. The ready leaves out the port's ready,
  // because the take opens a gate. A bypass needs an empty FIFO, so the transport
  // moves exactly when it is valid and the FIFO has room.
  assign mark_push = mp_cmd_cu_last | mp_cmd_end;
  assign mp_cmd_ready = (~transport_valid | ~fifo_full) & ~(mark_push & mark_valid[mark_write]);
  assign take = mp_cmd_valid & mp_cmd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transport_valid <= 1'b0;
      enter_sequence <= '0;
    end else begin
      if (take) begin
        transport_valid <= 1'b1;
        enter_sequence <= enter_sequence + 9'd1;
      end else if (transport_move) begin
        transport_valid <= 1'b0;
      end
    end
  end

  // Gate the transport data by the take. No register of the queue foresees a take, so
  // this gate waits for the predictor's valid and has the latest enable here.
  clock_gate u_transport_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (transport_clk)
  );

  always_ff @(posedge transport_clk) begin
    transport_data <= mp_cmd_data;
  end

  // Bypass the FIFO when it is empty and the output register frees up
  assign handshake = output_valid & cmd_ready;
  assign output_free = ~output_valid | handshake;
  assign fifo_full = fifo_count[8];
  assign transport_bypass = transport_valid & fifo_count == 9'd0 & ~read_pending & output_free;
  assign transport_write = transport_valid & ~transport_bypass & ~fifo_full;
  assign transport_move = transport_bypass | transport_write;

  // Read one word ahead so that the output register refills every cycle
  assign output_take = read_pending & output_free;
  assign read_issue = fifo_count != 9'd0 & (~read_pending | output_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      read_pending <= 1'b0;
    end else begin
      if (transport_write) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 8'd1;
      end
      // select the count late, since both strobes follow the port's ready
      if (transport_write && !read_issue) begin
        fifo_count <= fifo_count + 9'd1;
      end else if (read_issue && !transport_write) begin
        fifo_count <= fifo_count - 9'd1;
      end
      if (read_issue) begin
        read_pending <= 1'b1;
      end else if (output_take) begin
        read_pending <= 1'b0;
      end
    end
  end

  sram_2p_256x32 u_low (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (transport_write),
    .wr_addr (write_pointer),
    .wr_data (transport_data[31:0]),
    .rd_en   (read_issue),
    .rd_addr (read_pointer),
    .rd_data (read_low)
  );

  sram_2p_256x32 u_high (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (transport_write),
    .wr_addr (write_pointer),
    .wr_data (transport_data[63:32]),
    .rd_en   (read_issue),
    .rd_addr (read_pointer),
    .rd_data (read_high)
  );

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else if (output_take || transport_bypass) begin
      output_valid <= 1'b1;
    end else if (handshake) begin
      output_valid <= 1'b0;
    end
  end

  // Gate the output data. Both loads follow the port's ready, so the gate opens while
  // read data or a bypass may arrive and the loads keep the handshake.
  assign output_enable = read_pending | transport_valid & fifo_count == 9'd0;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (output_take) begin
      output_data <= {read_high, read_low};
    end else if (transport_bypass) begin
      output_data <= transport_data;
    end
  end

  assign cmd_valid = output_valid;
  assign cmd_data = output_data;

  // Count the commands between the predictor and the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_level <= '0;
    end else if (take && !handshake) begin
      queue_level <= queue_level + 9'd1;
    end else if (handshake && !take) begin
      queue_level <= queue_level - 9'd1;
    end
  end

  // Count the cycles in which the sink is ready and no CU waits for collocated data
  assign counted = cmd_ready & ~(mp_col_wait & ~|(mark_valid & ~mark_end));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lat_clock <= '0;
    end else if (counted) begin
      lat_clock <= lat_clock + 16'd1;
    end
  end

  // Mark the last command of each CU with its stamp, and each END command, by the
  // sequence number at which it enters
  assign mark_pop = handshake & mark_valid[mark_read] & mark_sequence[mark_read] == leave_sequence;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_valid <= '0;
      mark_write <= '0;
      mark_read <= '0;
      leave_sequence <= '0;
    end else begin
      if (take && mark_push) begin
        mark_valid[mark_write] <= 1'b1;
        mark_write <= mark_write + 2'd1;
      end
      if (mark_pop) begin
        mark_valid[mark_read] <= 1'b0;
        mark_read <= mark_read + 2'd1;
      end
      if (handshake) begin
        leave_sequence <= leave_sequence + 9'd1;
      end
    end
  end

  // Gate each mark. A take writes a mark only at the write pointer and only while that
  // mark is free, so the gate opens then and the take stays in the load. This keeps
  // the predictor's valid off the mark gates.
  for (genvar m = 0; m < MARK_DEPTH; m++) begin : g_mark
    logic gated_clk;

    assign mark_enable[m] = mark_write == 2'(m) & ~mark_valid[m];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (mark_enable[m]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (take && mark_push && mark_write == 2'(m)) begin
        mark_end[m] <= mp_cmd_end;
        mark_sequence[m] <= enter_sequence;
        mark_stamp[m] <= mp_cmd_stamp;
      end
    end
  end

  // Report each CU and each END command as it leaves
  assign latency = lat_clock - mark_stamp[mark_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      perf_cu_done <= 1'b0;
      perf_cmd_latency <= '0;
      slice_done <= 1'b0;
      slice_done_reason <= '0;
    end else begin
      perf_cu_done <= mark_pop & ~mark_end[mark_read];
      if (mark_pop && !mark_end[mark_read]) begin
        perf_cmd_latency <= latency[15:8] != 8'd0 ? 8'hff : latency[7:0];
      end
      slice_done <= mark_pop & mark_end[mark_read];
      if (mark_pop && mark_end[mark_read]) begin
        slice_done_reason <= output_data[10:9];
      end
    end
  end

  // Hold every CU to the command latency bound
  always_ff @(posedge clk) begin
    if (rst_n && mark_pop && !mark_end[mark_read]) begin
      assert (latency <= 16'(LATENCY_BOUND))
        else $error("command_queue: CU latency %0d exceeds %0d counted cycles", latency, LATENCY_BOUND);
    end
  end

endmodule
