// Wrapper bench

`timescale 1ns / 1ps

module tb_wrappers;

  localparam int CYCLES = 4000;

  logic clk = 1'b0;
  int errors = 0;
  int checks = 0;
  int fault = 0;
  int seed = 1;

  always #4.3475 clk = ~clk;

  // scan shift, which must leave every memory idle
  logic scan = 1'b0;

  // two-port memories
  logic        w256_en = 1'b0;
  logic [7:0]  w256_addr = '0;
  logic [31:0] w256_data = '0;
  logic        r256_en = 1'b0;
  logic [7:0]  r256_addr = '0;
  logic [31:0] r256_data;

  logic        w512_en = 1'b0;
  logic [8:0]  w512_addr = '0;
  logic [31:0] w512_data = '0;
  logic        r512_en = 1'b0;
  logic [8:0]  r512_addr = '0;
  logic [31:0] r512_data;

  sram_2p_256x32 u_2p_256 (
    .clk     (clk),
    .scan_en (scan),
    .wr_en   (w256_en),
    .wr_addr (w256_addr),
    .wr_data (w256_data),
    .rd_en   (r256_en),
    .rd_addr (r256_addr),
    .rd_data (r256_data)
  );

  sram_2p_512x32 u_2p_512 (
    .clk     (clk),
    .scan_en (scan),
    .wr_en   (w512_en),
    .wr_addr (w512_addr),
    .wr_data (w512_data),
    .rd_en   (r512_en),
    .rd_addr (r512_addr),
    .rd_data (r512_data)
  );

  // single-port memories
  logic        s256_en = 1'b0;
  logic        s256_wr = 1'b0;
  logic [7:0]  s256_addr = '0;
  logic [31:0] s256_wdata = '0;
  logic [31:0] s256_rdata;

  logic        s512_en = 1'b0;
  logic        s512_wr = 1'b0;
  logic [8:0]  s512_addr = '0;
  logic [31:0] s512_wdata = '0;
  logic [31:0] s512_rdata;

  sram_1p_256x32 u_1p_256 (
    .clk     (clk),
    .scan_en (scan),
    .en      (s256_en),
    .wr      (s256_wr),
    .addr    (s256_addr),
    .wr_data (s256_wdata),
    .rd_data (s256_rdata)
  );

  sram_1p_512x32 u_1p_512 (
    .clk     (clk),
    .scan_en (scan),
    .en      (s512_en),
    .wr      (s512_wr),
    .addr    (s512_addr),
    .wr_data (s512_wdata),
    .rd_data (s512_rdata)
  );

  // clock gate
  logic gate_enable = 1'b0;
  logic gate_test = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (gate_test),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) gated_edges <= gated_edges + 1;

  // Reference contents. Each memory has a read-data expectation that is set by a
  // read and must then hold, so every cycle after the first read is checked.
  logic [31:0] ref_w256 [256];
  logic [31:0] ref_w512 [512];
  logic [31:0] ref_s256 [256];
  logic [31:0] ref_s512 [512];
  logic [31:0] expect_w256;
  logic [31:0] expect_w512;
  logic [31:0] expect_s256;
  logic [31:0] expect_s512;
  logic        valid_w256 = 1'b0;
  logic        valid_w512 = 1'b0;
  logic        valid_s256 = 1'b0;
  logic        valid_s512 = 1'b0;

  task automatic check(string what, logic [31:0] got, logic [31:0] want);
    checks++;
    if (got !== want) begin
      if (errors < 10) $display("FAIL %s at %0t: got %08h, expected %08h", what, $time, got, want);
      errors++;
    end
  endtask

  // Sample like a flop of the design: outputs of the previous edge, before this
  // edge's updates.
  always @(posedge clk) begin
    if (valid_w256) check("2p_256 read data", r256_data, expect_w256);
    if (valid_w512) check("2p_512 read data", r512_data, expect_w512);
    if (valid_s256) check("1p_256 read data", s256_rdata, expect_s256);
    if (valid_s512) check("1p_512 read data", s512_rdata, expect_s512);
  end

  // Update the reference from the inputs that this edge samples. While the chains
  // shift, nothing is read or written.
  always @(posedge clk) if (!scan) begin
    if (r256_en) begin
      expect_w256 <= ref_w256[r256_addr];
      valid_w256 <= 1'b1;
    end
    if (w256_en) ref_w256[w256_addr] <= w256_data;
    if (r512_en) begin
      expect_w512 <= ref_w512[r512_addr];
      valid_w512 <= 1'b1;
    end
    if (w512_en) ref_w512[w512_addr] <= w512_data;
    if (s256_en && s256_wr) ref_s256[s256_addr] <= s256_wdata;
    if (s256_en && !s256_wr) begin
      expect_s256 <= ref_s256[s256_addr];
      valid_s256 <= 1'b1;
    end
    if (s512_en && s512_wr) ref_s512[s512_addr] <= s512_wdata;
    if (s512_en && !s512_wr) begin
      expect_s512 <= ref_s512[s512_addr];
      valid_s512 <= 1'b1;
    end
  end

  // Drive the memories from the clock edge with nonblocking updates, exactly as the
  // design's flops do, so the sampling race at the macro pins is exercised.
  task automatic drive_fill(int i);
    w256_en <= (i < 256);
    w256_addr <= i[7:0];
    w256_data <= $urandom;
    w512_en <= 1'b1;
    w512_addr <= i[8:0];
    w512_data <= $urandom;
    s256_en <= (i < 256);
    s256_wr <= 1'b1;
    s256_addr <= i[7:0];
    s256_wdata <= $urandom;
    s512_en <= 1'b1;
    s512_wr <= 1'b1;
    s512_addr <= i[8:0];
    s512_wdata <= $urandom;
  endtask

  task automatic drive_random(int cycle);
    logic [8:0] write_addr;
    logic [8:0] read_addr;
    write_addr = 9'($urandom);
    read_addr = 9'($urandom);
    w256_en <= $urandom_range(0, 1);
    w256_addr <= write_addr[7:0];
    w256_data <= $urandom;
    r256_en <= ($urandom_range(0, 2) != 0) && (write_addr[7:0] != read_addr[7:0]);
    r256_addr <= read_addr[7:0];
    w512_en <= $urandom_range(0, 1);
    w512_addr <= write_addr;
    w512_data <= $urandom;
    r512_en <= ($urandom_range(0, 2) != 0) && (write_addr != read_addr);
    r512_addr <= read_addr;
    s256_en <= $urandom_range(0, 1);
    s256_wr <= $urandom_range(0, 1);
    s256_addr <= read_addr[7:0];
    s256_wdata <= $urandom;
    s512_en <= $urandom_range(0, 1);
    s512_wr <= $urandom_range(0, 1);
    s512_addr <= write_addr;
    s512_wdata <= $urandom;

    // Corrupt one input behind the reference's back
    if (cycle == 100) begin
      if (fault == 1) corrupt_2p_256();
      if (fault == 2) corrupt_2p_512();
    end
    if (cycle == 101) begin
      if (fault == 3) corrupt_1p_256();
      if (fault == 4) corrupt_1p_512();
    end

    // Read the corrupted words back
    if (cycle == 102) begin
      r256_en <= 1'b1;
      r256_addr <= 8'd3;
      w256_addr <= 8'd4;
      r512_en <= 1'b1;
      r512_addr <= 9'd3;
      w512_addr <= 9'd4;
      s256_en <= 1'b1;
      s256_wr <= 1'b0;
      s256_addr <= 8'd3;
    end
  endtask

  task automatic corrupt_2p_256();
    force u_2p_256.wr_data = 32'h0bad0bad;
    force u_2p_256.wr_en = 1'b1;
    force u_2p_256.wr_addr = 8'd3;
    @(posedge clk);
    #1;
    release u_2p_256.wr_data;
    release u_2p_256.wr_en;
    release u_2p_256.wr_addr;
  endtask

  task automatic corrupt_2p_512();
    force u_2p_512.wr_data = 32'h0bad0bad;
    force u_2p_512.wr_en = 1'b1;
    force u_2p_512.wr_addr = 9'd3;
    @(posedge clk);
    #1;
    release u_2p_512.wr_data;
    release u_2p_512.wr_en;
    release u_2p_512.wr_addr;
  endtask

  task automatic corrupt_1p_256();
    force u_1p_256.wr_data = 32'h0bad0bad;
    force u_1p_256.en = 1'b1;
    force u_1p_256.wr = 1'b1;
    force u_1p_256.addr = 8'd3;
    @(posedge clk);
    #1;
    release u_1p_256.wr_data;
    release u_1p_256.en;
    release u_1p_256.wr;
    release u_1p_256.addr;
  endtask

  task automatic corrupt_1p_512();
    force u_1p_512.en = 1'b1;
    force u_1p_512.wr = 1'b0;
    @(posedge clk);
    #1;
    release u_1p_512.en;
    release u_1p_512.wr;
  endtask

  // Drive random accesses while scan_en is high, then read every word back
  task automatic test_scan_idle();
    $display("memories: %0d random cycles with scan_en high", CYCLES / 4);
    scan <= 1'b1;
    if (fault == 6) force u_2p_512.scan_en = 1'b0;
    for (int cycle = 0; cycle < CYCLES / 4; cycle++) begin
      drive_random(CYCLES + cycle);
      @(posedge clk);
    end
    scan <= 1'b0;
    release u_2p_512.scan_en;
    $display("memories: read every word after the scan phase");
    for (int i = 0; i < 512; i++) begin
      w256_en <= 1'b0;
      w512_en <= 1'b0;
      r256_en <= (i < 256);
      r256_addr <= i[7:0];
      r512_en <= 1'b1;
      r512_addr <= i[8:0];
      s256_en <= (i < 256);
      s256_wr <= 1'b0;
      s256_addr <= i[7:0];
      s512_en <= 1'b1;
      s512_wr <= 1'b0;
      s512_addr <= i[8:0];
      @(posedge clk);
    end
    r256_en <= 1'b0;
    r512_en <= 1'b0;
    s256_en <= 1'b0;
    s512_en <= 1'b0;
    repeat (4) @(posedge clk);
  endtask

  task automatic test_clock_gate();
    int start_edges;
    $display("clock gate: enabled, disabled, test enable");
    gate_enable <= 1'b1;
    gate_test <= 1'b0;
    @(posedge clk);
    @(posedge clk);
    #1;
    start_edges = gated_edges;
    repeat (10) @(posedge clk);
    #1;
    if (gated_edges - start_edges != 10) begin
      $display("FAIL clock gate enabled: %0d edges in 10 cycles", gated_edges - start_edges);
      errors++;
    end
    @(posedge clk);
    gate_enable <= (fault == 5);
    @(posedge clk);
    #1;
    start_edges = gated_edges;
    repeat (10) @(posedge clk);
    #1;
    if (gated_edges - start_edges != 0) begin
      $display("FAIL clock gate disabled: %0d edges in 10 cycles", gated_edges - start_edges);
      errors++;
    end
    if (gated_clk !== 1'b0) begin
      $display("FAIL clock gate output %b while the gate is closed", gated_clk);
      errors++;
    end
    gate_test <= 1'b1;
    @(posedge clk);
    #1;
    start_edges = gated_edges;
    repeat (10) @(posedge clk);
    #1;
    if (gated_edges - start_edges != 10) begin
      $display("FAIL clock gate test enable: %0d edges in 10 cycles", gated_edges - start_edges);
      errors++;
    end
    checks += 4;
  endtask

  initial begin
    void'($value$plusargs("fault=%d", fault));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (2) @(posedge clk);

    $display("memories: fill every word");
    for (int i = 0; i < 512; i++) begin
      drive_fill(i);
      @(posedge clk);
    end

    $display("memories: %0d random cycles of reads and writes", CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      drive_random(cycle);
      @(posedge clk);
    end
    w256_en <= 1'b0;
    r256_en <= 1'b0;
    w512_en <= 1'b0;
    r512_en <= 1'b0;
    s256_en <= 1'b0;
    s512_en <= 1'b0;
    repeat (4) @(posedge clk);

    test_scan_idle();
    test_clock_gate();

    if (errors == 0) begin
      $display("PASS tb_wrappers: %0d checks", checks);
    end else begin
      $display("FAIL tb_wrappers: %0d of %0d checks failed", errors, checks);
      $error("tb_wrappers failed");
    end
    $finish;
  end

endmodule
