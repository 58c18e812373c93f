// Scaling unit and predictor testbench

`timescale 1ns / 1ps

module tb_scaler;

  localparam int MAX_VECTORS = 65536;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.3475 clk = ~clk;

  // scaler vector: [127:126] mode, [115:101] recip, [100:79] factor, [78:63] x, [62:47] y,
  // [31:16] expected x, [15:0] expected y
  logic [127:0] scaler_vectors [MAX_VECTORS];
  // predictor vector: [81:80] choice, [79:64] left, [63:48] above, [47:32] corner,
  // [31:16] mvd, [15:0] expected vector
  logic [81:0]  mvp_vectors [MAX_VECTORS];
  logic [31:0]  counts [2];

  logic        in_valid;
  logic [1:0]  mode;
  logic [13:0] in_round;
  logic        in_round_signed;
  logic [15:0] in_mv_x;
  logic [15:0] in_mv_y;
  logic [21:0] in_factor;
  logic [14:0] recip;
  logic [15:0] in_tag;
  logic        out_valid;
  logic [15:0] out_tag;
  logic [15:0] out_mv_x;
  logic [15:0] out_mv_y;

  mv_scaler #(.TAG_WIDTH(16)) u_scaler (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .in_valid        (in_valid),
    .in_mv_x         (in_mv_x),
    .in_mv_y         (in_mv_y),
    .in_factor       (in_factor),
    .in_round        (in_round),
    .in_round_signed (in_round_signed),
    .in_tag          (in_tag),
    .out_valid       (out_valid),
    .out_tag         (out_tag),
    .out_mv_x        (out_mv_x),
    .out_mv_y        (out_mv_y)
  );

  logic [1:0]  choice;
  logic [15:0] left;
  logic [15:0] above;
  logic [15:0] corner;
  logic [15:0] mvd;
  logic [15:0] vector;

  motion_mvp u_mvp (
    .choice (choice),
    .left   (left),
    .above  (above),
    .corner (corner),
    .mvd    (mvd),
    .vector (vector)
  );

  int errors = 0;
  int checked = 0;

  initial begin
    string name;
    int scaler_count;
    int mvp_count;
    if (!$value$plusargs("scaler=%s", name)) $fatal(1, "no +scaler file");
    $readmemh(name, scaler_vectors);
    if (!$value$plusargs("mvp=%s", name)) $fatal(1, "no +mvp file");
    $readmemh(name, mvp_vectors);
    if (!$value$plusargs("counts=%s", name)) $fatal(1, "no +counts file");
    $readmemh(name, counts);
    scaler_count = int'(counts[0]);
    mvp_count = int'(counts[1]);
    $display("tb_scaler: %0d scaler vectors, %0d predictor vectors", scaler_count, mvp_count);

    // Check the predictor, which is combinational
    for (int i = 0; i < mvp_count; i++) begin
      {choice, left, above, corner, mvd} = mvp_vectors[i][81:16];
      #1;
      if (vector !== mvp_vectors[i][15:0]) begin
        $error("tb_scaler: predictor vector %0d gives %04h, expected %04h", i, vector, mvp_vectors[i][15:0]);
        errors++;
      end
    end

    // Stream the scaler vectors, one a cycle. Drive each 1 ns after the edge, since the
    // simulator runs these assignments as blocking and the gated operand registers
    // sample a few delta cycles after clk.
    in_valid <= 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n <= 1'b1;
    @(posedge clk);
    #1;
    for (int i = 0; i < scaler_count; i++) begin
      in_valid <= 1'b1;
      // modes 0 neighbour, 1 skip, 2 bi-skip, as the predictor drives them
      mode = scaler_vectors[i][127:126];
      recip = scaler_vectors[i][115:101];
      in_round <= mode == 2'd2 ? 14'(recip - 15'd1) : 14'd8192;
      in_round_signed <= mode != 2'd1;
      {in_factor, in_mv_x, in_mv_y} <= scaler_vectors[i][100:47];
      in_tag <= 16'(i);
      @(posedge clk);
      #1;
    end
    in_valid <= 1'b0;
    repeat (6) @(posedge clk);
    $display("tb_scaler: %0d scaler results checked, %0d errors", checked, errors);
    if (checked != scaler_count) begin
      $error("tb_scaler: %0d scaler results, expected %0d", checked, scaler_count);
      errors++;
    end
    if (errors == 0) begin
      $display("tb_scaler: PASS");
    end else begin
      $display("tb_scaler: FAIL");
    end
    $finish;
  end

  always @(posedge clk) begin
    if (out_valid) begin
      if ({out_mv_x, out_mv_y} !== scaler_vectors[out_tag][31:0]) begin
        $error("tb_scaler: scaler vector %0d gives %04h %04h, expected %08h", out_tag, out_mv_x, out_mv_y,
               scaler_vectors[out_tag][31:0]);
        errors++;
      end
      checked++;
    end
  end

endmodule
