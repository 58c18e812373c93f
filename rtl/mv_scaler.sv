// Motion vector scaling unit

module mv_scaler #(
  parameter int TAG_WIDTH = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // operation in
  input  logic                 in_valid,
  input  logic [15:0]          in_mv_x,
  input  logic [15:0]          in_mv_y,
  input  logic [21:0]          in_factor,
  input  logic [13:0]          in_round,
  input  logic                 in_round_signed,
  input  logic [TAG_WIDTH-1:0] in_tag,

  // scaled and clipped vector out, two cycles after the operation
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [15:0]          out_mv_x,
  output logic [15:0]          out_mv_y
);

  // operand stage
  logic                 operand_valid;
  logic [15:0]          operand_mv_x;
  logic [15:0]          operand_mv_y;
  logic [21:0]          operand_factor;
  logic [13:0]          operand_round;
  logic                 operand_round_signed;
  logic [TAG_WIDTH-1:0] operand_tag;

  // product stage
  logic                 product_valid;
  logic [TAG_WIDTH-1:0] product_tag;
  logic signed [24:0]   product_x;
  logic signed [24:0]   product_y;

  logic [13:0] addend_x;
  logic [13:0] addend_y;
  // The low 14 bits of the products only carry into the kept bits
  // verilator lint_off UNUSEDSIGNAL
  logic signed [38:0] full_x;
  logic signed [38:0] full_y;
  // verilator lint_on UNUSEDSIGNAL

  // stage clocks
  logic operand_enable;
  logic operand_clk;
  logic product_enable;
  logic product_clk;

  // Register the operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid;
    end
  end

  // Clock the data registers only for a valid operation. An idle stage keeps its old
  // operands and product, which no output reads while the stage's valid bit is low.
  assign operand_enable = in_valid;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_enable),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_mv_x <= in_mv_x;
    operand_mv_y <= in_mv_y;
    operand_factor <= in_factor;
    operand_round <= in_round;
    operand_round_signed <= in_round_signed;
    operand_tag <= in_tag;
  end

  // Round the signed product toward the sign-magnitude result: a negative vector takes
  // the complement of the addend, 16383 - round, where the rounding depends on the sign
  assign addend_x = operand_round_signed && operand_mv_x[15] ? ~operand_round : operand_round;
  assign addend_y = operand_round_signed && operand_mv_y[15] ? ~operand_round : operand_round;

  // Multiply and add
  assign full_x = $signed(operand_mv_x) * $signed({1'b0, operand_factor}) + $signed({25'd0, addend_x});
  assign full_y = $signed(operand_mv_y) * $signed({1'b0, operand_factor}) + $signed({25'd0, addend_y});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  // Gate the product stage
  assign product_enable = operand_valid;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_tag <= operand_tag;
    product_x <= full_x[38:14];
    product_y <= full_y[38:14];
  end

  // Clip to 16 bits
  function automatic logic [15:0] clip16(input logic signed [24:0] value);
    logic [15:0] result;
    if (value > 25'sd32767) begin
      result = 16'h7fff;
    end else if (value < -25'sd32768) begin
      result = 16'h8000;
    end else begin
      result = value[15:0];
    end
    return result;
  endfunction

  assign out_valid = product_valid;
  assign out_tag = product_tag;
  assign out_mv_x = clip16(product_x);
  assign out_mv_y = clip16(product_y);

endmodule
