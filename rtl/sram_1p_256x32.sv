// Single-port 256x32 SRAM wrapper

module sram_1p_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        en,
  input  logic        wr,
  input  logic [7:0]  addr,
  input  logic [31:0] wr_data,
  output logic [31:0] rd_data
);

  logic memory_enable;
  logic write_enable;
  logic read_enable;

  // Hold the macro idle while the chains shift, so that a scan load leaves its
  // contents unchanged. Both strobes follow the enable, so an idle port keeps its
  // output.
  assign memory_enable = en & ~scan_en;
  assign write_enable = memory_enable & wr;
  assign read_enable = memory_enable & ~wr;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (rd_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

endmodule
