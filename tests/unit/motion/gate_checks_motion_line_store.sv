// Gate checks of the line store

module gate_checks_motion_line_store (
  input logic              clk,
  input logic              scan_en,

  input logic              run_push,
  input logic [70:0]       run_cell,
  input logic [8:0]        run_column,
  input logic [4:0]        run_length,
  input logic [1:0]        queue_write,
  input logic [3:0][84:0]  queue_entry,

  input logic              load_start,
  input logic [8:0]        load_base,
  input logic              load_wrap,
  input logic [8:0]        load_ctu,
  input logic [8:0]        base,
  input logic              wrap,
  input logic [8:0]        load_done_ctu,

  input logic              copy_cycle,
  input logic              capture_take,
  input logic              held,
  input logic [5:0]        held_entry,
  input logic [5:0]        flight_entry,
  input logic [5:0]        step_entry,
  input logic [70:0]       corner_cell,
  input logic [31:0]       read_vector0,
  input logic [31:0]       read_vector1,
  // the attribute words use their low four bits only
  // verilator lint_off UNUSEDSIGNAL
  input logic [31:0]       read_attribute0,
  input logic [31:0]       read_attribute1,
  // verilator lint_on UNUSEDSIGNAL
  input logic [5:0]        load_entry,
  input logic [70:0]       load_cell
);

  logic [3:0] queue_enable;
  logic       start_enable;
  logic       cell_enable;

  // Take each enable from its gate
  for (genvar i = 0; i < 4; i++) begin : g_queue
    assign queue_enable[i] = motion_line_store.g_queue[i].u_gate.enable;
  end
  assign start_enable = motion_line_store.u_start_gate.enable;
  assign cell_enable = motion_line_store.u_cell_gate.enable;

  // Build the next state of the ungated load cell
  logic [76:0] cell_next;

  always_comb begin
    cell_next = {load_entry, load_cell};
    if (copy_cycle) begin
      cell_next = {step_entry, corner_cell};
    end else if (capture_take) begin
      cell_next = {held ? held_entry : flight_entry,
                   read_attribute0[3], read_attribute1[0], read_attribute1[2:1],
                   read_attribute0[0], read_attribute0[2:1], read_vector1, read_vector0};
    end
  end

  // Compare every load of the ungated store with its gate's enable
  always @(posedge clk) begin
    if (!scan_en) begin
      for (int i = 0; i < 4; i++) begin
        if (run_push && int'(queue_write) == i && {run_length, run_column, run_cell} != queue_entry[i]
            && !queue_enable[i]) begin
          $error("gate check: g_queue[%0d].u_gate (queue entry) loads with its enable low", i);
        end
      end
      if (load_start && {load_base, load_wrap, load_ctu} != {base, wrap, load_done_ctu} && !start_enable) begin
        $error("gate check: u_start_gate (base, wrap, load_done_ctu) loads with its enable low");
      end
      if (cell_next != {load_entry, load_cell} && !cell_enable) begin
        $error("gate check: u_cell_gate (load_entry, load_cell) loads with its enable low");
      end
    end
  end

endmodule

bind motion_line_store gate_checks_motion_line_store u_gate_checks (.*);
