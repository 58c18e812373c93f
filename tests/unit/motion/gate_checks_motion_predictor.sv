// Motion predictor gate checks

module motion_predictor_gate_checks
  import aec_pkg::*;
(
  input logic                        clk,
  input logic                        scan_en,

  // slice parameters
  input logic                        slice_start,
  input pic_params_t                 cfg_params,
  input logic                        params_parity,
  input logic [1:0]                  params_pic_type,
  input logic [8:0]                  params_slice_ctu,
  input logic [3:0][7:0]             params_ref_dist,
  input logic [7:0]                  params_bwd_dist,
  input logic [8:0]                  width4,
  input logic [8:0]                  height4,
  input logic [4:0]                  width_ctu,
  input logic                        params_enable,

  // factor table
  input logic                        setup_active,
  input logic [4:0]                  setup_step,
  input logic [3:0]                  setup_entry,
  input logic [1:0][21:0]            temporal_factor,
  input logic [15:0][21:0]           factor_table,
  input logic                        factor_enable,

  // input record
  input logic                        record_take,
  input cu_record_t                  rec_data,
  input logic [15:0]                 rec_stamp,
  input logic                        is_intra_picture,
  input logic [176:0]                in_record,
  input logic [15:0]                 in_stamp,
  input logic                        record_enable,

  // current CTU
  input logic                        ctu_enter,
  input logic [4:0]                  position_cx,
  input logic [4:0]                  position_cy,
  input logic [8:0]                  current_ctu,
  input logic [4:0]                  current_cx,
  input logic                        current_right,
  input logic [4:0]                  current_width,
  input logic [3:0]                  current_last_row,
  input logic                        left_in_slice,
  input logic [2:0]                  above_in_slice,
  input logic                        current_enable,

  // PU vectors
  input logic                        group_out,
  input logic [1:0]                  group_out_index,
  input logic [31:0]                 mvp_vector,
  input logic                        cu_temporal,
  input logic                        cu_spatial,
  input logic [3:0]                  quadrant_used,
  input logic [3:0]                  col_valid,
  input logic [1:0]                  single_out,
  input logic [1:0][1:0]             single_out_pu,
  input logic [1:0][31:0]            single_out_vector,
  input logic                        fetch_go,
  input logic                        skip_second,
  input logic [1:0][4:0]             skip_source,
  input logic [1:0][4:0]             skip_source_held,
  input logic [3:0][31:0]            read_vector,
  input logic [3:0][1:0][31:0]       pu_vector,
  input logic                        vector_enable,

  // spatial rule held for the second fetch cycle
  input logic [6:0]                  skip_usage_now,
  input logic [6:0]                  skip_usage,
  input logic                        skip_enable,

  // temporal stage
  input logic                        word_read,
  input logic                        in_fetch,
  input logic [1:0]                  next_quadrant,
  input logic [31:0]                 col_word,
  input logic [14:0]                 recip_value,
  input logic [1:0]                  word_quadrant,
  input logic [31:0]                 word_vector,
  input logic [14:0]                 word_recip,
  input logic                        word_enable
);

  // Report a group that would change while its gate is closed
  function automatic void check(input string gate, input logic changes, input logic enable);
    if (scan_en === 1'b0 && changes === 1'b1 && enable !== 1'b1) begin
      $error("gate check: %m: %s loads with its enable low", gate);
    end
  endfunction

  function automatic logic [31:0] negate_vector(input logic [31:0] vector);
    logic [15:0] x;
    logic [15:0] y;
    x = vector[15:0] == 16'h8000 ? 16'h7fff : 16'(-vector[15:0]);
    y = vector[31:16] == 16'h8000 ? 16'h7fff : 16'(-vector[31:16]);
    return {y, x};
  endfunction

  // source fields: neighbour [4:3], list [2], negate [1], zero [0]
  function automatic logic [31:0] skip_vector(input logic [4:0] source, input logic [3:0][31:0] vector,
                                              input logic negate);
    logic [31:0] result;
    case (source[4:3])
      2'd0: result = vector[1];
      2'd1: result = vector[2];
      2'd2: result = vector[0];
      default: result = vector[3];
    endcase
    if (source[0]) begin
      result = '0;
    end else if (negate && source[1]) begin
      result = negate_vector(result);
    end
    return result;
  endfunction

  // Build the ungated next state of every group, as release 1.1 loads it
  logic [74:0]             params_next;
  logic [74:0]             params_now;
  logic [176:0]            record_next;
  logic [15:0]             stamp_next;
  logic [27:0]             current_next;
  logic [27:0]             current_now;
  logic [3:0][1:0][31:0]   vector_next;
  logic [16:0]             skip_next;
  logic [48:0]             word_next;
  logic [48:0]             word_now;

  assign params_now = {params_parity, params_pic_type, params_slice_ctu, params_ref_dist, params_bwd_dist,
                       width4, height4, width_ctu};
  assign current_now = {current_ctu, current_cx, current_right, current_width, current_last_row,
                        left_in_slice, above_in_slice};

  always_comb begin
    params_next = params_now;
    if (slice_start) begin
      params_next = {cfg_params.parity, cfg_params.pic_type, cfg_params.slice_ctu, cfg_params.ref_dist,
                     cfg_params.bwd_dist, {cfg_params.width8, 1'b0}, {cfg_params.height8, 1'b0},
                     5'((cfg_params.width8 + 8'd7) >> 3)};
      // Read each distance of 0 as 1, as the latch does
      for (int i = 0; i < 5; i++) begin
        if (params_next[23 + 8 * i +: 8] == 8'd0) begin
          params_next[23 + 8 * i +: 8] = 8'd1;
        end
      end
    end
  end

  always_comb begin
    logic [127:0] payload;
    record_next = in_record;
    stamp_next = in_stamp;
    if (rec_data.kind == REC_CTU) begin
      payload = 128'(rec_data.ctu_payload);
    end else if (is_intra_picture || rec_data.cu_type == CU_INTRA_2NX2N || rec_data.cu_type == CU_INTRA_NXN) begin
      payload = 128'({rec_data.intra_chroma, rec_data.intra_luma});
    end else begin
      payload = rec_data.mvd;
    end
    if (record_take) begin
      record_next = {rec_data.kind, rec_data.ctu, rec_data.x8, rec_data.y8, rec_data.size, rec_data.cu_type,
                     rec_data.skip_index, rec_data.dir, rec_data.ref_idx, rec_data.cbp, payload};
      stamp_next = rec_stamp;
    end
  end

  always_comb begin
    logic [8:0] ctu;
    logic [2:0] above;
    ctu = in_record[174:166];
    for (int dx = 0; dx < 3; dx++) begin
      above[dx] = position_cy != 5'd0
                  && 6'(position_cx) + 6'(dx) >= 6'd1
                  && 6'(position_cx) + 6'(dx) <= 6'(width_ctu)
                  && 10'(ctu) + 10'(dx) >= 10'(params_slice_ctu) + 10'(width_ctu) + 10'd1;
    end
    current_next = current_now;
    if (ctu_enter) begin
      current_next = {ctu, position_cx,
                      {position_cx, 4'b0000} + 9'd16 <= width4,
                      {position_cx, 4'b0000} + 9'd17 <= width4 ? 5'd17 : 5'(width4 - {position_cx, 4'b0000}),
                      {position_cy, 4'b0000} + 9'd16 <= height4 ? 4'd15
                                                               : 4'(height4 - {position_cy, 4'b0000} - 9'd1),
                      position_cx != 5'd0 && ctu != params_slice_ctu,
                      above};
    end
  end

  always_comb begin
    vector_next = pu_vector;
    if (group_out) begin
      if (cu_temporal) begin
        for (int q = 0; q < 4; q++) begin
          if (quadrant_used[q] && !col_valid[q]) begin
            vector_next[q][group_out_index[0]] = mvp_vector;
          end
        end
      end else begin
        vector_next[group_out_index[1]][group_out_index[0]] = mvp_vector;
      end
    end
    for (int l = 0; l < 2; l++) begin
      if (single_out[l]) begin
        vector_next[single_out_pu[l]][l] = single_out_vector[l];
      end
    end
    for (int l = 0; l < 2; l++) begin
      if (fetch_go && cu_spatial && (skip_source[l][0] || !skip_source[l][2])) begin
        vector_next[0][l] = skip_vector(skip_source[l], read_vector, 1'b0);
      end
      if (skip_second && !skip_source_held[l][0]) begin
        if (skip_source_held[l][2]) begin
          vector_next[0][l] = skip_vector(skip_source_held[l], read_vector, 1'b1);
        end else if (skip_source_held[l][1]) begin
          vector_next[0][l] = negate_vector(pu_vector[0][l]);
        end
      end
    end
  end

  initial begin
    $display("gate checks: %m watches the params, factor, record, current, vector, skip and word gates");
  end

  assign skip_next = fetch_go && cu_spatial ? {skip_usage_now, skip_source} : {skip_usage, skip_source_held};
  assign word_now = {word_quadrant, word_vector, word_recip};

  always_comb begin
    word_next = word_now;
    if (word_read) begin
      word_next[48:15] = {in_fetch ? 2'd0 : next_quadrant, col_word};
    end
    if (word_read || setup_active) begin
      word_next[14:0] = recip_value;
    end
  end

  // Compare each group with its gate at every edge
  always @(posedge clk) begin
    check("u_params_gate", params_next !== params_now, params_enable);
    check("u_factor_gate", setup_active && setup_step != 5'd0 && temporal_factor[0] !== factor_table[setup_entry],
          factor_enable);
    check("u_record_gate", {record_next, stamp_next} !== {in_record, in_stamp}, record_enable);
    check("u_current_gate", current_next !== current_now, current_enable);
    check("u_vector_gate", vector_next !== pu_vector, vector_enable);
    check("u_skip_gate", skip_next !== {skip_usage, skip_source_held}, skip_enable);
    check("u_word_gate", word_next !== word_now, word_enable);
  end

endmodule

bind motion_predictor motion_predictor_gate_checks u_gate_checks (
  .clk               (clk),
  .scan_en           (scan_en),
  .slice_start       (slice_start),
  .cfg_params        (cfg_params),
  .params_parity     (params_parity),
  .params_pic_type   (params_pic_type),
  .params_slice_ctu  (params_slice_ctu),
  .params_ref_dist   (params_ref_dist),
  .params_bwd_dist   (params_bwd_dist),
  .width4            (width4),
  .height4           (height4),
  .width_ctu         (width_ctu),
  .params_enable     (u_params_gate.enable),
  .setup_active      (setup_active),
  .setup_step        (setup_step),
  .setup_entry       (setup_entry),
  .temporal_factor   (temporal_factor),
  .factor_table      (factor_table),
  .factor_enable     (u_factor_gate.enable),
  .record_take       (record_take),
  .rec_data          (rec_data),
  .rec_stamp         (rec_stamp),
  .is_intra_picture  (is_intra_picture),
  .in_record         (in_record),
  .in_stamp          (in_stamp),
  .record_enable     (u_record_gate.enable),
  .ctu_enter         (ctu_enter),
  .position_cx       (position_cx),
  .position_cy       (position_cy),
  .current_ctu       (current_ctu),
  .current_cx        (current_cx),
  .current_right     (current_right),
  .current_width     (current_width),
  .current_last_row  (current_last_row),
  .left_in_slice     (left_in_slice),
  .above_in_slice    (above_in_slice),
  .current_enable    (u_current_gate.enable),
  .group_out         (group_out),
  .group_out_index   (group_out_index),
  .mvp_vector        (mvp_vector),
  .cu_temporal       (cu_temporal),
  .cu_spatial        (cu_spatial),
  .quadrant_used     (quadrant_used),
  .col_valid         (col_valid),
  .single_out        (single_out),
  .single_out_pu     (single_out_pu),
  .single_out_vector (single_out_vector),
  .fetch_go          (fetch_go),
  .skip_second       (skip_second),
  .skip_source       (skip_source),
  .skip_source_held  (skip_source_held),
  .read_vector       (read_vector),
  .pu_vector         (pu_vector),
  .vector_enable     (u_vector_gate.enable),
  .skip_usage_now    (skip_usage_now),
  .skip_usage        (skip_usage),
  .skip_enable       (u_skip_gate.enable),
  .word_read         (word_read),
  .in_fetch          (state == ST_FETCH),
  .next_quadrant     (next_quadrant),
  .col_word          (col_read_word[0][31:0]),
  .recip_value       (recip_value),
  .word_quadrant     (word_quadrant),
  .word_vector       (word_vector),
  .word_recip        (word_recip),
  .word_enable       (u_word_gate.enable)
);
