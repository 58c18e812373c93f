// Motion predictor command hold

module predictor_hold #(
  parameter int HOLD_CYCLES = 8
);

  int hold_cycles;
  int hold_left;
  bit served;
  longint holds;
  longint restarts;
  logic [63:0] held_data;

  // predictor's command port and the queue's take
  wire clk = avignon_aec_tb.dut.u_motion_predictor.clk;
  wire rst_n = avignon_aec_tb.dut.u_motion_predictor.rst_n;
  wire slice_abort = avignon_aec_tb.dut.u_motion_predictor.slice_abort;
  wire valid = avignon_aec_tb.dut.u_motion_predictor.mp_cmd_valid;
  wire [63:0] data = avignon_aec_tb.dut.u_motion_predictor.mp_cmd_data;
  wire ready = avignon_aec_tb.dut.u_motion_predictor.mp_cmd_ready;
  wire slice_end = avignon_aec_tb.dut.u_motion_predictor.mp_cmd_end;
  wire ctu_entered = avignon_aec_tb.dut.u_motion_predictor.ctu_entered;
  wire take = avignon_aec_tb.dut.u_command_queue.take;
  wire second_ctu = valid === 1'b1 && data[63:60] === 4'b0011;

  initial begin
    if (!$value$plusargs("predictor_hold=%d", hold_cycles)) begin
      hold_cycles = HOLD_CYCLES;
    end
    hold_left = 0;
    served = 1'b0;
    holds = 0;
    restarts = 0;
    $display("predictor hold: ready low for %0d cycles at every second CTU command",
             hold_cycles);
  end

  task automatic end_hold();
    hold_left = 0;
    release avignon_aec_tb.dut.u_command_queue.mp_cmd_ready;
  endtask

  // Act at the falling edge, where every input of the next rising edge is settled
  always @(negedge clk) begin
    if (hold_left > 0 && (rst_n !== 1'b1 || slice_abort === 1'b1)) begin
      end_hold();
    end else if (hold_left > 0) begin
      hold_left--;

      // check the held command and both sides of the ready
      if (hold_left == 0) begin
        restarts += ctu_entered === 1'b1;
        end_hold();
      end else if (valid !== 1'b1 || data !== held_data) begin
        avignon_aec_tb.fail($sformatf("predictor hold: held command %h became valid %b data %h",
                                      held_data, valid, data));
        end_hold();
      end else if (ready !== 1'b0 || take !== 1'b0) begin
        avignon_aec_tb.fail($sformatf("predictor hold: ready %b at the predictor, take %b at the queue",
                                      ready, take));
        end_hold();
      end

    // Force the queue's own ready, which drives the net to the predictor. A force
    // on the net or on the predictor's port alone would leave the queue taking the
    // command, so that it would be sent twice.
    end else if (second_ctu && hold_cycles > 0 && !served) begin
      force avignon_aec_tb.dut.u_command_queue.mp_cmd_ready = 1'b0;
      hold_left = hold_cycles;
      held_data = data;
      served = 1'b1;
      holds++;
    end else if (!second_ctu) begin
      served = 1'b0;
    end

    // report at every END command that the queue takes
    if (valid === 1'b1 && slice_end === 1'b1 && ready === 1'b1) begin
      $display("predictor hold: slice end at cycle %0d, %0d second CTU commands held, %0d with the loader restarted",
               avignon_aec_tb.cycle, holds, restarts);
    end
  end

endmodule
