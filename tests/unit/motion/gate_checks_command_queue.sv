// Gate checks of the command queue

module gate_checks_command_queue #(
  parameter int MARK_DEPTH = 4
) (
  input logic                          clk,
  input logic                          scan_en,
  input logic                          mp_cmd_valid,
  input logic                          mp_cmd_ready,
  input logic [63:0]                   mp_cmd_data,
  input logic                          mp_cmd_end,
  input logic [15:0]                   mp_cmd_stamp,
  input logic                          mark_push,
  input logic                          transport_valid,
  input logic                          transport_move,
  input logic                          transport_bypass,
  input logic [63:0]                   transport_data,
  input logic                          transport_enable,
  input logic                          output_take,
  input logic [31:0]                   read_low,
  input logic [31:0]                   read_high,
  input logic [63:0]                   output_data,
  input logic                          output_enable,
  input logic [8:0]                    enter_sequence,
  input logic [1:0]                    mark_write,
  input logic [MARK_DEPTH-1:0]         mark_valid,
  input logic [MARK_DEPTH-1:0]         mark_end,
  input logic [MARK_DEPTH-1:0][8:0]    mark_sequence,
  input logic [MARK_DEPTH-1:0][15:0]   mark_stamp,
  input logic [MARK_DEPTH-1:0]         mark_enable
);

  localparam int MARK_BITS = 26;

  logic                                 ready_ungated;
  logic                                 take_ungated;
  logic [63:0]                          transport_next;
  logic [63:0]                          output_next;
  logic [MARK_DEPTH-1:0][MARK_BITS-1:0] mark_now;
  logic [MARK_DEPTH-1:0][MARK_BITS-1:0] mark_next;
  logic [63:0]                          transport_expected;
  logic [63:0]                          output_expected;
  logic [MARK_DEPTH-1:0][MARK_BITS-1:0] mark_expected;
  logic                                 started = 1'b0;

  // Rebuild the ungated next state, with the ready as it was written before the gates
  assign ready_ungated = (~transport_valid | transport_move) & ~(mark_push & mark_valid[mark_write]);
  assign take_ungated = mp_cmd_valid & ready_ungated;
  assign transport_next = take_ungated ? mp_cmd_data : transport_data;
  assign output_next = output_take ? {read_high, read_low} : transport_bypass ? transport_data : output_data;

  always_comb begin
    for (int m = 0; m < MARK_DEPTH; m++) begin
      mark_now[m] = {mark_end[m], mark_sequence[m], mark_stamp[m]};
    end
    mark_next = mark_now;
    if (take_ungated && mark_push) begin
      mark_next[mark_write] = {mp_cmd_end, enter_sequence, mp_cmd_stamp};
    end
  end

  // Check every gate at every edge
  always @(posedge clk) begin
    if (!scan_en) begin
      if (mp_cmd_ready != ready_ungated) begin
        $error("gate check: mp_cmd_ready is %b, the ungated ready %b", mp_cmd_ready, ready_ungated);
      end
      if (transport_next != transport_data && !transport_enable) begin
        $error("gate check: u_transport_gate loads transport_data with its enable low");
      end
      if (output_next != output_data && !output_enable) begin
        $error("gate check: u_output_gate loads output_data with its enable low");
      end
      for (int m = 0; m < MARK_DEPTH; m++) begin
        if (mark_next[m] != mark_now[m] && !mark_enable[m]) begin
          $error("gate check: g_mark[%0d].u_gate loads mark %0d with its enable low", m, m);
        end
      end
    end
    transport_expected <= transport_next;
    output_expected <= output_next;
    mark_expected <= mark_next;
    started <= 1'b1;
  end

  // Compare the gated registers with the state rebuilt at the edge before
  always @(posedge clk) begin
    if (started && !scan_en) begin
      if (transport_data != transport_expected) begin
        $error("gate check: transport_data is %h, expected %h", transport_data, transport_expected);
      end
      if (output_data != output_expected) begin
        $error("gate check: output_data is %h, expected %h", output_data, output_expected);
      end
      if (mark_now != mark_expected) begin
        $error("gate check: marks are %h, expected %h", mark_now, mark_expected);
      end
    end
  end

endmodule

// the transport gate takes the take itself, so its enable is read at the gate
bind command_queue gate_checks_command_queue #(.MARK_DEPTH(MARK_DEPTH)) u_gate_checks (
  .*,
  .transport_enable (u_transport_gate.enable)
);
