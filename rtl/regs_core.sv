// Register file, core side

module regs_core (
  input  logic       clk,
  input  logic       rst_n,

  // from and to the AXI domain
  input  logic       go_level,
  input  logic       abort_level,
  output logic       started_level,
  output logic       busy_level,
  output logic [4:1] event_levels,

  // slice control
  output logic       go_pending,
  input  logic       slice_started,
  output logic       abort_request,

  // status events
  input  logic       busy,
  input  logic       slice_done,
  input  logic       truncated,
  input  logic       col_mismatch,
  input  logic       aborted
);

  localparam logic [4:0] LATE_EVENTS = 5'b01010;

  logic       go_taken;
  logic       abort_seen;
  logic       rst_n_before;
  logic [4:0] events;
  logic [4:0] event_first;
  logic [4:0] event_second;

  // Hide GO from the core once it has started a slice, until the AXI domain has
  // cleared it one or two cycles later, so that one GO never starts two slices.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      go_taken <= 1'b0;
    end else if (slice_started) begin
      go_taken <= 1'b1;
    end else if (!go_level) begin
      go_taken <= 1'b0;
    end
  end

  assign go_pending = go_level & ~go_taken;

  // Turn the two-cycle AXI pulse into one core cycle. The detector comes out of
  // reset as if it had seen the pulse, so a write during reset is not replayed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_seen <= 1'b1;
      abort_request <= 1'b0;
    end else begin
      abort_seen <= abort_level;
      abort_request <= abort_level & ~abort_seen;
    end
  end

  // Copy the reset one cycle late
  always_ff @(posedge clk) begin
    rst_n_before <= rst_n;
  end

  // Stretch each event to two core cycles so that exactly one axi_clk edge samples
  // it. The second stage shifts on through reset, so an event in the cycle before
  // a reset still reaches the AXI domain. SLICE_DONE and COL_MISMATCH come from
  // flops one cycle after their cause, so the first stage still takes them at the
  // first edge of a reset and clears them at the second.
  assign events = {aborted, col_mismatch, truncated, slice_done, slice_started};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_first <= rst_n_before ? events & LATE_EVENTS : '0;
      busy_level <= 1'b0;
    end else begin
      event_first <= events;
      busy_level <= busy;
    end
    event_second <= event_first;
  end

  assign started_level = event_first[0] | event_second[0];
  assign event_levels = event_first[4:1] | event_second[4:1];

endmodule
