// Motion unit load counters

module motion_loads;

  localparam int GROUPS = 17;

  // group names, in the order of the motion units table
  localparam string NAMES [GROUPS] = '{
    "ring", "slot_word", "factor_table", "queue_entry", "pu_vector", "in_record",
    "params", "current", "load_cell", "far", "operand", "product", "fifo_entry",
    "transport", "output", "marks", "factor_write"
  };
  localparam int ELEMENTS [GROUPS] = '{32, 32, 1, 4, 8, 1, 1, 1, 1, 2, 4, 4, 2, 1, 1, 4, 16};

  // the units, as the testbench names them
  `define MP avignon_aec_tb.dut.u_motion_predictor
  `define CI avignon_aec_tb.dut.u_collocated_input
  `define CQ avignon_aec_tb.dut.u_command_queue

  wire clk = avignon_aec_tb.dut.clk;

  longint cycles;
  longint handshakes;
  longint element_loads [GROUPS];
  longint group_loads [GROUPS];
  logic [31:0] load [GROUPS];

  // Form the load condition of every element, as each always_ff block of the RTL writes it
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      load[g] = '0;
    end

    load[0] = `MP.u_neighbours.ring_hit;

    for (int s = 0; s < 2; s++) begin
      for (int w = 0; w < 16; w++) begin
        load[1][16 * s + w] = `CI.start_slot && 1'(s) == `CI.empty_slot && w == 0
                            || `CI.take_word && 1'(s) == `CI.loading_slot && 5'(w) == `CI.slot_count[s];
      end
    end

    load[2][0] = `MP.setup_active;

    for (int e = 0; e < 4; e++) begin
      load[3][e] = `MP.u_line_store.run_push && `MP.u_line_store.queue_write == 2'(e);
    end

    // A PU vector word is written by a group or single result, by a spatial fetch and
    // by the cycle after it. The fetch terms are taken for PU 0 without their source
    // conditions, so the count is a bound from above.
    for (int q = 0; q < 4; q++) begin
      for (int l = 0; l < 2; l++) begin
        load[4][2 * q + l] = `MP.group_out && (`MP.cu_temporal ? `MP.quadrant_used[q] && !`MP.col_valid[q]
                                                                 && `MP.group_out_index[0] == 1'(l)
                                                               : q < 2 && `MP.group_out_index == 2'(2 * q + l))
                           || `MP.single_out[l] && `MP.single_out_pu[l] == 2'(q)
                           || q == 0 && (`MP.fetch_go && `MP.cu_spatial || `MP.skip_second);
      end
    end

    load[5][0] = `MP.record_take;
    load[6][0] = `MP.slice_start;
    load[7][0] = `MP.ctu_enter;
    load[8][0] = `MP.u_line_store.copy_cycle || `MP.u_line_store.capture_take;
    load[9][1:0] = `MP.u_neighbours.hit[33:32];

    load[10][0] = `MP.g_unit[0].u_scaler.in_valid;
    load[10][1] = `MP.g_unit[1].u_scaler.in_valid;
    load[10][2] = `MP.g_unit[2].u_scaler.in_valid;
    load[10][3] = `MP.g_unit[3].u_scaler.in_valid;
    load[11][0] = `MP.g_unit[0].u_scaler.operand_valid;
    load[11][1] = `MP.g_unit[1].u_scaler.operand_valid;
    load[11][2] = `MP.g_unit[2].u_scaler.operand_valid;
    load[11][3] = `MP.g_unit[3].u_scaler.operand_valid;

    load[12][0] = `CI.fifo_pop || `CI.fifo_push && !`CI.fifo_valid[0];
    load[12][1] = `CI.fifo_push && (`CI.fifo_valid[0] && !`CI.fifo_pop || `CI.fifo_valid[1]);

    load[13][0] = `CQ.take;
    load[14][0] = `CQ.output_take || `CQ.transport_bypass;
    for (int m = 0; m < 4; m++) begin
      load[15][m] = `CQ.take && `CQ.mark_push && `CQ.mark_write == 2'(m);
    end

    // the entries that the factor table really writes, one a cycle
    if (`MP.setup_active && `MP.setup_step != 5'd0) begin
      load[16][`MP.setup_entry] = 1'b1;
    end
  end

  initial begin
    cycles = 0;
    handshakes = 0;
    for (int g = 0; g < GROUPS; g++) begin
      element_loads[g] = 0;
      group_loads[g] = 0;
    end
  end

  // Count at the falling edge, where every input of the next rising edge is settled
  always @(negedge clk) begin
    cycles++;
    handshakes += avignon_aec_tb.dut.cmd_valid === 1'b1 && avignon_aec_tb.dut.cmd_ready === 1'b1;
    for (int g = 0; g < GROUPS; g++) begin
      element_loads[g] += $countones(load[g]);
      group_loads[g] += |load[g];
    end
  end

  // Report one line a group: elements, summed element loads, cycles with any load
  final begin
    $display("LOADS cycles %0d commands %0d takes %0d", cycles, handshakes, group_loads[13]);
    for (int g = 0; g < GROUPS; g++) begin
      $display("LOADS %s elements %0d element_cycles %0d any %0d per_element %.5f any_share %.5f",
               NAMES[g], ELEMENTS[g], element_loads[g], group_loads[g],
               real'(element_loads[g]) / (ELEMENTS[g] * cycles), real'(group_loads[g]) / cycles);
    end
  end

  `undef MP
  `undef CI
  `undef CQ

endmodule

bind avignon_aec_tb motion_loads u_motion_loads ();
