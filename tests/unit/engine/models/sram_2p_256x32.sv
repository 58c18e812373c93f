// Two-port 256x32 memory, testbench model

module sram_2p_256x32 (
  input  logic        clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] memory [256];

  // start from garbage, as the macro does
  initial begin
    for (int i = 0; i < 256; i++) begin
      memory[i] = $urandom;
    end
    rd_data = $urandom;
  end

  // a read that meets a write to its address returns garbage
  always_ff @(posedge clk) begin
    if (wr_en) begin
      memory[wr_addr] <= wr_data;
    end
    if (rd_en) begin
      rd_data <= (wr_en && wr_addr == rd_addr) ? 32'hDEAD_BEEF : memory[rd_addr];
    end
  end

endmodule
