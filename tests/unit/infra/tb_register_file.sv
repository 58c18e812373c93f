// Register file and reset bench

`timescale 1ns / 1ps

module tb_register_file;
  import aec_pkg::*;

  // Clocks with aligned rising edges, made by one process so that both edges of a
  // time step happen before any process that waits on either clock resumes
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    forever begin
      #4.348;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #4.348;
      clk = 1'b0;
    end
  end

  // pins
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;

  // core side
  pic_params_t cfg_params;
  logic        go_pending;
  logic        slice_started = 1'b0;
  logic        abort_request;
  logic        busy = 1'b0;
  logic        slice_done = 1'b0;
  logic        truncated = 1'b0;
  logic        col_mismatch = 1'b0;
  logic        aborted = 1'b0;
  logic [1:0]  perf_bin = '0;
  logic        perf_slice_active = 1'b0;
  logic        perf_cu = 1'b0;
  logic [1:0]  perf_coef_bins = '0;
  logic        perf_grant = 1'b0;
  logic        perf_cu_done = 1'b0;
  logic [7:0]  perf_cmd_latency = '0;

  logic rst_n_core;
  logic rst_n_axi;

  reset_sync u_reset_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_core)
  );

  reset_sync u_reset_axi (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_axi)
  );

  register_file u_dut (
    .clk               (clk),
    .rst_n             (rst_n_core),
    .axi_clk           (axi_clk),
    .axi_rst_n         (rst_n_axi),
    .scan_en           (scan_en),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .irq               (irq),
    .cfg_params        (cfg_params),
    .go_pending        (go_pending),
    .slice_started     (slice_started),
    .abort_request     (abort_request),
    .busy              (busy),
    .slice_done        (slice_done),
    .truncated         (truncated),
    .col_mismatch      (col_mismatch),
    .aborted           (aborted),
    .perf_bin          (perf_bin),
    .perf_slice_active (perf_slice_active),
    .perf_cu           (perf_cu),
    .perf_coef_bins    (perf_coef_bins),
    .perf_grant        (perf_grant),
    .perf_cu_done      (perf_cu_done),
    .perf_cmd_latency  (perf_cmd_latency)
  );

  // register addresses
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] PIC_SIZE = 12'h010;
  localparam logic [11:0] PIC_CTRL = 12'h014;
  localparam logic [11:0] SLICE = 12'h018;
  localparam logic [11:0] REF_DIST = 12'h01C;
  localparam logic [11:0] BWD_DIST = 12'h020;
  localparam logic [11:0] PERF_CTRL = 12'h040;
  localparam logic [11:0] PERF_BINS = 12'h044;
  localparam logic [11:0] PERF_CYCLES = 12'h048;
  localparam logic [11:0] PERF_CMD_LAT_MAX = 12'h04C;
  localparam logic [11:0] PERF_CUS = 12'h050;
  localparam logic [11:0] PERF_COEF_BINS = 12'h054;
  localparam logic [11:0] PERF_GRANT_CYCLES = 12'h058;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // check bookkeeping
  string test_name = "all";
  string fault = "none";
  int errors = 0;
  int checks = 0;

  function automatic bit faulty(string name);
    return fault == name;
  endfunction

  task automatic check(string name, bit ok, string message);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 20) $display("FAIL %s at %0t: %s", name, $time, message);
    end
  endtask

  // cycle counters, for timing checks
  longint core_cycle = 0;
  longint axi_cycle = 0;

  always @(posedge clk) core_cycle <= core_cycle + 1;
  always @(posedge axi_clk) axi_cycle <= axi_cycle + 1;

  // AXI master. It samples at the clock edge and drives 1 ns later, because a
  // nonblocking update made by a task that resumes at an edge can be committed
  // before the design's flops sample that edge. A reset of the AXI domain drops
  // the transfer in progress, as the master is reset together with the slave.
  task automatic axi_drop();
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    wait (rst_n_axi === 1'b1);
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data,
                           input logic [3:0] strb, output logic [1:0] resp);
    bit aw_done;
    bit w_done;
    bit aw_hit;
    bit w_hit;
    bit b_hit;
    #1;
    aw_done = 0;
    w_done = 0;
    resp = 2'bxx;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = addr;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_bready = 1'b1;
    while (!(aw_done && w_done)) begin
      @(posedge axi_clk);
      if (rst_n_axi !== 1'b1) begin
        axi_drop();
        return;
      end
      aw_hit = s_axi_awvalid && s_axi_awready;
      w_hit = s_axi_wvalid && s_axi_wready;
      #1;
      if (aw_hit) begin
        aw_done = 1;
        s_axi_awvalid = 1'b0;
      end
      if (w_hit) begin
        w_done = 1;
        s_axi_wvalid = 1'b0;
      end
    end
    do begin
      @(posedge axi_clk);
      if (rst_n_axi !== 1'b1) begin
        axi_drop();
        return;
      end
      b_hit = s_axi_bvalid && s_axi_bready;
      resp = s_axi_bresp;
      #1;
    end while (!b_hit);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data,
                          output logic [1:0] resp);
    bit hit;
    #1;
    data = 'x;
    resp = 2'bxx;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    s_axi_rready = 1'b1;
    do begin
      @(posedge axi_clk);
      if (rst_n_axi !== 1'b1) begin
        axi_drop();
        return;
      end
      hit = s_axi_arvalid && s_axi_arready;
      #1;
    end while (!hit);
    s_axi_arvalid = 1'b0;
    do begin
      @(posedge axi_clk);
      if (rst_n_axi !== 1'b1) begin
        axi_drop();
        return;
      end
      hit = s_axi_rvalid && s_axi_rready;
      data = s_axi_rdata;
      resp = s_axi_rresp;
      #1;
    end while (!hit);
    s_axi_rready = 1'b0;
  endtask

  task automatic write_ok(string name, input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, 4'hf, resp);
    check(name, resp == OKAY, $sformatf("write %03h got response %0d", addr, resp));
  endtask

  task automatic read_expect(string name, input logic [11:0] addr, input logic [31:0] want);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    check(name, resp == OKAY && data === want,
          $sformatf("read %03h got %08h response %0d, expected %08h", addr, data, resp, want));
  endtask

  task automatic read_value(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
  endtask

  // Drive a reset pin at the falling edge of clk, away from every rising edge
  task automatic pulse_core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_axi_reset(int cycles);
    @(negedge axi_clk);
    axi_rst_n = 1'b0;
    repeat (cycles) @(negedge axi_clk);
    axi_rst_n = 1'b1;
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Core model: starts a slice when allowed and latches the parameters like a unit
  bit          start_enable = 1'b0;
  int          start_delay = 0;
  int          slices_started = 0;
  pic_params_t latched_params;
  pic_params_t programmed_params;
  bit          programmed_valid = 1'b0;
  int          pending_cycles = 0;
  bit          started_previous = 1'b0;

  always @(negedge rst_n_axi) begin
    programmed_params = '0;
  end

  always @(posedge clk) begin
    started_previous <= slice_started;
    check("go_taken", !(started_previous && go_pending), "go_pending high in the cycle after slice_started");
    slice_started <= 1'b0;
    if (!rst_n_core) begin
      pending_cycles <= 0;
      busy <= 1'b0;
    end else if (go_pending && start_enable && !slice_started) begin
      if (pending_cycles >= start_delay) begin
        slice_started <= 1'b1;
        pending_cycles <= 0;
      end else begin
        pending_cycles <= pending_cycles + 1;
      end
    end else begin
      pending_cycles <= 0;
    end
    if (slice_started) begin
      latched_params <= cfg_params;
      slices_started <= slices_started + 1;
      busy <= 1'b1;
      check("latch", go_pending, "slice started without go_pending");
      check("latch", !programmed_valid || cfg_params == programmed_params,
            $sformatf("latched %h, programmed %h", cfg_params, programmed_params));
    end
  end

  // Monitors of the register file's own rules
  int abort_pulses = 0;
  bit abort_previous = 1'b0;

  always @(posedge clk) begin
    abort_previous <= abort_request;
    if (abort_request === 1'b1) abort_pulses <= abort_pulses + 1;
    if (faulty("abort_width")) begin
      abort_previous <= u_dut.abort_level;
      check("abort_width", !(u_dut.abort_level === 1'b1 && abort_previous), "abort longer than one cycle");
    end else begin
      check("abort_width", !(abort_request === 1'b1 && abort_previous), "abort_request longer than one cycle");
    end
    if ((faulty("go_in_axi_reset") ? axi_rst_n : rst_n_axi) === 1'b0 && rst_n_core === 1'b1) begin
      check("go_in_axi_reset", go_pending !== 1'b1, "go_pending high while the AXI domain is in reset");
    end
  end

  // Reference for ABORT across the core reset: the AXI pulse gives one request when
  // the core is out of reset in its first core cycle
  int  expected_aborts = 0;
  bit  abort_level_previous = 1'b0;

  always @(posedge clk) begin
    abort_level_previous <= u_dut.abort_level;
    if (u_dut.abort_level && !abort_level_previous
        && (faulty("abort_reset") ? rst_n : rst_n_core) === 1'b1) begin
      expected_aborts <= expected_aborts + 1;
    end
  end

  // Reference for the sticky status bits across the AXI reset, without clears
  logic [4:1] expected_status = '0;

  always @(posedge axi_clk) begin
    if (rst_n_axi !== 1'b1 && !faulty("axi_reset_event")) begin
      expected_status <= '0;
    end else begin
      expected_status <= expected_status | u_dut.event_levels;
    end
  end

  // Every ready and valid of the AXI port is low while its domain is in reset
  always @(posedge axi_clk) begin
    if ((faulty("ready_in_reset") ? axi_rst_n : rst_n_axi) === 1'b0) begin
      check("ready_in_reset",
            {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} === 5'b0,
            "an AXI ready or valid is high while the domain is in reset");
    end
  end

  // Random counter events with a reference count
  bit          perf_random = 1'b0;
  bit          perf_extra = 1'b0;
  longint      ref_bins = 0;
  longint      ref_cycles = 0;
  longint      ref_cus = 0;
  longint      ref_coef_bins = 0;
  longint      ref_grant_cycles = 0;
  int          ref_lat_max = 0;

  task automatic reset_reference();
    ref_bins = 0;
    ref_cycles = 0;
    ref_cus = 0;
    ref_coef_bins = 0;
    ref_grant_cycles = 0;
    ref_lat_max = 0;
  endtask

  always @(posedge clk) begin
    logic [1:0] bin_count;
    logic       active;
    logic       cu;
    logic [1:0] coef;
    logic       grant;
    logic       done;
    logic [7:0] latency;
    if (perf_random) begin
      bin_count = 2'($urandom_range(0, 2));
      active = ($urandom_range(0, 9) != 0);
      cu = ($urandom_range(0, 7) == 0);
      coef = 2'($urandom_range(0, 2));
      grant = ($urandom_range(0, 3) == 0);
      done = ($urandom_range(0, 6) == 0);
      latency = 8'($urandom_range(3, 13));
    end else begin
      bin_count = 0;
      active = 0;
      cu = 0;
      coef = 0;
      grant = 0;
      done = 0;
      latency = 0;
    end
    perf_bin <= bin_count;
    perf_slice_active <= active;
    perf_cu <= cu;
    perf_coef_bins <= coef + 2'(perf_extra);
    perf_grant <= grant;
    perf_cu_done <= done;
    perf_cmd_latency <= latency;
    ref_bins += bin_count;
    ref_cycles += (active && !grant) ? 1 : 0;
    ref_cus += cu;
    ref_coef_bins += coef;
    ref_grant_cycles += grant;
    if (done && latency > ref_lat_max) ref_lat_max = latency;
  end

  // Pulse one status event in the core cycle that starts at the next rising edge
  task automatic pulse_event(int index);
    @(posedge clk);
    #1;
    case (index)
      1: slice_done = 1'b1;
      2: truncated = 1'b1;
      3: col_mismatch = 1'b1;
      default: aborted = 1'b1;
    endcase
    @(posedge clk);
    #1;
    slice_done = 1'b0;
    truncated = 1'b0;
    col_mismatch = 1'b0;
    aborted = 1'b0;
  endtask

  task automatic program_params(output pic_params_t params);
    logic [31:0] size;
    logic [31:0] control;
    logic [31:0] slice;
    logic [31:0] distances;
    logic [31:0] backward;
    size = {16'b0, 16'($urandom)};
    control = {22'b0, 10'($urandom)};
    slice = {23'b0, 9'($urandom)};
    distances = $urandom;
    backward = {24'b0, 8'($urandom)};
    write_ok("program", PIC_SIZE, size);
    write_ok("program", PIC_CTRL, control);
    write_ok("program", SLICE, slice);
    write_ok("program", REF_DIST, distances);
    write_ok("program", BWD_DIST, backward);
    params.parity = control[2];
    params.pic_type = control[1:0];
    params.width8 = size[7:0];
    params.height8 = size[15:8];
    params.slice_ctu = slice[8:0];
    params.sao_luma = control[5];
    params.sao_chroma = control[6];
    params.alf_enable = control[9:7];
    params.num_ref_minus1 = control[4:3];
    params.ref_dist = distances;
    params.bwd_dist = backward[7:0];
  endtask

  task automatic wait_go_clear();
    logic [31:0] data;
    do begin
      read_value(CTRL, data);
    end while (data[0]);
  endtask

  // registers: map, responses, strobes and parameter outputs
  task automatic test_registers();
    logic [31:0] data;
    logic [1:0] resp;
    pic_params_t params;
    $display("registers: identification and unmapped addresses");
    read_expect("id", faulty("id") ? STATUS : ID, 32'h41454334);
    read_expect("id", 12'h002, 32'h41454334);
    axi_read(faulty("unmapped_read") ? ID : 12'h024, data, resp);
    check("unmapped_read", resp == SLVERR && data == 0, $sformatf("read 024 got %08h response %0d", data, resp));
    axi_read(12'hffc, data, resp);
    check("unmapped_read", resp == SLVERR && data == 0, $sformatf("read ffc got %08h response %0d", data, resp));

    $display("registers: writes without effect respond with an error");
    axi_write(faulty("write_error") ? BWD_DIST : 12'h024, 32'hffffffff, 4'hf, resp);
    check("write_error", resp == SLVERR, "write to 024 accepted");
    axi_write(ID, 32'h0, 4'hf, resp);
    check("write_error", resp == SLVERR, "write to ID accepted");
    axi_write(PERF_CYCLES, 32'h0, 4'hf, resp);
    check("write_error", resp == SLVERR, "write to PERF_CYCLES accepted");
    read_expect("write_error", ID, 32'h41454334);

    $display("registers: read back every field");
    write_ok("readback", PIC_SIZE, faulty("readback") ? 32'h0 : 32'hffffffff);
    read_expect("readback", PIC_SIZE, 32'h0000ffff);
    write_ok("readback", PIC_CTRL, 32'hffffffff);
    read_expect("readback", PIC_CTRL, 32'h000003ff);
    write_ok("readback", SLICE, 32'hffffffff);
    read_expect("readback", SLICE, 32'h000001ff);
    write_ok("readback", REF_DIST, 32'hffffffff);
    read_expect("readback", REF_DIST, 32'hffffffff);
    write_ok("readback", BWD_DIST, 32'hffffffff);
    read_expect("readback", BWD_DIST, 32'h000000ff);
    write_ok("readback", IRQ_ENABLE, 32'hffffffff);
    read_expect("readback", IRQ_ENABLE, 32'h0000001e);
    write_ok("readback", IRQ_ENABLE, 32'h0);
    read_expect("readback", PERF_CTRL, 32'h0);

    $display("registers: byte strobes");
    write_ok("strobe", REF_DIST, 32'h44332211);
    axi_write(REF_DIST, 32'hddccbbaa, faulty("strobe") ? 4'b1111 : 4'b0100, resp);
    read_expect("strobe", REF_DIST, 32'h44cc2211);
    axi_write(PIC_SIZE, 32'h00005566, 4'b0010, resp);
    write_ok("strobe", PIC_SIZE, 32'h00001234);
    axi_write(PIC_SIZE, 32'h0000abcd, 4'b0001, resp);
    read_expect("strobe", PIC_SIZE, 32'h000012cd);

    $display("registers: parameter outputs");
    if (faulty("program")) write_ok("setup_write", CTRL, 32'h1);
    repeat (4) begin
      program_params(params);
      if (faulty("cfg_params")) write_ok("program", PIC_CTRL, 32'h0);
      core_cycles(2);
      check("cfg_params", cfg_params == params, $sformatf("cfg_params %h, expected %h", cfg_params, params));
    end
  endtask

  // GO handshake and ABORT
  longint go_rise_cycle = -1;
  longint bvalid_rise_cycle = -1;
  bit     go_previous = 1'b0;
  bit     bvalid_previous = 1'b0;

  always @(posedge clk) begin
    go_previous <= go_pending;
    bvalid_previous <= s_axi_bvalid;
    if (go_pending && !go_previous) go_rise_cycle <= core_cycle;
    if (s_axi_bvalid && !bvalid_previous) bvalid_rise_cycle <= core_cycle;
  end

  task automatic test_go();
    logic [1:0] resp;
    logic [31:0] data;
    pic_params_t params;
    int started;
    int pulses;
    $display("go: set GO and check when the core sees it");
    start_enable = 1'b0;
    program_params(params);
    programmed_params = params;
    programmed_valid = 1'b1;
    if (faulty("latch")) write_ok("setup_write", SLICE, {23'b0, ~params.slice_ctu});
    write_ok("go_latency", CTRL, faulty("go_latency") ? 32'h0 : 32'h1);
    core_cycles(2);
    check("go_latency", go_pending && go_rise_cycle == bvalid_rise_cycle,
          $sformatf("go_pending rose in cycle %0d, bvalid in cycle %0d", go_rise_cycle, bvalid_rise_cycle));
    read_expect("go_latency", CTRL, 32'h1);

    $display("go: parameters are locked while GO is set");
    if (faulty("go_refuse")) begin
      start_enable = 1'b1;
      wait_go_clear();
    end
    axi_write(PIC_SIZE, 32'h0000beef, 4'hf, resp);
    check("go_refuse", resp == SLVERR, "parameter write accepted while GO is set");
    if (!faulty("go_refuse")) begin
      check("go_refuse", cfg_params == params, "parameter changed while GO is set");
    end
    axi_write(CTRL, 32'h1, 4'hf, resp);
    check("go_refuse", resp == OKAY, "GO write while GO is set refused");

    $display("go: the core starts the slice and GO clears");
    start_enable = 1'b1;
    start_delay = faulty("go_taken") ? 1000 : 5;
    started = slices_started;
    core_cycles(40);
    check("go_taken", slices_started == started + 1 && !go_pending, "the slice did not take GO");
    read_expect("go_taken", CTRL, 32'h0);
    if (faulty("single_start")) begin
      write_ok("single_start", CTRL, 32'h1);
    end
    core_cycles(40);
    check("single_start", slices_started == started + 1,
          $sformatf("%0d slices started from one GO", slices_started - started));

    $display("go: GO with ABORT counts as ABORT");
    if (faulty("single_start")) wait_go_clear();
    pulses = abort_pulses;
    axi_write(CTRL, faulty("go_abort") ? 32'h1 : 32'h3, 4'hf, resp);
    core_cycles(6);
    check("go_abort", resp == OKAY && abort_pulses == pulses + 1 && !go_pending,
          $sformatf("response %0d, %0d abort pulses, go_pending %b", resp, abort_pulses - pulses, go_pending));
    read_expect("go_abort", CTRL, 32'h0);

    $display("go: one abort request per ABORT write");
    pulses = abort_pulses;
    repeat (faulty("abort_count") ? 4 : 3) begin
      axi_write(CTRL, 32'h2, 4'hf, resp);
    end
    core_cycles(6);
    check("abort_count", abort_pulses == pulses + 3, $sformatf("%0d abort pulses for 3 writes", abort_pulses - pulses));
    start_enable = 1'b0;
    programmed_valid = 1'b0;
  endtask

  // status, interrupt and BUSY
  task automatic test_status();
    logic [31:0] data;
    $display("status: every event at both phases of axi_clk");
    write_ok("status_clear", STATUS, 32'h1e);
    for (int index = 1; index <= 4; index++) begin
      for (int phase = 0; phase < 2; phase++) begin
        #1;
        @(posedge axi_clk);
        repeat (phase) @(posedge clk);
        if (!(faulty("status_set") && index == 3 && phase == 1)) pulse_event(index);
        core_cycles(4);
        read_expect("status_set", STATUS, 32'(1 << index));
        write_ok("status_clear", STATUS, faulty("status_clear") ? 32'h0 : 32'(1 << index));
        read_expect("status_clear", STATUS, 32'h0);
      end
    end

    $display("status: an event wins over a clear of the same bit");
    #1;
    truncated = 1'b1;
    core_cycles(2);
    if (faulty("status_set_wins")) begin
      truncated = 1'b0;
      core_cycles(4);
    end
    write_ok("status_set_wins", STATUS, 32'h04);
    read_expect("status_set_wins", STATUS, 32'h04);
    #1;
    truncated = 1'b0;
    core_cycles(4);
    write_ok("status_set_wins", STATUS, 32'h04);
    read_expect("status_set_wins", STATUS, 32'h00);

    $display("status: interrupt");
    if (!faulty("irq")) write_ok("irq", IRQ_ENABLE, 32'h08);
    pulse_event(2);
    core_cycles(6);
    check("irq", irq == 1'b0, "irq from a disabled bit");
    pulse_event(3);
    core_cycles(6);
    check("irq", irq == 1'b1, "no irq from an enabled bit");
    write_ok("irq", STATUS, 32'h08);
    core_cycles(4);
    check("irq", irq == 1'b0, "irq after the clear");
    write_ok("irq", STATUS, 32'h1e);
    write_ok("irq", IRQ_ENABLE, 32'h0);

    $display("status: BUSY");
    #1;
    busy = !faulty("busy");
    core_cycles(4);
    read_expect("busy", STATUS, 32'h1);
    #1;
    busy = 1'b0;
    core_cycles(4);
    read_expect("busy", STATUS, 32'h0);
  endtask

  // performance counters
  task automatic read_counters(output longint values[6]);
    logic [31:0] data;
    read_value(PERF_BINS, data);
    values[0] = data;
    read_value(PERF_CYCLES, data);
    values[1] = data;
    read_value(PERF_CMD_LAT_MAX, data);
    values[2] = data;
    read_value(PERF_CUS, data);
    values[3] = data;
    read_value(PERF_COEF_BINS, data);
    values[4] = data;
    read_value(PERF_GRANT_CYCLES, data);
    values[5] = data;
  endtask

  function automatic bit all_zero(longint values[6]);
    foreach (values[i]) begin
      if (values[i] != 0) return 0;
    end
    return 1;
  endfunction

  function automatic string show(longint values[6]);
    return $sformatf("bin_count %0d cycles %0d lat_max %0d cus %0d coef %0d grant %0d",
                     values[0], values[1], values[2], values[3], values[4], values[5]);
  endfunction

  task automatic test_counters();
    longint first[6];
    longint second[6];
    longint expected[6];
    longint total[6];
    logic [31:0] data;
    logic [31:0] again;
    $display("counters: exact count after the events stop");
    write_ok("setup_write", faulty("setup_write") ? 12'h03c : PERF_CTRL, 32'h2);
    core_cycles(4);
    reset_reference();
    perf_random = 1'b1;
    core_cycles(1500);
    if (faulty("counters_exact")) begin
      #1;
      perf_extra = 1'b1;
      @(posedge clk);
      #1;
      perf_extra = 1'b0;
    end
    perf_random = 1'b0;
    core_cycles(6);
    write_ok("setup_write", PERF_CTRL, 32'h1);
    read_counters(first);
    expected = '{ref_bins, ref_cycles, ref_lat_max, ref_cus, ref_coef_bins, ref_grant_cycles};
    check("counters_exact", first == expected, {"got ", show(first), ", expected ", show(expected)});

    $display("counters: snapshot and clear while counting");
    write_ok("setup_write", PERF_CTRL, 32'h2);
    core_cycles(4);
    reset_reference();
    perf_random = 1'b1;
    core_cycles(700);
    write_ok("setup_write", PERF_CTRL, 32'h3);
    read_value(PERF_BINS, data);
    core_cycles(50);
    if (faulty("snapshot_stable")) write_ok("setup_write", PERF_CTRL, 32'h1);
    read_value(PERF_BINS, again);
    check("snapshot_stable", data == again, "snapshot changed without a SNAPSHOT write");
    read_counters(first);
    core_cycles(400);
    if (faulty("counters_total")) begin
      #1;
      perf_extra = 1'b1;
      @(posedge clk);
      #1;
      perf_extra = 1'b0;
    end
    perf_random = 1'b0;
    core_cycles(6);
    write_ok("setup_write", PERF_CTRL, 32'h1);
    read_counters(second);
    for (int i = 0; i < 6; i++) total[i] = first[i] + second[i];
    total[2] = first[2] > second[2] ? first[2] : second[2];
    expected = '{ref_bins, ref_cycles, ref_lat_max, ref_cus, ref_coef_bins, ref_grant_cycles};
    check("counters_total", total == expected, {"got ", show(total), ", expected ", show(expected)});

    $display("counters: clear");
    write_ok("setup_write", PERF_CTRL, faulty("counters_clear") ? 32'h0 : 32'h2);
    core_cycles(4);
    write_ok("setup_write", PERF_CTRL, 32'h1);
    read_counters(first);
    check("counters_clear", all_zero(first), {"got ", show(first)});
    reset_reference();
  endtask

  // core reset alone
  task automatic test_reset_core();
    logic [31:0] data;
    logic [1:0] resp;
    pic_params_t params;
    longint values[6];
    bit traffic_ok;
    int started;
    $display("reset_core: registers survive, counters and GO clear");
    program_params(params);
    write_ok("setup_write", IRQ_ENABLE, 32'h12);
    pulse_event(1);
    pulse_event(4);
    perf_random = 1'b1;
    core_cycles(200);
    perf_random = 1'b0;
    write_ok("setup_write", PERF_CTRL, 32'h1);
    read_counters(values);
    check("core_reset_clears", values[0] != 0, "no counts before the reset");
    write_ok("setup_write", CTRL, 32'h1);
    core_cycles(4);

    // Read continuously while the core domain is in reset
    traffic_ok = 1'b1;
    fork
      begin
        repeat (12) begin
          axi_read(PIC_SIZE, data, resp);
          if (resp != OKAY || data != {16'b0, params.height8, params.width8}) traffic_ok = 1'b0;
        end
      end
      begin
        core_cycles(3);
        if (faulty("core_reset_keeps")) pulse_axi_reset(4);
        else if (!faulty("core_reset_clears")) pulse_core_reset(4);
      end
    join
    check("core_reset_keeps", traffic_ok, "AXI reads disturbed by the core reset");
    core_cycles(4);
    read_expect("core_reset_keeps", PIC_SIZE, {16'b0, params.height8, params.width8});
    read_expect("core_reset_keeps", REF_DIST, params.ref_dist);
    read_expect("core_reset_keeps", IRQ_ENABLE, 32'h12);
    read_expect("core_reset_keeps", STATUS, 32'h12);
    check("core_reset_keeps", irq == 1'b1, "irq lost in the core reset");
    read_counters(values);
    check("core_reset_clears", all_zero(values), {"snapshots after reset: ", show(values)});
    read_expect("core_reset_clears", CTRL, 32'h0);
    check("core_reset_clears", !go_pending, "go_pending after the core reset");
    write_ok("setup_write", STATUS, 32'h1e);
    write_ok("setup_write", IRQ_ENABLE, 32'h0);

    $display("reset_core: GO is refused while the core domain is in reset");
    fork
      pulse_core_reset(faulty("go_in_core_reset") ? 1 : 40);
      begin
        core_cycles(8);
        axi_write(CTRL, 32'h1, 4'hf, resp);
        check("go_in_core_reset", resp == SLVERR, "GO accepted while the core domain is in reset");
        read_expect("go_in_core_reset", CTRL, 32'h0);
      end
    join
    core_cycles(4);

    $display("reset_core: GO written around the release of the core reset");
    for (int offset = 0; offset < 8; offset++) begin
      fork
        pulse_core_reset(4);
        begin
          core_cycles(offset);
          axi_write(CTRL, 32'h1, faulty("go_after_core_reset") ? 4'b0010 : 4'b1111, resp);
        end
      join
      // The write took effect one axi_clk cycle before its response was sampled
      core_cycles(8);
      read_value(CTRL, data);
      check("go_after_core_reset", (resp == OKAY && data == 1) || (resp == SLVERR && data == 0),
            $sformatf("offset %0d: response %0d, GO %0d", offset, resp, data[0]));
      if (resp == OKAY) begin
        pulse_core_reset(4);
        core_cycles(4);
      end
    end

    $display("reset_core: minimum reset in each cycle around a slice start");
    start_delay = 2;
    for (int offset = 0; offset < 10; offset++) begin
      program_params(params);
      programmed_params = params;
      programmed_valid = 1'b1;
      start_enable = 1'b1;
      started = slices_started;
      fork
        write_ok("core_reset_sweep", CTRL, 32'h1);
        begin
          wait (go_pending);
          core_cycles(offset);
          if (faulty("core_reset_sweep")) start_enable = 1'b0;
          else pulse_core_reset(4);
        end
      join
      core_cycles(6);
      start_enable = !faulty("core_reset_sweep");
      core_cycles(20);
      check("core_reset_sweep", !go_pending && u_dut.u_regs_axi.go == 1'b0,
            $sformatf("offset %0d: GO still pending after the reset", offset));
      check("core_reset_sweep", slices_started <= started + 1,
            $sformatf("offset %0d: %0d slices from one GO", offset, slices_started - started));
      read_expect("core_reset_sweep", CTRL, 32'h0);
    end
    start_enable = 1'b0;
    programmed_valid = 1'b0;

    $display("reset_core: status events in each cycle before the reset");
    for (int offset = 0; offset < 6; offset++) begin
      bit generated;
      write_ok("core_reset_event", STATUS, 32'h1e);
      generated = 1'b0;
      fork
        pulse_core_reset(4);
        begin
          // the internal reset falls two edges after the pin
          @(negedge clk);
          core_cycles(offset);
          #1;
          if (rst_n_core || faulty("core_reset_event")) begin
            generated = 1'b1;
            col_mismatch = 1'b1;
            @(posedge clk);
            #1;
            col_mismatch = 1'b0;
          end
        end
      join
      core_cycles(6);
      read_expect("core_reset_event", STATUS, generated ? 32'h08 : 32'h00);
    end
    write_ok("core_reset_event", STATUS, 32'h1e);

    $display("reset_core: ABORT in each cycle around the core reset");
    for (int offset = 0; offset < 10; offset++) begin
      int pulses;
      int expected;
      pulses = abort_pulses;
      expected = expected_aborts;
      fork
        axi_write(CTRL, 32'h2, 4'hf, resp);
        begin
          core_cycles(offset);
          pulse_core_reset(4);
        end
      join
      core_cycles(8);
      check("abort_reset", abort_pulses - pulses == expected_aborts - expected && abort_pulses - pulses <= 1,
            $sformatf("offset %0d: %0d abort requests, %0d expected", offset, abort_pulses - pulses,
                      expected_aborts - expected));
    end
  endtask

  // AXI reset alone
  task automatic test_reset_axi();
    logic [31:0] data;
    logic [1:0] resp;
    pic_params_t params;
    longint values[6];
    longint handshake_cycle;
    longint release_cycle;
    int started;
    int pulses;
    $display("reset_axi: a slice in progress and the counters carry on");
    program_params(params);
    programmed_params = params;
    programmed_valid = 1'b1;
    write_ok("setup_write", IRQ_ENABLE, 32'h1e);
    write_ok("setup_write", CTRL, 32'h1);
    start_delay = 1;
    start_enable = 1'b1;
    wait (slice_started);
    @(posedge clk);
    start_enable = 1'b0;
    write_ok("setup_write", PERF_CTRL, 32'h2);
    core_cycles(4);
    reset_reference();
    perf_random = 1'b1;
    pulses = abort_pulses;
    started = slices_started;
    pulse_event(1);
    core_cycles(20);
    if (faulty("axi_reset_core_unchanged")) pulse_core_reset(4);
    else if (!faulty("axi_reset_clears")) pulse_axi_reset(4);
    core_cycles(100);
    perf_random = 1'b0;
    core_cycles(6);
    check("axi_reset_core_unchanged", busy && latched_params == params && slices_started == started
          && abort_pulses == pulses && !go_pending, "the slice in progress changed");
    write_ok("setup_write", PERF_CTRL, 32'h1);
    read_counters(values);
    check("axi_reset_core_unchanged", values[0] == ref_bins && values[3] == ref_cus,
          {"counters after the AXI reset: ", show(values)});
    read_expect("axi_reset_clears", PIC_SIZE, 32'h0);
    read_expect("axi_reset_clears", REF_DIST, 32'h0);
    read_expect("axi_reset_clears", IRQ_ENABLE, 32'h0);
    read_expect("axi_reset_clears", STATUS, 32'h1);
    check("axi_reset_clears", irq == 1'b0, "irq after the AXI reset");
    #1;
    busy = 1'b0;
    programmed_valid = 1'b0;

    $display("reset_axi: an access in the first cycle after the reset");
    for (int kind = 0; kind < 2; kind++) begin
      fork
        pulse_axi_reset(4);
        begin
          // present the request during the reset and wait for the release
          @(negedge axi_clk);
          @(negedge axi_clk);
          #1;
          if (kind == 0) begin
            s_axi_arvalid = 1'b1;
            s_axi_araddr = ID;
            s_axi_rready = 1'b1;
          end else begin
            s_axi_awvalid = 1'b1;
            s_axi_awaddr = SLICE;
            s_axi_wvalid = 1'b1;
            s_axi_wdata = 32'h155;
            s_axi_wstrb = 4'hf;
            s_axi_bready = 1'b1;
          end
          wait (axi_rst_n);
          release_cycle = axi_cycle;
          do begin
            @(posedge axi_clk);
          end while (!((kind == 0 && s_axi_arvalid && s_axi_arready)
                       || (kind == 1 && s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready)));
          handshake_cycle = axi_cycle;
          #1;
          s_axi_arvalid = 1'b0;
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
        end
      join
      // The pin rose after edge m-1 and the handshake is seen before the counter
      // moves at edge m+2, so the two counts differ by two
      check("axi_first_access", handshake_cycle == release_cycle + (faulty("axi_first_access") ? 1 : 2),
            $sformatf("handshake %0d cycles after the release", handshake_cycle - release_cycle));
      axi_cycles_wait(4);
      #1;
      s_axi_rready = 1'b0;
      s_axi_bready = 1'b0;
    end
    read_expect("axi_first_access", SLICE, 32'h155);

    $display("reset_axi: minimum reset in each cycle around GO and the slice start");
    start_delay = 0;
    for (int offset = 0; offset < 12; offset++) begin
      program_params(params);
      programmed_params = params;
      programmed_valid = 1'b1;
      start_enable = 1'b1;
      fork
        begin
          axi_write(CTRL, 32'h1, 4'hf, resp);
        end
        begin
          core_cycles(offset);
          if (faulty("axi_reset_sweep")) start_enable = 1'b0;
          else pulse_axi_reset(4);
        end
      join
      core_cycles(10);
      check("axi_reset_sweep", !go_pending, $sformatf("offset %0d: go_pending after the AXI reset", offset));
      start_enable = 1'b0;
      #1;
      busy = 1'b0;
    end
    programmed_valid = 1'b0;

    $display("reset_axi: status events and ABORT in each cycle around the AXI reset");
    for (int offset = 0; offset < 20; offset++) begin
      int pulses;
      int expected;
      write_ok("setup_write", STATUS, 32'h1e);
      core_cycles(4);
      pulses = abort_pulses;
      expected = expected_aborts;
      fork
        begin
          core_cycles(offset);
          pulse_event(2);
        end
        axi_write(CTRL, 32'h2, 4'hf, resp);
        begin
          core_cycles(3);
          pulse_axi_reset(4);
        end
      join
      core_cycles(8);
      read_value(STATUS, data);
      check("axi_reset_event", data[4:1] == expected_status,
            $sformatf("offset %0d: STATUS %02h, expected %02h", offset, data[4:1], expected_status));
      check("abort_reset", abort_pulses - pulses == expected_aborts - expected,
            $sformatf("offset %0d: %0d abort requests, %0d expected", offset, abort_pulses - pulses,
                      expected_aborts - expected));
    end
  endtask

  task automatic axi_cycles_wait(int count);
    repeat (count) @(posedge axi_clk);
  endtask

  // Every ready and valid is low from the second edge after the pin falls
  task automatic test_reset_ready();
    $display("reset_ready: AXI ready and valid outputs against the reset pin");
    @(negedge axi_clk);
    axi_rst_n = 1'b0;
    @(posedge axi_clk);
    check("ready_edges", s_axi_awready && s_axi_arready, "ready fell at the first edge after the pin");
    @(posedge axi_clk);
    #1;
    check("ready_edges", faulty("ready_edges") ? s_axi_awready : !s_axi_awready && !s_axi_arready,
          "ready still high after the second edge");
    repeat (3) @(negedge axi_clk);
    axi_rst_n = 1'b1;
    @(posedge axi_clk);
    #1;
    check("ready_edges", !s_axi_awready, "ready high after the first edge of the release");
    @(posedge axi_clk);
    #1;
    check("ready_edges", s_axi_awready && s_axi_arready, "ready low after the second edge of the release");
  endtask

  // both resets from a random start state
  task automatic test_reset_both();
    logic [31:0] data;
    longint values[6];
    $display("reset_both: start state after both resets");
    read_expect("both_clean", CTRL, 32'h0);
    read_expect("both_clean", STATUS, 32'h0);
    read_expect("both_clean", IRQ_ENABLE, 32'h0);
    read_expect("both_clean", PIC_SIZE, 32'h0);
    read_expect("both_clean", PIC_CTRL, 32'h0);
    read_expect("both_clean", SLICE, 32'h0);
    read_expect("both_clean", REF_DIST, 32'h0);
    read_expect("both_clean", BWD_DIST, 32'h0);
    read_counters(values);
    check("both_clean", all_zero(values), {"snapshots: ", show(values)});
    check("both_clean", !go_pending && !abort_request && !irq, "a control output is set after reset");

    $display("reset_both: both resets together in mid-traffic, with offsets");
    for (int offset = 0; offset < 4; offset++) begin
      write_ok("setup_write", PIC_SIZE, 32'h1234);
      write_ok("setup_write", IRQ_ENABLE, 32'h2);
      pulse_event(1);
      perf_random = 1'b1;
      core_cycles(20);
      write_ok("setup_write", PERF_CTRL, 32'h1);
      fork
        pulse_axi_reset(4);
        begin
          core_cycles(offset);
          if (!faulty("reset_both")) pulse_core_reset(4);
        end
      join
      perf_random = 1'b0;
      core_cycles(8);
      read_expect("reset_both", PIC_SIZE, 32'h0);
      read_expect("reset_both", STATUS, 32'h0);
      read_counters(values);
      check("reset_both", all_zero(values), {"snapshots: ", show(values)});
    end
  endtask

  // No output is unknown after both resets. Only a four-state simulator can tell,
  // so the check fails in a two-state one.
  task automatic test_no_x();
    logic probe;
    $display("no_x: outputs after both resets");
    probe = 1'bx;
    check("no_x", probe === 1'bx, "the simulator has two states, so unknown values cannot be checked");
    check("no_x", !$isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
                               s_axi_bresp, s_axi_rresp, s_axi_rdata, irq, go_pending, abort_request,
                               cfg_params}),
          "unknown output after reset");
  endtask

  // Apply both resets from time zero, at their minimum length
  task automatic power_up();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    if (faulty("both_clean")) begin
      // leave the AXI domain in its start state, with its synchronizer bypassed
      test_mode = 1'b1;
      axi_rst_n = 1'b1;
      repeat (4) @(negedge clk);
      rst_n = 1'b1;
      repeat (4) @(negedge clk);
      test_mode = 1'b0;
    end else begin
      fork
        begin
          repeat (4) @(negedge clk);
          rst_n = 1'b1;
        end
        begin
          repeat (4) @(negedge axi_clk);
          axi_rst_n = 1'b1;
        end
      join
    end
    core_cycles(6);
  endtask

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("fault=%s", fault));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("tb_register_file: test %s, fault %s", test_name, fault);
    power_up();
    if (test_name == "no_x") test_no_x();
    if (test_name == "all" || test_name == "reset_both") test_reset_both();
    if (test_name == "all" || test_name == "registers") test_registers();
    if (test_name == "all" || test_name == "go") test_go();
    if (test_name == "all" || test_name == "status") test_status();
    if (test_name == "all" || test_name == "counters") test_counters();
    if (test_name == "all" || test_name == "reset_core") test_reset_core();
    if (test_name == "all" || test_name == "reset_axi") test_reset_axi();
    if (test_name == "all" || test_name == "reset_ready") test_reset_ready();
    core_cycles(10);
    if (errors == 0) begin
      $display("PASS tb_register_file %s: %0d checks", test_name, checks);
    end else begin
      $display("FAIL tb_register_file %s: %0d of %0d checks failed", test_name, errors, checks);
      $error("tb_register_file failed");
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL tb_register_file: timeout");
    $fatal(1, "timeout");
  end

endmodule
