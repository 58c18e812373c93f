// Gate checks of the neighbour store

module gate_checks_motion_neighbour_store (
  input logic              clk,
  input logic              scan_en,
  input logic              parity,
  input logic              write_valid,
  input logic [5:0]        write_low,
  input logic [5:0]        write_high,
  input logic [70:0]       write_cell,
  input logic [31:0][70:0] ring,
  input logic [1:0][70:0]  far
);

  logic [31:0] ring_enable;
  logic [1:0]  far_enable;

  // Take each enable from its gate
  for (genvar p = 0; p < 32; p++) begin : g_ring
    assign ring_enable[p] = motion_neighbour_store.g_ring[p].u_gate.enable;
  end
  for (genvar f = 0; f < 2; f++) begin : g_far
    assign far_enable[f] = motion_neighbour_store.g_far[f].u_gate.enable;
  end

  // Compare every load of the ungated store with its gate's enable
  always @(posedge clk) begin
    if (!scan_en) begin
      for (int p = 0; p < 32; p++) begin
        int entry;
        entry = p ^ (parity ? 16 : 0);
        if (write_valid && entry >= int'(write_low) && entry <= int'(write_high)
            && write_cell != ring[p] && !ring_enable[p]) begin
          $error("gate check: g_ring[%0d].u_gate (ring cell, entry %0d) loads with its enable low", p, entry);
        end
      end
      for (int f = 0; f < 2; f++) begin
        if (write_valid && 32 + f >= int'(write_low) && 32 + f <= int'(write_high)
            && write_cell != far[f] && !far_enable[f]) begin
          $error("gate check: g_far[%0d].u_gate (far cell, entry %0d) loads with its enable low", f, 32 + f);
        end
      end
    end
  end

endmodule

bind motion_neighbour_store gate_checks_motion_neighbour_store u_gate_checks (.*);
