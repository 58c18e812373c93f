// Scaling unit gate checks

module mv_scaler_gate_checks #(
  parameter int TAG_WIDTH = 4
) (
  input logic                 clk,
  input logic                 scan_en,
  input logic                 in_valid,
  input logic [15:0]          in_mv_x,
  input logic [15:0]          in_mv_y,
  input logic [21:0]          in_factor,
  input logic [13:0]          in_round,
  input logic                 in_round_signed,
  input logic [TAG_WIDTH-1:0] in_tag,
  input logic [15:0]          operand_mv_x,
  input logic [15:0]          operand_mv_y,
  input logic [21:0]          operand_factor,
  input logic [13:0]          operand_round,
  input logic                 operand_round_signed,
  input logic                 operand_enable,
  input logic                 operand_valid,
  input logic [TAG_WIDTH-1:0] operand_tag,
  input logic [38:0]          full_x,
  input logic [38:0]          full_y,
  input logic [TAG_WIDTH-1:0] product_tag,
  input logic [24:0]          product_x,
  input logic [24:0]          product_y,
  input logic                 product_enable
);

  logic [TAG_WIDTH+68:0] operand_next;
  logic [TAG_WIDTH+68:0] operand_now;
  logic [TAG_WIDTH+49:0] product_next;
  logic [TAG_WIDTH+49:0] product_now;

  assign operand_next = {in_tag, in_mv_x, in_mv_y, in_factor, in_round, in_round_signed};
  assign operand_now = {operand_tag, operand_mv_x, operand_mv_y, operand_factor, operand_round, operand_round_signed};
  assign product_next = {operand_tag, full_x[38:14], full_y[38:14]};
  assign product_now = {product_tag, product_x, product_y};

  initial begin
    $display("gate checks: %m watches u_operand_gate and u_product_gate");
  end

  // Check that a valid operation reaches the operand registers
  always @(posedge clk) begin
    if (scan_en === 1'b0 && in_valid === 1'b1 && operand_next !== operand_now && operand_enable !== 1'b1) begin
      $error("gate check: %m: u_operand_gate loads with its enable low (valid operation %h, held %h)",
             operand_next, operand_now);
    end
  end

  // Check that a valid operand stage reaches the product registers. An invalid stage
  // may hold its old product, since no output reads it.
  always @(posedge clk) begin
    if (scan_en === 1'b0 && operand_valid === 1'b1 && product_next !== product_now
        && product_enable !== 1'b1) begin
      $error("gate check: %m: u_product_gate loads with its enable low (valid product %h, held %h)",
             product_next, product_now);
    end
  end

endmodule

bind mv_scaler mv_scaler_gate_checks #(.TAG_WIDTH(TAG_WIDTH)) u_gate_checks (
  .clk            (clk),
  .scan_en        (scan_en),
  .in_valid       (in_valid),
  .in_mv_x        (in_mv_x),
  .in_mv_y        (in_mv_y),
  .in_factor      (in_factor),
  .in_round       (in_round),
  .in_round_signed (in_round_signed),
  .in_tag         (in_tag),
  .operand_mv_x   (operand_mv_x),
  .operand_mv_y   (operand_mv_y),
  .operand_factor (operand_factor),
  .operand_round  (operand_round),
  .operand_round_signed (operand_round_signed),
  .operand_enable (u_operand_gate.enable),
  .operand_valid  (operand_valid),
  .operand_tag    (operand_tag),
  .full_x         (full_x),
  .full_y         (full_y),
  .product_tag    (product_tag),
  .product_x      (product_x),
  .product_y      (product_y),
  .product_enable (u_product_gate.enable)
);
