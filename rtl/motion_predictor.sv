// Motion predictor

module motion_predictor
  import aec_pkg::*;
#(
  parameter int MV_SCALERS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // slice control
  // the SAO and ALF fields of the parameters are not used here
  // verilator lint_off UNUSEDSIGNAL
  input  pic_params_t      cfg_params,
  // verilator lint_on UNUSEDSIGNAL
  input  logic             slice_start,
  input  logic             slice_abort,

  // grants of the coefficient parser
  input  logic             grant_start,
  input  logic             grant_release,

  // records from the parser
  input  logic             rec_valid,
  output logic             rec_ready,
  input  cu_record_t       rec_data,
  input  logic [15:0]      rec_stamp,
  output logic             mp_hold,

  // collocated motion
  output logic             col_req_valid,
  output logic [9:0]       col_req_tag,
  input  logic             col_req_ready,
  input  logic             col_req_mismatch,
  output logic [3:0][3:0]  col_read_index,
  // port 0 gives the words, ports 1 to 3 only their valid bits
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0][47:0] col_read_word,
  // verilator lint_on UNUSEDSIGNAL

  // commands to the command queue
  output logic             mp_cmd_valid,
  input  logic             mp_cmd_ready,
  output logic [63:0]      mp_cmd_data,
  output logic             mp_cmd_cu_last,
  output logic             mp_cmd_end,
  output logic [15:0]      mp_cmd_stamp,
  input  logic [8:0]       queue_level,
  output logic             mp_col_wait,
  output logic             mp_idle,

  output logic             status_col_mismatch
);

  localparam int HOLD_LEVEL = 3;

  // Below three units a candidate group takes two cycles: left and above first,
  // the corner in the next cycle on unit 0
  localparam bit SPLIT_GROUP = MV_SCALERS < 3;
  localparam int GROUP_STAGES = SPLIT_GROUP ? 3 : 2;
  localparam int GROUP_UNITS = SPLIT_GROUP ? 2 : 3;

  // Rounding of a scaled vector: 8192 for the neighbour and skip roundings and
  // floor(16384 / s) - 1 for the bi-skip one. The neighbour and bi-skip roundings take
  // the complement for a negative vector.
  localparam logic [13:0] ROUND_HALF = 14'd8192;

  localparam logic [1:0] CHOICE_MEDIAN = 2'd0;
  localparam logic [1:0] CHOICE_LEFT = 2'd1;
  localparam logic [1:0] CHOICE_ABOVE = 2'd2;
  localparam logic [1:0] CHOICE_CORNER = 2'd3;

  localparam logic [1:0] SPLIT_NONE = 2'd0;
  localparam logic [1:0] SPLIT_HORIZONTAL = 2'd1;
  localparam logic [1:0] SPLIT_VERTICAL = 2'd2;
  localparam logic [1:0] SPLIT_QUADRANTS = 2'd3;

  typedef struct packed {
    logic        sym;
    logic        valid1;
    logic [1:0]  ref1;
    logic        valid0;
    logic [1:0]  ref0;
    logic [15:0] mv1_y;
    logic [15:0] mv1_x;
    logic [15:0] mv0_y;
    logic [15:0] mv0_x;
  } cell_t;

  // reference use of a PU: symmetric flag, then list 1 and list 0 as valid and index
  typedef struct packed {
    logic       sym;
    logic       valid1;
    logic [1:0] ref1;
    logic       valid0;
    logic [1:0] ref0;
  } usage_t;

  // the record as held: the MVDs, the intra modes and the CTU payload share one field,
  // since a record uses at most one of them
  typedef struct packed {
    logic [1:0]       kind;
    logic [8:0]       ctu;
    logic [7:0]       x8;
    logic [7:0]       y8;
    logic [1:0]       size;
    logic [3:0]       cu_type;
    logic [1:0]       skip_index;
    logic [1:0][1:0]  dir;
    logic [1:0][1:0]  ref_idx;
    logic [5:0]       cbp;
    logic [127:0]     payload;
  } held_t;

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_CTU,
    ST_END,
    ST_FETCH,
    ST_RUN,
    ST_DROP
  } state_t;

  // Slice parameters and setup

  logic        params_parity;
  logic [1:0]  params_pic_type;
  logic [8:0]  params_slice_ctu;
  logic [3:0][7:0] params_ref_dist;
  logic [7:0]  params_bwd_dist;
  logic        is_b;
  logic        is_f;
  logic        is_intra_picture;
  logic [8:0]  width4;
  logic [8:0]  height4;
  logic [4:0]  width_ctu;
  logic [3:0][7:0] distance;
  logic        params_clk;

  // Read a distance of 0 as 1
  function automatic logic [7:0] nonzero_distance(input logic [7:0] value);
    return {value[7:1], value[0] | ~|value[7:1]};
  endfunction

  // Latch the parameters at slice_start. A distance of 0 becomes 1 ahead of the
  // register, so the operand paths of the factor table and both temporal multipliers
  // stay as they were.
  clock_gate u_params_gate (
    .clk         (clk),
    .enable      (slice_start),
    .test_enable (scan_en),
    .gated_clk   (params_clk)
  );

  always_ff @(posedge params_clk) begin
    params_parity <= cfg_params.parity;
    params_pic_type <= cfg_params.pic_type;
    params_slice_ctu <= cfg_params.slice_ctu;
    for (int i = 0; i < 4; i++) begin
      params_ref_dist[i] <= nonzero_distance(cfg_params.ref_dist[i]);
    end
    params_bwd_dist <= nonzero_distance(cfg_params.bwd_dist);
    width4 <= {cfg_params.width8, 1'b0};
    height4 <= {cfg_params.height8, 1'b0};
    width_ctu <= 5'((cfg_params.width8 + 8'd7) >> 3);
  end

  assign is_b = params_pic_type == PIC_B;
  assign is_f = params_pic_type == PIC_F;
  assign is_intra_picture = params_pic_type == PIC_I;

  // B pictures keep the backward distance where P and F keep reference 1
  always_comb begin
    distance = params_ref_dist;
    if (is_b) begin
      distance[1] = params_bwd_dist;
    end
  end

  // The factor table takes 17 cycles after slice_start: step s reads the reciprocal of
  // dist[s % 4] into the temporal stage's register, and step s + 1 multiplies it into
  // entry s. Both go through that register, so that no path runs from the collocated
  // port into the table.
  localparam logic [4:0] SETUP_STEPS = 5'd17;

  logic        setup_active;
  logic        setup_done;
  logic [4:0]  setup_step;
  logic [3:0]  setup_entry;
  logic [15:0][21:0] factor_table;
  logic        factor_enable;
  logic        factor_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_step <= SETUP_STEPS;
    end else if (slice_start) begin
      setup_step <= '0;
    end else if (setup_active) begin
      setup_step <= setup_step + 5'd1;
    end
  end

  assign setup_active = setup_step != SETUP_STEPS;
  assign setup_done = ~setup_active & ~slice_start;
  assign setup_entry = 4'(setup_step - 5'd1);

  // One reciprocal table serves the factor table and the collocated words
  logic [7:0]  recip_distance;
  logic [14:0] recip_value;

  assign recip_distance = setup_active ? distance[setup_step[1:0]] : col_read_word[0][39:32];

  motion_reciprocal u_reciprocal (
    .distance   (recip_distance),
    .reciprocal (recip_value)
  );

  // Form the temporal factors, dist[list] * recip. List 0's multiplier also fills the
  // table with dist[dst] * floor(16384 / dist[src]), one entry a cycle.
  logic        word_valid;
  logic [1:0]  word_quadrant;
  logic [14:0] word_recip;
  logic [31:0] word_vector;
  logic [1:0]  word_issued;
  logic [7:0]  factor_distance;
  logic [1:0][21:0] temporal_factor;

  assign factor_distance = setup_active ? distance[setup_entry[3:2]] : distance[0];
  assign temporal_factor[0] = 22'(factor_distance) * 22'(word_recip);
  assign temporal_factor[1] = 22'(distance[1]) * 22'(word_recip);

  // Gate the table, which loads in setup steps 1 to 16 only
  assign factor_enable = setup_active & setup_step != 5'd0;

  clock_gate u_factor_gate (
    .clk         (clk),
    .enable      (factor_enable),
    .test_enable (scan_en),
    .gated_clk   (factor_clk)
  );

  always_ff @(posedge factor_clk) begin
    factor_table[setup_entry] <= temporal_factor[0];
  end

  // Input register

  state_t      state;
  logic        in_valid;
  // the record kind is decoded as the record is taken
  // verilator lint_off UNUSEDSIGNAL
  held_t       in_record;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0][1:0][1:0][15:0] in_mvd;
  logic [15:0] in_stamp;
  logic        in_done;
  logic        record_take;
  logic        record_clk;
  logic        mp_abort;

  assign rec_ready = ~in_valid | in_done;
  assign record_take = rec_valid & rec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (mp_abort) begin
      in_valid <= 1'b0;
    end else if (record_take) begin
      in_valid <= 1'b1;
    end else if (in_done) begin
      in_valid <= 1'b0;
    end
  end

  // Clock the record on the parser's valid, which comes from a flop. The take itself
  // waits for the command port, too late for the gate, so it stays in the data path.
  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (rec_valid),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (record_take) begin
      in_record.kind <= rec_data.kind;
      in_record.ctu <= rec_data.ctu;
      in_record.x8 <= rec_data.x8;
      in_record.y8 <= rec_data.y8;
      in_record.size <= rec_data.size;
      in_record.cu_type <= rec_data.cu_type;
      in_record.skip_index <= rec_data.skip_index;
      in_record.dir <= rec_data.dir;
      in_record.ref_idx <= rec_data.ref_idx;
      in_record.cbp <= rec_data.cbp;
      if (rec_data.kind == REC_CTU) begin
        in_record.payload <= 128'(rec_data.ctu_payload);
      end else if (is_intra_picture || rec_data.cu_type == CU_INTRA_2NX2N || rec_data.cu_type == CU_INTRA_NXN) begin
        in_record.payload <= 128'({rec_data.intra_chroma, rec_data.intra_luma});
      end else begin
        in_record.payload <= rec_data.mvd;
      end
      in_stamp <= rec_stamp;
    end
  end

  assign in_mvd = in_record.payload;

  // CTU position and neighbour availability

  logic [8:0]  current_ctu;
  logic [4:0]  current_cx;
  logic        current_right;
  logic [3:0]  current_last_row;
  logic [4:0]  current_width;
  logic        first_ctu;
  logic        left_in_slice;
  logic [2:0]  above_in_slice;
  logic [4:0]  following_cx;
  logic [4:0]  position_cx;
  logic [4:0]  position_cy;
  logic        ctu_enter;
  logic        current_clk;

  // the CTU that this record opens, from its origin, and the one after it
  assign position_cx = in_record.x8[7:3];
  assign position_cy = in_record.y8[7:3];
  assign following_cx = position_cx + 5'd1 == width_ctu ? 5'd0 : position_cx + 5'd1;

  // Take the CTU position as the CTU is entered
  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (ctu_enter),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_ctu <= in_record.ctu;
    current_cx <= position_cx;
    current_right <= {position_cx, 4'b0000} + 9'd16 <= width4;
    current_width <= {position_cx, 4'b0000} + 9'd17 <= width4 ? 5'd17 : 5'(width4 - {position_cx, 4'b0000});
    current_last_row <= {position_cy, 4'b0000} + 9'd16 <= height4 ? 4'd15 : 4'(height4 - {position_cy, 4'b0000} - 9'd1);
    left_in_slice <= position_cx != 5'd0 && in_record.ctu != params_slice_ctu;
    for (int dx = 0; dx < 3; dx++) begin
      above_in_slice[dx] <= position_cy != 5'd0
                          && 6'(position_cx) + 6'(dx) >= 6'd1
                          && 6'(position_cx) + 6'(dx) <= 6'(width_ctu)
                          && 10'(in_record.ctu) + 10'(dx) >= 10'(params_slice_ctu) + 10'(width_ctu) + 10'd1;
    end
  end

  // Negate with saturation, so -(-32768) gives 32767
  function automatic logic [31:0] negate_vector(input logic [31:0] vector);
    logic [15:0] x;
    logic [15:0] y;
    x = vector[15:0] == 16'h8000 ? 16'h7fff : 16'(-vector[15:0]);
    y = vector[31:16] == 16'h8000 ? 16'h7fff : 16'(-vector[31:16]);
    return {y, x};
  endfunction

  function automatic logic [7:0] z_order(input logic [3:0] x, input logic [3:0] y);
    return {y[3], x[3], y[2], x[2], y[1], x[1], y[0], x[0]};
  endfunction

  // Available: inside the picture and the slice, and decoded before the CU at (origin_x, origin_y).
  // The left and above CTUs exist whenever they count as decoded, so the picture limits
  // are checked on the right and at the bottom only.
  function automatic logic cell_available(input logic signed [5:0] x, input logic signed [5:0] y,
                                          input logic [3:0] origin_x, input logic [3:0] origin_y);
    logic in_picture;
    logic decoded;
    in_picture = x < $signed({1'b0, current_width}) && y <= $signed({2'b00, current_last_row});
    if (y < 6'sd0) begin
      if (x < 6'sd0) begin
        decoded = above_in_slice[0];
      end else if (x >= 6'sd16) begin
        decoded = above_in_slice[2];
      end else begin
        decoded = above_in_slice[1];
      end
    end else if (x < 6'sd0) begin
      decoded = left_in_slice;
    end else if (x >= 6'sd16) begin
      decoded = 1'b0;
    end else begin
      decoded = z_order(x[3:0], y[3:0]) < z_order(origin_x, origin_y);
    end
    return in_picture & decoded;
  endfunction

  // CU geometry, taken from the record in the input register

  logic [3:0]  cu_x;
  logic [3:0]  cu_y;
  logic [4:0]  cu_size;
  logic [4:0]  cu_half;
  logic [4:0]  cu_quarter;
  logic        cu_intra;
  logic        cu_skip;
  logic        cu_temporal;
  logic        cu_spatial;
  logic        cu_inter;
  logic [1:0]  cu_split;
  logic [4:0]  split_first;
  logic        cu_two_pu;
  logic [2:0]  quadrants;
  logic [2:0]  pu_count;

  assign cu_x = {in_record.x8[2:0], 1'b0};
  assign cu_y = {in_record.y8[2:0], 1'b0};
  assign cu_size = 5'd2 << in_record.size;
  assign cu_half = cu_size >> 1;
  assign cu_quarter = cu_size >> 2;
  assign cu_intra = is_intra_picture || in_record.cu_type == CU_INTRA_2NX2N || in_record.cu_type == CU_INTRA_NXN;
  assign cu_skip = ~cu_intra & (in_record.cu_type == CU_SKIP || in_record.cu_type == CU_DIRECT);
  assign cu_temporal = cu_skip & in_record.skip_index == 2'd0;
  assign cu_spatial = cu_skip & in_record.skip_index != 2'd0;
  assign cu_inter = ~cu_intra & ~cu_skip;
  assign quadrants = cu_temporal && in_record.size != 2'd0 ? 3'd4 : 3'd1;

  // Split of the CU and the size of PU 0 across the split
  always_comb begin
    cu_split = SPLIT_NONE;
    split_first = cu_size;
    if (cu_inter) begin
      case (in_record.cu_type)
        CU_2NXN: begin
          cu_split = SPLIT_HORIZONTAL;
          split_first = cu_half;
        end
        CU_2NXNU: begin
          cu_split = SPLIT_HORIZONTAL;
          split_first = cu_quarter;
        end
        CU_2NXND: begin
          cu_split = SPLIT_HORIZONTAL;
          split_first = cu_size - cu_quarter;
        end
        CU_NX2N: begin
          cu_split = SPLIT_VERTICAL;
          split_first = cu_half;
        end
        CU_NLX2N: begin
          cu_split = SPLIT_VERTICAL;
          split_first = cu_quarter;
        end
        CU_NRX2N: begin
          cu_split = SPLIT_VERTICAL;
          split_first = cu_size - cu_quarter;
        end
        default: begin
          cu_split = SPLIT_NONE;
        end
      endcase
    end else if (cu_temporal && in_record.size != 2'd0) begin
      cu_split = SPLIT_QUADRANTS;
      split_first = cu_half;
    end
  end

  assign cu_two_pu = cu_split == SPLIT_HORIZONTAL || cu_split == SPLIT_VERTICAL;
  assign pu_count = cu_intra ? 3'd0 : cu_two_pu ? 3'd2 : quadrants;

  // PU rectangles in 4x4 units within the CTU: the two PUs of an inter CU, the
  // quadrants of a temporal CU, or the CU itself
  logic [3:0][3:0] pu_x;
  logic [3:0][3:0] pu_y;
  logic [3:0][4:0] pu_width;
  logic [3:0][4:0] pu_height;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      pu_x[q] = cu_x;
      pu_y[q] = cu_y;
      pu_width[q] = cu_size;
      pu_height[q] = cu_size;
    end
    case (cu_split)
      SPLIT_HORIZONTAL: begin
        pu_height[0] = split_first;
        pu_y[1] = 4'(cu_y + split_first[3:0]);
        pu_height[1] = cu_size - split_first;
      end
      SPLIT_VERTICAL: begin
        pu_width[0] = split_first;
        pu_x[1] = 4'(cu_x + split_first[3:0]);
        pu_width[1] = cu_size - split_first;
      end
      SPLIT_QUADRANTS: begin
        for (int q = 0; q < 4; q++) begin
          pu_x[q] = 4'(cu_x + (q % 2 == 1 ? cu_half[3:0] : 4'd0));
          pu_y[q] = 4'(cu_y + (q / 2 == 1 ? cu_half[3:0] : 4'd0));
          pu_width[q] = cu_half;
          pu_height[q] = cu_half;
        end
      end
      default: begin
      end
    endcase
  end

  // Directions, list use and reference indices of each inter PU
  logic [1:0][1:0] mvp_use;
  logic [1:0][1:0] final_use;
  logic [1:0][1:0][1:0] final_ref;
  logic [1:0] derived_needed;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [1:0] direction;
      logic [1:0] reference;
      direction = in_record.dir[p];
      reference = in_record.ref_idx[p];
      if (is_b) begin
        mvp_use[p][0] = direction != DIR_BWD;
        mvp_use[p][1] = direction == DIR_BWD || direction == DIR_BI;
        final_use[p][0] = direction != DIR_BWD;
        final_use[p][1] = direction != DIR_FWD;
        final_ref[p][0] = 2'd0;
        final_ref[p][1] = 2'd0;
        derived_needed[p] = direction == DIR_SYM;
      end else begin
        mvp_use[p][0] = 1'b1;
        mvp_use[p][1] = 1'b0;
        final_use[p][0] = 1'b1;
        final_use[p][1] = is_f && direction == DIR_BI;
        final_ref[p][0] = reference;
        final_ref[p][1] = reference == 2'd0 ? 2'd1 : 2'd0;
        derived_needed[p] = is_f && direction == DIR_BI;
      end
      if (!cu_inter || p == 1 && !cu_two_pu) begin
        mvp_use[p] = 2'b00;
        final_use[p] = 2'b00;
        derived_needed[p] = 1'b0;
      end
    end
  end

  // Collocated words: the valid bits of all quadrants, and one whole word a cycle

  logic [3:0] col_valid;
  logic [3:0] col_valid_now;
  logic       fallback;
  logic       fallback_now;
  logic [3:0] quadrant_used;
  logic [1:0] next_quadrant;
  logic       next_quadrant_any;
  logic       word_read;
  logic [3:0] words_read;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic [1:0] qx;
      logic [1:0] qy;
      qx = pu_x[q][3:2];
      qy = pu_y[q][3:2];
      col_read_index[q] = {qy, qx};
      quadrant_used[q] = 3'(q) < quadrants;
      col_valid_now[q] = state == ST_FETCH ? col_read_word[q][47] : col_valid[q];
    end
    if (state != ST_FETCH) begin
      col_read_index[0] = {pu_y[next_quadrant][3:2], pu_x[next_quadrant][3:2]};
    end
  end

  // B temporal CUs with an intra block take the CU's own predictors as a fallback
  assign fallback_now = cu_temporal & is_b & |(quadrant_used & ~col_valid_now);

  // Find the next valid quadrant whose word is still to be read, after the fetch cycle.
  // It takes the registered valid bits, since it drives port 0's index.
  always_comb begin
    next_quadrant = 2'd0;
    next_quadrant_any = 1'b0;
    for (int q = 3; q >= 0; q--) begin
      if (cu_temporal && quadrant_used[q] && col_valid[q] && !words_read[q]) begin
        next_quadrant = 2'(q);
        next_quadrant_any = 1'b1;
      end
    end
  end

  // Neighbour store and reads

  logic [5:0]        window_base;
  logic [2:0][6:0]   window_read_usage;
  logic [2:0][31:0]  window_read_vector;
  logic [5:0]        single_entry;
  logic [6:0]        single_read_usage;
  logic [31:0]       single_read_vector;
  logic              read_list;
  logic              store_write;
  logic [5:0]        store_low;
  logic [5:0]        store_high;
  logic [70:0]       store_cell;
  logic [70:0]       corner_cell;
  logic              load_valid;
  logic [5:0]        load_entry;
  logic [70:0]       load_cell;
  logic              load_taken;
  logic              write_back;
  logic [5:0]        write_back_low;
  logic [5:0]        write_back_high;
  logic              write_back_range;
  cell_t             write_back_cell;

  // A CU's write-back goes first, and the above-row loads wait for a free cycle
  assign load_taken = load_valid & ~(write_back & write_back_range);
  assign store_write = write_back & write_back_range | load_valid;
  assign store_low = write_back & write_back_range ? write_back_low : load_entry;
  assign store_high = write_back & write_back_range ? write_back_high : load_entry;
  assign store_cell = write_back & write_back_range ? write_back_cell : load_cell;

  motion_neighbour_store u_neighbours (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .flip         (ctu_enter),
    .window_base   (window_base),
    .single_entry  (single_entry),
    .read_list     (read_list),
    .window_usage  (window_read_usage),
    .window_vector (window_read_vector),
    .single_usage  (single_read_usage),
    .single_vector (single_read_vector),
    .write_valid  (store_write),
    .write_low    (store_low),
    .write_high   (store_high),
    .write_cell   (store_cell),
    .corner_cell  (corner_cell)
  );

  // The PU whose neighbours are read: the PU of the group that is issued, else the CU
  logic [1:0] issue_group;
  logic       read_pu;
  logic [3:0] read_x;
  logic [3:0] read_y;
  logic [4:0] read_width;
  logic [4:0] read_height;
  logic [3:0] read_available;
  usage_t [3:0] read_usage;
  logic [3:0][31:0] read_vector;

  assign read_x = read_pu ? pu_x[1] : cu_x;
  assign read_y = read_pu ? pu_y[1] : cu_y;
  assign read_width = read_pu ? pu_width[1] : cu_inter ? pu_width[0] : cu_size;
  assign read_height = read_pu ? pu_height[1] : cu_inter ? pu_height[0] : cu_size;

  // window at left (x-1, y), above-left (x-1, y-1), above (x, y-1), single at (x+w, y-1)
  assign window_base = 6'(read_x) - 6'(read_y) + 6'd15;
  assign single_entry = 6'(read_x) + 6'(read_width) - 6'(read_y) + 6'd17;

  always_comb begin
    logic signed [5:0] x;
    logic signed [5:0] y;
    x = $signed(6'(read_x));
    y = $signed(6'(read_y));
    read_available[0] = cell_available(x - 6'sd1, y, cu_x, cu_y);
    read_available[1] = cell_available(x - 6'sd1, y - 6'sd1, cu_x, cu_y);
    read_available[2] = cell_available(x, y - 6'sd1, cu_x, cu_y);
    read_available[3] = cell_available(x + $signed(6'(read_width)), y - 6'sd1, cu_x, cu_y);
    for (int n = 0; n < 3; n++) begin
      read_usage[n] = usage_t'(window_read_usage[n]);
      read_vector[n] = window_read_vector[n];
    end
    read_usage[3] = usage_t'(single_read_usage);
    read_vector[3] = single_read_vector;
    for (int n = 0; n < 4; n++) begin
      if (!read_available[n]) begin
        read_usage[n].valid0 = 1'b0;
        read_usage[n].valid1 = 1'b0;
      end
    end
  end

  // Candidates of the issued group: left, above and corner for list issue_group[0]

  logic [1:0][31:0] pu_vector_now;
  logic             internal_left;
  logic             internal_above;
  logic [2:0]       cand_valid;
  logic [2:0][1:0]  cand_ref;
  logic [2:0]       cand_needed;
  logic [2:0][31:0] cand_vector;
  logic [1:0]       group_choice;
  logic [1:0]       group_target;
  logic             issue_list;

  assign internal_left = read_pu & cu_split == SPLIT_VERTICAL;
  assign internal_above = read_pu & cu_split == SPLIT_HORIZONTAL;

  always_comb begin
    logic [2:0] pattern;
    logic square;
    logic wide;
    logic first_part;
    logic [1:0] source;

    group_target = is_b ? 2'(issue_list) : final_ref[read_pu][0];

    // left, above, and the above-right neighbour as corner when it is available
    for (int k = 0; k < 3; k++) begin
      // only one list's fields are read
      // verilator lint_off UNUSEDSIGNAL
      usage_t usage;
      // verilator lint_on UNUSEDSIGNAL
      logic internal;
      source = k == 0 ? 2'd0 : k == 1 ? 2'd2 : read_available[3] ? 2'd3 : 2'd1;
      usage = read_usage[source];
      internal = k == 0 ? internal_left : k == 1 ? internal_above : 1'b0;
      if (internal) begin
        cand_valid[k] = final_use[0][issue_list];
        cand_ref[k] = is_b ? 2'(issue_list) : final_ref[0][issue_list];
      end else begin
        cand_valid[k] = issue_list ? usage.valid1 : usage.valid0;
        cand_ref[k] = is_b ? 2'(issue_list) : issue_list ? usage.ref1 : usage.ref0;
        // Clear the index of a candidate without a vector. An unavailable neighbour's
        // cell may never have been written since reset, and its index selects the factor.
        if (!cand_valid[k]) begin
          cand_ref[k] = 2'd0;
        end
      end
      cand_vector[k] = internal ? pu_vector_now[issue_list] : read_vector[source];
    end

    // AVS2 predictor rule: a single valid candidate, then the PU's preferred one, then the median
    pattern = cand_valid;
    square = read_width == read_height;
    wide = read_width > read_height;
    first_part = ~read_pu;
    if (pattern == 3'b001) begin
      group_choice = CHOICE_LEFT;
    end else if (pattern == 3'b010) begin
      group_choice = CHOICE_ABOVE;
    end else if (pattern == 3'b100) begin
      group_choice = CHOICE_CORNER;
    end else if (!square && (wide ? !first_part : first_part) && cand_valid[0]
                 && cand_ref[0] == group_target) begin
      group_choice = CHOICE_LEFT;
    end else if (!square && !wide && !first_part && cand_valid[2]
                 && cand_ref[2] == group_target) begin
      group_choice = CHOICE_CORNER;
    end else if (!square && wide && first_part && cand_valid[1]
                 && cand_ref[1] == group_target) begin
      group_choice = CHOICE_ABOVE;
    end else begin
      group_choice = CHOICE_MEDIAN;
    end

    // A candidate that the choice does not use enters its unit as zero, which scales to zero
    for (int k = 0; k < 3; k++) begin
      cand_needed[k] = cand_valid[k] & (group_choice == CHOICE_MEDIAN || group_choice == 2'(k + 1));
    end
  end

  // Operation state of the CU in hand

  logic        run_active;
  logic [3:0]  group_wanted;
  logic [3:0]  group_pending;
  logic [3:0]  group_issued;
  logic [3:0]  group_open;
  logic        group_issue;
  logic        group_blocked;
  logic [1:0]  derived_issued;
  logic [1:0]  derived_ready;
  logic [3:0][1:0] vector_done;
  logic [3:0][1:0] vector_needed;
  logic [3:0][1:0][31:0] pu_vector;
  usage_t      skip_usage;
  logic        left_to_issue;

  // group pipeline: stage 0 issued, the last stage leaves the units
  logic [GROUP_STAGES-1:0]      stage_valid;
  logic [GROUP_STAGES-1:0][1:0] stage_group;
  logic [GROUP_STAGES-1:0][1:0] stage_choice;
  logic        group_out;
  logic [1:0]  group_out_index;
  logic [1:0]  group_out_choice;
  logic [31:0] mvp_vector;

  assign group_out = stage_valid[GROUP_STAGES-1];
  assign group_out_index = stage_group[GROUP_STAGES-1];
  assign group_out_choice = stage_choice[GROUP_STAGES-1];

  // results that leave the units for one list: a derived or a temporal vector
  logic [1:0]       single_out;
  logic [1:0][1:0]  single_out_pu;
  logic [1:0][31:0] single_out_vector;

  // the CU's vectors as they become final, for PU 1's internal candidate and the derived ones
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      if (mvp_use[0][l]) begin
        pu_vector_now[l] = group_out && group_out_index == 2'(l) ? mvp_vector : pu_vector[0][l];
      end else begin
        pu_vector_now[l] = single_out[1] && single_out_pu[1] == 2'd0 ? single_out_vector[1] : pu_vector[0][1];
      end
    end
  end

  // Issue PU 0's groups first, then PU 1's once PU 0's vector of that list is final. The
  // group is chosen from registered state, so that the fallback decision of a temporal
  // CU, which reads the collocated port, only gates the issue.
  always_comb begin
    logic [1:0] source_ready;
    for (int l = 0; l < 2; l++) begin
      if (!final_use[0][l]) begin
        source_ready[l] = 1'b1;
      end else if (mvp_use[0][l]) begin
        source_ready[l] = vector_done[0][l] | group_out & group_out_index == 2'(l);
      end else begin
        source_ready[l] = vector_done[0][1] | single_out[1] & single_out_pu[1] == 2'd0;
      end
    end
    for (int g = 0; g < 4; g++) begin
      group_open[g] = group_wanted[g] & ~group_issued[g] & (g < 2 || source_ready[g % 2]);
    end
    read_pu = cu_inter & ~|(group_wanted[1:0] & ~group_issued[1:0]);
    issue_list = ~group_open[{read_pu, 1'b0}];
    issue_group = {read_pu, issue_list};
    group_issue = run_active & ~group_blocked & group_open[issue_group] & group_pending[issue_group];
  end

  // Derived vectors wait for their PU's list 0 vector, one a cycle
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      derived_ready[p] = run_active & derived_needed[p] & ~derived_issued[p]
                       & (vector_done[p][0] | group_out & group_out_index == 2'(2 * p));
    end
    if (derived_ready[0]) begin
      derived_ready[1] = 1'b0;
    end
  end

  // Single operations of the cycle: a derived vector, or the temporal vectors of one word
  logic [1:0]       single_valid;
  logic [1:0][13:0] single_round;
  logic [1:0]       single_round_signed;
  logic [1:0]       single_negate;
  logic [1:0][31:0] single_vector;
  logic [1:0][21:0] single_factor;
  logic [1:0]       single_list;
  logic [1:0][1:0]  single_pu;
  logic [1:0][31:0] derived_source;
  logic [1:0]       single_issue;

  always_comb begin
    logic [1:0] word_left;
    for (int p = 0; p < 2; p++) begin
      derived_source[p] = group_out && group_out_index == 2'(2 * p) ? mvp_vector : pu_vector[p][0];
    end
    word_left[0] = word_valid & ~word_issued[0];
    word_left[1] = word_valid & is_b & ~word_issued[1];
    single_valid = '0;
    single_round = {ROUND_HALF, ROUND_HALF};
    single_round_signed = '0;
    single_negate = '0;
    single_vector = '0;
    single_factor = '0;
    single_list = '0;
    single_pu = '0;
    if (|derived_ready) begin
      single_valid[0] = 1'b1;
      single_negate[0] = is_b;
      single_vector[0] = derived_source[derived_ready[1]];
      single_factor[0] = factor_table[is_b ? 4'b01_00 : {final_ref[derived_ready[1]][1], final_ref[derived_ready[1]][0]}];
      single_list[0] = 1'b1;
      single_pu[0] = {1'b0, derived_ready[1]};
    end else if (|word_left) begin
      for (int s = 0; s < 2; s++) begin
        single_valid[s] = s == 0 || &word_left;
        single_list[s] = s == 1 || !word_left[0];
        single_round[s] = is_b ? 14'(word_recip - 15'd1) : ROUND_HALF;
        single_round_signed[s] = is_b;
        single_negate[s] = single_list[s];
        single_vector[s] = word_vector;
        single_factor[s] = temporal_factor[single_list[s]];
        single_pu[s] = word_quadrant;
      end
    end
  end

  // Scaling units

  // tag of a single operation: single, negate, list, PU
  localparam int TAG_WIDTH = 5;

  logic [MV_SCALERS-1:0]                unit_in_valid;
  logic [MV_SCALERS-1:0][13:0]          unit_in_round;
  logic [MV_SCALERS-1:0]                unit_in_round_signed;
  logic [MV_SCALERS-1:0][31:0]          unit_in_vector;
  logic [MV_SCALERS-1:0][21:0]          unit_in_factor;
  logic [MV_SCALERS-1:0][TAG_WIDTH-1:0] unit_in_tag;
  logic [MV_SCALERS-1:0]                unit_out_valid;
  logic [MV_SCALERS-1:0][TAG_WIDTH-1:0] unit_out_tag;
  logic [MV_SCALERS-1:0][15:0]          unit_out_x;
  logic [MV_SCALERS-1:0][15:0]          unit_out_y;

  // corner of a split group, issued on unit 0 a cycle after its left and above
  logic        corner_delayed;
  logic [31:0] corner_vector;
  logic [21:0] corner_factor;

  // Units 0 to 2 take a group. Single 0 goes to the last unit and single 1 to the one
  // before it, each when no group holds that unit.
  localparam int SINGLE_UNIT0 = MV_SCALERS - 1;
  localparam int SINGLE_UNIT1 = MV_SCALERS - 2;

  logic [MV_SCALERS-1:0] unit_grouped;
  logic [3:0][21:0]      factor_row;

  always_comb begin
    for (int u = 0; u < MV_SCALERS; u++) begin
      unit_grouped[u] = group_issue && u < GROUP_UNITS || corner_delayed && u == 0;
    end
    single_issue[0] = single_valid[0] & ~unit_grouped[SINGLE_UNIT0];
    single_issue[1] = single_valid[1] & single_issue[0] & ~unit_grouped[SINGLE_UNIT1];
  end

  // the factors of the group's target, then one per candidate's reference
  assign factor_row = factor_table[4 * group_target +: 4];

  always_comb begin
    for (int u = 0; u < MV_SCALERS; u++) begin
      unit_in_valid[u] = 1'b0;
      unit_in_round[u] = ROUND_HALF;
      unit_in_round_signed[u] = 1'b1;
      unit_in_vector[u] = '0;
      unit_in_factor[u] = '0;
      unit_in_tag[u] = '0;
      if (group_issue && u < GROUP_UNITS) begin
        unit_in_valid[u] = 1'b1;
        unit_in_vector[u] = cand_needed[u] ? cand_vector[u] : 32'd0;
        unit_in_factor[u] = factor_row[cand_ref[u]];
      end else if (corner_delayed && u == 0) begin
        unit_in_valid[u] = 1'b1;
        unit_in_vector[u] = corner_vector;
        unit_in_factor[u] = corner_factor;
      end else begin
        for (int k = 0; k < 2; k++) begin
          if (u == MV_SCALERS - 1 - k && single_issue[k]) begin
            unit_in_valid[u] = 1'b1;
            unit_in_round[u] = single_round[k];
            unit_in_round_signed[u] = single_round_signed[k];
            unit_in_vector[u] = single_vector[k];
            unit_in_factor[u] = single_factor[k];
            unit_in_tag[u] = {1'b1, single_negate[k], single_list[k], single_pu[k]};
          end
        end
      end
    end
  end

  for (genvar u = 0; u < MV_SCALERS; u++) begin : g_unit
    mv_scaler #(.TAG_WIDTH(TAG_WIDTH)) u_scaler (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .in_valid        (unit_in_valid[u]),
      .in_mv_x         (unit_in_vector[u][15:0]),
      .in_mv_y         (unit_in_vector[u][31:16]),
      .in_factor       (unit_in_factor[u]),
      .in_round        (unit_in_round[u]),
      .in_round_signed (unit_in_round_signed[u]),
      .in_tag          (unit_in_tag[u]),
      .out_valid       (unit_out_valid[u]),
      .out_tag         (unit_out_tag[u]),
      .out_mv_x        (unit_out_x[u]),
      .out_mv_y        (unit_out_y[u])
    );
  end

  // Gather the single results by list, at most one of each in a cycle. Only list 1
  // results are negated (symmetric and temporal backward vectors), here for all units.
  always_comb begin
    logic negate;
    single_out = '0;
    single_out_pu = '0;
    single_out_vector = '0;
    negate = 1'b0;
    for (int u = 0; u < MV_SCALERS; u++) begin
      if (unit_out_valid[u] && unit_out_tag[u][4]) begin
        single_out[unit_out_tag[u][2]] = 1'b1;
        single_out_pu[unit_out_tag[u][2]] = unit_out_tag[u][1:0];
        single_out_vector[unit_out_tag[u][2]] = {unit_out_y[u], unit_out_x[u]};
        if (unit_out_tag[u][2]) begin
          negate = unit_out_tag[u][3];
        end
      end
    end
    if (negate) begin
      single_out_vector[1] = negate_vector(single_out_vector[1]);
    end
  end

  // Predictor select and MVD addition of the group that leaves the units

  logic [2:0][31:0] group_value;
  logic [31:0]      group_difference;

  if (SPLIT_GROUP) begin : g_split
    logic [1:0][31:0] held_value;

    always_ff @(posedge clk) begin
      if (stage_valid[1]) begin
        held_value[0] <= {unit_out_y[0], unit_out_x[0]};
        held_value[1] <= {unit_out_y[1], unit_out_x[1]};
      end
      if (group_issue) begin
        corner_vector <= cand_needed[2] ? cand_vector[2] : 32'd0;
        corner_factor <= factor_row[cand_ref[2]];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        corner_delayed <= 1'b0;
      end else begin
        corner_delayed <= group_issue;
      end
    end

    assign group_blocked = corner_delayed;
    assign group_value[0] = held_value[0];
    assign group_value[1] = held_value[1];
    assign group_value[2] = {unit_out_y[0], unit_out_x[0]};
  end else begin : g_whole
    assign corner_delayed = 1'b0;
    assign corner_vector = '0;
    assign corner_factor = '0;
    assign group_blocked = 1'b0;
    for (genvar k = 0; k < 3; k++) begin : g_value
      assign group_value[k] = {unit_out_y[k], unit_out_x[k]};
    end
  end

  // the fallback of a temporal CU has no MVD
  assign group_difference = cu_temporal ? 32'd0
                          : {in_mvd[group_out_index[1]][group_out_index[0]][1],
                             in_mvd[group_out_index[1]][group_out_index[0]][0]};

  motion_mvp u_mvp_x (
    .choice (group_out_choice),
    .left   (group_value[0][15:0]),
    .above  (group_value[1][15:0]),
    .corner (group_value[2][15:0]),
    .mvd    (group_difference[15:0]),
    .vector (mvp_vector[15:0])
  );

  motion_mvp u_mvp_y (
    .choice (group_out_choice),
    .left   (group_value[0][31:16]),
    .above  (group_value[1][31:16]),
    .corner (group_value[2][31:16]),
    .mvd    (group_difference[31:16]),
    .vector (mvp_vector[31:16])
  );

  // Spatial skip and direct

  // The scan order is above-left, above, left, above-right. Each vector of the result
  // is one neighbour's vector of one list, negated or zero, so the rules below only
  // choose the neighbour, the list and the reference index.
  function automatic logic [2:0] last_of(input logic [3:0] mask);
    logic [2:0] result;
    result = 3'b000;
    for (int n = 0; n < 4; n++) begin
      if (mask[n]) begin
        result = {1'b1, 2'(n)};
      end
    end
    return result;
  endfunction

  function automatic logic [2:0] first_of(input logic [3:0] mask);
    logic [2:0] result;
    result = 3'b000;
    for (int n = 3; n >= 0; n--) begin
      if (mask[n]) begin
        result = {1'b1, 2'(n)};
      end
    end
    return result;
  endfunction

  function automatic logic many_of(input logic [3:0] mask);
    return (mask & (mask - 4'd1)) != 4'd0;
  endfunction

  // source of a result vector: neighbour, its list, negated, zero
  typedef struct packed {
    logic [1:0] neighbour;
    logic       list;
    logic       negate;
    logic       zero;
  } source_t;

  usage_t  skip_usage_now;
  source_t [1:0] skip_source;
  source_t [1:0] skip_source_held;
  logic [1:0][1:0] skip_ref;

  always_comb begin
    usage_t scan [4];
    logic [3:0] is_bi;
    logic [3:0] is_sym;
    logic [3:0] is_bwd;
    logic [3:0] is_fwd;
    logic [3:0] is_dual;
    logic [3:0] is_single;
    logic [2:0] last_bi;
    logic [2:0] first_bi;
    logic [2:0] last_sym;
    logic [2:0] last_bwd;
    logic [2:0] last_fwd;
    logic [2:0] last_dual;
    logic [2:0] first_dual;
    logic [2:0] last_single;
    // only read when there are several single neighbours
    // verilator lint_off UNUSEDSIGNAL
    logic [2:0] first_single;
    // verilator lint_on UNUSEDSIGNAL
    logic [1:0] mode;

    scan[0] = read_usage[1];
    scan[1] = read_usage[2];
    scan[2] = read_usage[0];
    scan[3] = read_usage[3];
    mode = in_record.skip_index;
    for (int n = 0; n < 4; n++) begin
      is_bi[n] = scan[n].valid0 & scan[n].valid1 & ~scan[n].sym;
      is_sym[n] = scan[n].valid0 & scan[n].valid1 & scan[n].sym;
      is_bwd[n] = ~scan[n].valid0 & scan[n].valid1;
      is_fwd[n] = scan[n].valid0 & ~scan[n].valid1;
      is_dual[n] = scan[n].valid0 & scan[n].valid1;
      is_single[n] = scan[n].valid0 & ~scan[n].valid1;
    end
    last_bi = last_of(is_bi);
    first_bi = first_of(is_bi);
    last_sym = last_of(is_sym);
    last_bwd = last_of(is_bwd);
    last_fwd = last_of(is_fwd);
    last_dual = last_of(is_dual);
    first_dual = first_of(is_dual);
    last_single = last_of(is_single);
    first_single = first_of(is_single);

    skip_source[0] = '{neighbour: 2'd0, list: 1'b0, negate: 1'b0, zero: 1'b1};
    skip_source[1] = '{neighbour: 2'd0, list: 1'b1, negate: 1'b0, zero: 1'b1};
    skip_ref = '0;
    skip_usage_now = '0;

    if (is_b) begin
      if (mode == 2'd1) begin
        // bi-directional: the last one, else the last forward and backward pair
        skip_usage_now.valid0 = 1'b1;
        skip_usage_now.valid1 = 1'b1;
        if (last_bi[2]) begin
          skip_source[0] = '{neighbour: last_bi[1:0], list: 1'b0, negate: 1'b0, zero: 1'b0};
          skip_source[1] = '{neighbour: last_bi[1:0], list: 1'b1, negate: 1'b0, zero: 1'b0};
        end else if (last_fwd[2] && last_bwd[2]) begin
          skip_source[0] = '{neighbour: last_fwd[1:0], list: 1'b0, negate: 1'b0, zero: 1'b0};
          skip_source[1] = '{neighbour: last_bwd[1:0], list: 1'b1, negate: 1'b0, zero: 1'b0};
        end
      end else if (mode == 2'd2) begin
        // backward: the last one, else the first bi-directional one
        skip_usage_now.valid1 = 1'b1;
        if (last_bwd[2]) begin
          skip_source[1] = '{neighbour: last_bwd[1:0], list: 1'b1, negate: 1'b0, zero: 1'b0};
        end else if (first_bi[2]) begin
          skip_source[1] = '{neighbour: first_bi[1:0], list: 1'b1, negate: 1'b0, zero: 1'b0};
        end
      end else begin
        // symmetric: the last one, else the first of several bi-directional ones, else a
        // backward or forward vector and its negation
        skip_usage_now.sym = 1'b1;
        skip_usage_now.valid0 = 1'b1;
        skip_usage_now.valid1 = 1'b1;
        if (last_sym[2]) begin
          skip_source[0] = '{neighbour: last_sym[1:0], list: 1'b0, negate: 1'b0, zero: 1'b0};
          skip_source[1] = '{neighbour: last_sym[1:0], list: 1'b1, negate: 1'b0, zero: 1'b0};
        end else if (many_of(is_bi)) begin
          skip_source[0] = '{neighbour: first_bi[1:0], list: 1'b0, negate: 1'b0, zero: 1'b0};
          skip_source[1] = '{neighbour: first_bi[1:0], list: 1'b1, negate: 1'b0, zero: 1'b0};
        end else if (last_bwd[2]) begin
          skip_source[0] = '{neighbour: last_bwd[1:0], list: 1'b1, negate: 1'b1, zero: 1'b0};
          skip_source[1] = '{neighbour: last_bwd[1:0], list: 1'b1, negate: 1'b0, zero: 1'b0};
        end else if (last_fwd[2]) begin
          skip_source[0] = '{neighbour: last_fwd[1:0], list: 1'b0, negate: 1'b0, zero: 1'b0};
          skip_source[1] = '{neighbour: last_fwd[1:0], list: 1'b0, negate: 1'b1, zero: 1'b0};
        end
      end
    end else if (mode == 2'd1) begin
      // dual: the last one, else the last and first of several single ones
      skip_usage_now.valid0 = 1'b1;
      skip_usage_now.valid1 = 1'b1;
      if (last_dual[2]) begin
        skip_source[0] = '{neighbour: last_dual[1:0], list: 1'b0, negate: 1'b0, zero: 1'b0};
        skip_source[1] = '{neighbour: last_dual[1:0], list: 1'b1, negate: 1'b0, zero: 1'b0};
        skip_ref[0] = scan[last_dual[1:0]].ref0;
        skip_ref[1] = scan[last_dual[1:0]].ref1;
      end else if (many_of(is_single)) begin
        skip_source[0] = '{neighbour: last_single[1:0], list: 1'b0, negate: 1'b0, zero: 1'b0};
        skip_source[1] = '{neighbour: first_single[1:0], list: 1'b0, negate: 1'b0, zero: 1'b0};
        skip_ref[0] = scan[last_single[1:0]].ref0;
        skip_ref[1] = scan[first_single[1:0]].ref0;
      end
    end else if (mode == 2'd2) begin
      // first single: the last single one, else list 0 of the first dual one
      skip_usage_now.valid0 = 1'b1;
      if (last_single[2]) begin
        skip_source[0] = '{neighbour: last_single[1:0], list: 1'b0, negate: 1'b0, zero: 1'b0};
        skip_ref[0] = scan[last_single[1:0]].ref0;
      end else if (first_dual[2]) begin
        skip_source[0] = '{neighbour: first_dual[1:0], list: 1'b0, negate: 1'b0, zero: 1'b0};
        skip_ref[0] = scan[first_dual[1:0]].ref0;
      end
    end else begin
      // second single: the first of several single ones, else list 1 of the first dual one
      skip_usage_now.valid0 = 1'b1;
      if (many_of(is_single)) begin
        skip_source[0] = '{neighbour: first_single[1:0], list: 1'b0, negate: 1'b0, zero: 1'b0};
        skip_ref[0] = scan[first_single[1:0]].ref0;
      end else if (first_dual[2]) begin
        skip_source[0] = '{neighbour: first_dual[1:0], list: 1'b1, negate: 1'b0, zero: 1'b0};
        skip_ref[0] = scan[first_dual[1:0]].ref1;
      end
    end

    skip_usage_now.ref0 = skip_ref[0];
    skip_usage_now.ref1 = skip_ref[1];
  end

  // The store gives one list's vectors at a time: the fetch cycle reads list 0 and takes
  // the results that come from list 0, the next cycle reads list 1 for the others and
  // negates a list 0 result where the rule says so, to keep the negation off the fetch
  // cycle's read path. The source's list was chosen at the read.
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [31:0] skip_vector(input source_t source, input logic [3:0][31:0] vector,
                                              input logic negate);
    logic [31:0] result;
    // scan order above-left, above, left, above-right against the read order
    case (source.neighbour)
      2'd0: result = vector[1];
      2'd1: result = vector[2];
      2'd2: result = vector[0];
      default: result = vector[3];
    endcase
    if (source.zero) begin
      result = '0;
    end else if (negate && source.negate) begin
      result = negate_vector(result);
    end
    return result;
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // Record sequencing and operation bookkeeping

  logic fetch_ready;
  logic fetch_go;
  logic skip_second;
  logic [2:0] emit_index;
  logic [2:0] emit_count;
  logic emit_valid;
  logic emit_accept;
  logic emit_pu_ready;
  logic [1:0] emit_pu;
  logic emit_last;
  logic intra_go;
  logic cu_finish;
  logic word_next;

  assign fetch_go = state == ST_FETCH & fetch_ready;

  // the cycle after a spatial CU's fetch, which reads list 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_second <= 1'b0;
    end else begin
      skip_second <= fetch_go & cu_spatial & ~mp_abort;
    end
  end

  assign read_list = skip_second | ~cu_spatial & issue_list;
  assign run_active = fetch_go & ~cu_intra | state == ST_RUN;

  // Take a word into the temporal stage when the stage empties. The fetch cycle reads
  // quadrant 0 through port 0, later cycles the next valid quadrant.
  logic [1:0] word_issue_now;

  assign word_issue_now[0] = single_issue[0] & ~single_list[0];
  assign word_issue_now[1] = single_issue[0] & single_list[0] | single_issue[1];
  assign word_next = ~word_valid | &(word_issued | word_issue_now | {~is_b, 1'b0});
  assign word_read = run_active & cu_temporal & word_next
                   & (state == ST_FETCH ? col_valid_now[0] : next_quadrant_any);

  always_ff @(posedge clk) begin
    if (!rst_n || mp_abort || record_take) begin
      group_issued <= '0;
      derived_issued <= '0;
      vector_done <= '0;
      word_valid <= 1'b0;
      word_issued <= '0;
      words_read <= '0;
    end else if (run_active) begin
      if (group_issue) begin
        group_issued[issue_group] <= 1'b1;
      end
      for (int p = 0; p < 2; p++) begin
        if (derived_ready[p] && single_issue[0]) begin
          derived_issued[p] <= 1'b1;
        end
      end

      // collect the vectors as they become final
      if (group_out) begin
        if (cu_temporal) begin
          for (int q = 0; q < 4; q++) begin
            if (quadrant_used[q] && !col_valid[q]) begin
              vector_done[q][group_out_index[0]] <= 1'b1;
            end
          end
        end else begin
          vector_done[group_out_index[1]][group_out_index[0]] <= 1'b1;
        end
      end
      for (int l = 0; l < 2; l++) begin
        if (single_out[l]) begin
          vector_done[single_out_pu[l]][l] <= 1'b1;
        end
      end

      // temporal stage
      if (word_read) begin
        word_valid <= 1'b1;
        word_issued <= '0;
        words_read[state == ST_FETCH ? 2'd0 : next_quadrant] <= 1'b1;
      end else if (word_next) begin
        word_valid <= 1'b0;
      end else begin
        word_issued <= word_issued | word_issue_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || mp_abort || record_take) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[GROUP_STAGES-2:0], group_issue};
    end
  end

  // Clock the temporal stage during the setup and a temporal CU's fetch and run. The
  // word read waits for the collocated port, so it stays in the data path.
  logic word_enable;
  logic word_clk;

  assign word_enable = setup_active | cu_temporal & (state == ST_FETCH | state == ST_RUN);

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_enable),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (word_read) begin
      word_quadrant <= state == ST_FETCH ? 2'd0 : next_quadrant;
      word_vector <= col_read_word[0][31:0];
    end
    if (word_read || setup_active) begin
      word_recip <= recip_value;
    end
  end

  always_ff @(posedge clk) begin
    stage_group <= {stage_group[GROUP_STAGES-2:0], issue_group};
    stage_choice <= {stage_choice[GROUP_STAGES-2:0], group_choice};
    if (state == ST_FETCH) begin
      col_valid <= col_valid_now;
      fallback <= fallback_now;
    end
  end

  // Vectors that a PU's command and its cells need
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      vector_needed[q] = 2'b00;
      if (cu_temporal) begin
        vector_needed[q][0] = quadrant_used[q] & (is_b | col_valid_now[q]);
        vector_needed[q][1] = quadrant_used[q] & is_b;
      end else if (q < 2) begin
        vector_needed[q] = final_use[q];
      end
    end
    for (int g = 0; g < 4; g++) begin
      group_wanted[g] = cu_temporal ? g < 2 : mvp_use[g / 2][g % 2];
      group_pending[g] = cu_temporal ? g < 2 && (state == ST_FETCH ? fallback_now : fallback) : group_wanted[g];
    end
  end

  // Clock the vectors in every cycle that may store one: a group or single result, or
  // either cycle of a spatial CU's fetch. The exact conditions depend on the store's
  // read data, so they stay in the data path.
  logic vector_enable;
  logic vector_clk;

  assign vector_enable = group_out | |single_out | state == ST_FETCH & cu_spatial | skip_second;

  clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (vector_enable),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  // Store the final vectors: predictors, derived and temporal vectors, spatial skip
  always_ff @(posedge vector_clk) begin
    if (group_out) begin
      if (cu_temporal) begin
        for (int q = 0; q < 4; q++) begin
          if (quadrant_used[q] && !col_valid[q]) begin
            pu_vector[q][group_out_index[0]] <= mvp_vector;
          end
        end
      end else begin
        pu_vector[group_out_index[1]][group_out_index[0]] <= mvp_vector;
      end
    end
    for (int l = 0; l < 2; l++) begin
      if (single_out[l]) begin
        pu_vector[single_out_pu[l]][l] <= single_out_vector[l];
      end
    end
    for (int l = 0; l < 2; l++) begin
      if (fetch_go && cu_spatial && (skip_source[l].zero || !skip_source[l].list)) begin
        pu_vector[0][l] <= skip_vector(skip_source[l], read_vector, 1'b0);
      end
      if (skip_second && !skip_source_held[l].zero) begin
        if (skip_source_held[l].list) begin
          pu_vector[0][l] <= skip_vector(skip_source_held[l], read_vector, 1'b1);
        end else if (skip_source_held[l].negate) begin
          pu_vector[0][l] <= negate_vector(pu_vector[0][l]);
        end
      end
    end
  end

  // Hold the spatial rule's choice for the second fetch cycle
  logic skip_clk;

  clock_gate u_skip_gate (
    .clk         (clk),
    .enable      (fetch_go & cu_spatial),
    .test_enable (scan_en),
    .gated_clk   (skip_clk)
  );

  always_ff @(posedge skip_clk) begin
    skip_usage <= skip_usage_now;
    skip_source_held <= skip_source;
  end

  // Reference use of each PU as its command and cells give it
  usage_t [3:0] pu_usage;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      pu_usage[q] = '0;
      if (cu_spatial) begin
        pu_usage[q] = skip_usage;
      end else if (cu_temporal) begin
        pu_usage[q].valid0 = 1'b1;
        pu_usage[q].valid1 = is_b;
        pu_usage[q].sym = is_b;
      end else if (cu_inter && q < 2) begin
        pu_usage[q].sym = is_b && in_record.dir[q] == DIR_SYM;
        pu_usage[q].valid0 = final_use[q][0];
        pu_usage[q].valid1 = final_use[q][1];
        pu_usage[q].ref0 = final_ref[q][0];
        pu_usage[q].ref1 = final_use[q][1] ? final_ref[q][1] : 2'd0;
      end
    end
  end

  // The PU that is emitted next, its vectors taken from a unit as they leave
  cell_t emit_cell;

  assign emit_pu = 2'(emit_index - 3'd1);

  always_comb begin
    logic [1:0][31:0] vector;
    emit_pu_ready = 1'b1;
    for (int l = 0; l < 2; l++) begin
      if (single_out[l] && single_out_pu[l] == emit_pu) begin
        vector[l] = single_out_vector[l];
      end else begin
        vector[l] = pu_vector[emit_pu][l];
        if (vector_needed[emit_pu][l] && !vector_done[emit_pu][l]) begin
          emit_pu_ready = 1'b0;
        end
      end
    end
    // an intra block of a P or F temporal CU gives the zero vector
    if (cu_temporal && !is_b && !col_valid[emit_pu]) begin
      vector[0] = '0;
    end
    emit_cell = '0;
    if (!cu_intra) begin
      {emit_cell.sym, emit_cell.valid1, emit_cell.ref1, emit_cell.valid0, emit_cell.ref0} = pu_usage[emit_pu];
      if (pu_usage[emit_pu].valid1) begin
        {emit_cell.mv1_y, emit_cell.mv1_x} = vector[1];
      end
      if (pu_usage[emit_pu].valid0) begin
        {emit_cell.mv0_y, emit_cell.mv0_x} = vector[0];
      end
    end
  end

  // Write-back of the emitted PU: its cells on the CU's bottom row and right column,
  // which are the last decoded cells of their diagonals, and its run of the CTU's
  // bottom row for the line store. The store is written while the command is offered,
  // which repeats harmlessly and keeps the sink's ready off the store. The run is
  // queued once, when the command is taken.
  logic [3:0] wb_x;
  logic [3:0] wb_y;
  logic [4:0] wb_width;
  logic [4:0] wb_height;
  logic [4:0] cu_right;
  logic [4:0] cu_bottom;
  logic       on_bottom;
  logic       on_right;
  logic       touches_bottom;
  logic       run_space;
  logic       run_room;
  logic [4:0] bottom_done;

  assign wb_x = cu_intra ? cu_x : pu_x[emit_pu];
  assign wb_y = cu_intra ? cu_y : pu_y[emit_pu];
  assign wb_width = cu_intra ? cu_size : pu_width[emit_pu];
  assign wb_height = cu_intra ? cu_size : pu_height[emit_pu];
  assign cu_right = 5'(cu_x) + cu_size;
  assign cu_bottom = 5'(cu_y) + cu_size;
  assign on_bottom = 5'(wb_y) + wb_height == cu_bottom;
  assign on_right = 5'(wb_x) + wb_width == cu_right;
  assign touches_bottom = 5'(wb_y) + wb_height == 5'd16;
  assign write_back_range = on_bottom | on_right;
  assign write_back_low = on_bottom ? 6'(6'(wb_x) + 6'd17 - 6'(cu_bottom))
                                    : 6'(6'(cu_right) + 6'd16 - 6'(wb_y) - 6'(wb_height));
  assign write_back_high = on_right ? 6'(6'(cu_right) + 6'd15 - 6'(wb_y))
                                    : 6'(6'(wb_x) + 6'(wb_width) + 6'd16 - 6'(cu_bottom));
  assign write_back_cell = emit_cell;

  // Above-row loads of the following CTU go ahead behind the last row of this one. On
  // the diagonals that end left of the decoded part of that row no CU reads again, and
  // diagonals below the picture are never read. Entries 32 and 33 wait for the CU at
  // the top right. A CTU that the picture cuts on the right lets the loads go only when
  // it ends.
  logic [4:0] dead_level;
  logic       corner_dead;
  logic       loads_free;
  logic       ctu_entered;
  logic       top_done;
  logic       touches_last_row;
  logic [5:0] row_level;
  logic       load_done;
  logic [8:0] load_done_ctu;

  assign touches_last_row = 5'(wb_y) + wb_height == 5'(current_last_row) + 5'd1;
  assign row_level = 6'(bottom_done) + 6'd15 - 6'(current_last_row);
  // Between two CTUs every load may go. Once the next CTU is entered, its loads wait
  // for its own rows, although the state stays ST_CTU until its commands are taken.
  assign loads_free = state == ST_CTU & ~ctu_entered;
  assign dead_level = loads_free ? 5'd16 : !current_right ? 5'd0 : row_level > 6'd16 ? 5'd16 : 5'(row_level);
  assign corner_dead = top_done | loads_free;

  always_ff @(posedge clk) begin
    if (ctu_enter) begin
      bottom_done <= '0;
      top_done <= 1'b0;
    end else if (write_back) begin
      if (touches_last_row) begin
        bottom_done <= 5'(wb_x) + wb_width;
      end
      if (wb_y == 4'd0 && 5'(wb_x) + wb_width == 5'd16) begin
        top_done <= 1'b1;
      end
    end
  end

  motion_line_store u_line_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .width4        (width4),
    .load_start    (ctu_enter),
    .load_base     ({following_cx, 4'd0}),
    .load_wrap     (following_cx == 5'd0),
    .load_ctu      (9'(in_record.ctu + 9'd1)),
    .dead_level    (dead_level),
    .corner_dead   (corner_dead),
    .corner_cell   (corner_cell),
    .load_valid    (load_valid),
    .load_entry    (load_entry),
    .load_cell     (load_cell),
    .load_taken    (load_taken),
    .load_done     (load_done),
    .load_done_ctu (load_done_ctu),
    .run_push      (write_back & touches_bottom & mp_cmd_ready),
    .run_cell      (write_back_cell),
    .run_column    ({current_cx, wb_x}),
    .run_length    (wb_width),
    .run_space     (run_space),
    .run_room      (run_room)
  );

  // Collocated data of the current CTU

  logic col_pending;
  logic col_ok;

  assign col_req_valid = col_pending;
  assign col_req_tag = {params_parity, current_ctu};
  assign mp_col_wait = col_pending;

  always_ff @(posedge clk) begin
    if (!rst_n || mp_abort || slice_start) begin
      col_pending <= 1'b0;
      col_ok <= 1'b0;
      status_col_mismatch <= 1'b0;
    end else begin
      status_col_mismatch <= col_pending & col_req_ready & col_req_mismatch;
      if (ctu_enter) begin
        col_pending <= ~is_intra_picture;
        col_ok <= is_intra_picture;
      end else if (col_pending && col_req_ready) begin
        col_pending <= 1'b0;
        col_ok <= 1'b1;
      end else if (state == ST_END && in_done) begin
        col_ok <= 1'b0;
      end
    end
  end

  // Command emission

  logic [63:0] cu_command;
  logic [63:0] emit_data;
  logic [1:0]  ctu_part;
  logic        ctu_ready;

  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [5:0] pu_field(input usage_t usage);
    return {usage.valid1, usage.valid0, usage.valid1 ? usage.ref1 : 2'd0, usage.valid0 ? usage.ref0 : 2'd0};
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  always_comb begin
    logic [11:0] pu_fields;
    logic [1:0]  pu_code;
    pu_fields = {pu_field(pu_usage[1]), pu_field(pu_usage[0])};
    if (!cu_two_pu) begin
      pu_fields[11:6] = 6'd0;
    end
    pu_code = pu_count == 3'd4 ? 2'd3 : 2'(pu_count);
    cu_command = {3'b010, in_record.x8, in_record.y8, in_record.size, in_record.cu_type,
                  cu_skip ? in_record.skip_index : 2'd0, pu_code, in_record.cbp, 2'b00, 27'd0};
    if (cu_intra) begin
      cu_command[26:0] = in_record.payload[26:0];
    end else begin
      cu_command[11:0] = pu_fields;
    end
  end

  assign emit_count = pu_count + 3'd1;

  always_comb begin
    emit_valid = 1'b0;
    emit_data = cu_command;
    emit_last = 1'b0;
    write_back = 1'b0;
    case (state)
      ST_CTU: begin
        emit_valid = ~ctu_part[1];
        emit_data = {3'b001, ctu_part[0], in_record.ctu, 15'd0,
                     ctu_part[0] ? in_record.payload[71:36] : in_record.payload[35:0]};
      end
      ST_END: begin
        emit_valid = 1'b1;
        emit_data = {3'b011, 50'd0, in_record.cu_type[1:0], in_record.ctu};
      end
      ST_FETCH: begin
        // the spatial CU sends its command once its motion is registered
        emit_valid = fetch_ready & ~cu_spatial & (~cu_intra | run_space | ~touches_bottom);
        emit_last = cu_intra;
        write_back = emit_valid & cu_intra;
      end
      ST_RUN: begin
        if (emit_index == 3'd0) begin
          emit_valid = 1'b1;
        end else if (emit_index < emit_count) begin
          emit_valid = emit_pu_ready & (run_space | ~touches_bottom);
          emit_data = {emit_cell.mv1_y, emit_cell.mv1_x, emit_cell.mv0_y, emit_cell.mv0_x};
          emit_last = emit_index == emit_count - 3'd1;
          write_back = emit_valid;
        end
      end
      default: begin
        emit_valid = 1'b0;
      end
    endcase
  end

  assign emit_accept = emit_valid & mp_cmd_ready;
  assign mp_cmd_valid = emit_valid;
  assign mp_cmd_data = emit_data;
  assign mp_cmd_cu_last = emit_last;
  assign mp_cmd_end = state == ST_END;
  assign mp_cmd_stamp = in_stamp;

  always_ff @(posedge clk) begin
    if (!rst_n || record_take) begin
      emit_index <= '0;
    end else if ((state == ST_RUN || fetch_go && !cu_intra) && emit_accept) begin
      emit_index <= emit_index + 3'd1;
    end
  end

  // Record sequencing

  // Note whether the latest grant ended with a RELEASE
  logic grant_released;
  logic cu_released;
  logic abort_pass;

  always_ff @(posedge clk) begin
    if (!rst_n || grant_start) begin
      grant_released <= 1'b0;
    end else if (grant_release) begin
      grant_released <= 1'b1;
    end
  end

  // A CU in hand with a nonzero CBP is the CU of the latest grant, because the parser
  // holds back the next CU's last bin until this one is close to its last command
  assign cu_released = in_record.cbp != 6'd0 & grant_released;

  // Fetch a CU once its collocated words are in
  assign fetch_ready = setup_done & (col_ok | is_intra_picture | abort_pass);
  assign intra_go = fetch_go & cu_intra & mp_cmd_ready & (run_space | ~touches_bottom);
  assign ctu_ready = setup_done & (first_ctu | load_done & load_done_ctu == in_record.ctu);
  assign ctu_enter = state == ST_CTU & ctu_ready & ~ctu_entered;
  assign cu_finish = state == ST_RUN & emit_index == emit_count - 3'd1 & emit_accept;

  always_comb begin
    case (state)
      ST_CTU: in_done = (ctu_part[1] | ctu_part[0] & emit_accept) & (ctu_entered | ctu_enter);
      ST_END: in_done = mp_cmd_ready;
      ST_FETCH: in_done = intra_go;
      ST_RUN: in_done = cu_finish;
      ST_DROP: in_done = 1'b1;
      default: in_done = 1'b0;
    endcase
  end

  // An abort ends the slice at a CTU or CU boundary. The record in hand is dropped at
  // once unless its commands are under way or owed: the two CTU commands until part 1
  // is taken, a CU from its fetch to the handshake of its last PU command when its
  // collocated words are loaded or its grant ended with a RELEASE, and the END
  // command. Those finish first, and the abort waits with them and with a record taken
  // in the same cycle, which it would lose otherwise. A released CU that needs no
  // collocated motion leaves without the words. A released temporal CU waits for
  // them, and is the only case in which the abort waits on the collocated port.
  logic abort_open;
  logic abort_hold;
  logic abort_wait;

  assign abort_open = state == ST_RUN | state == ST_END
                    | state == ST_FETCH & ~setup_active & (col_ok | is_intra_picture | cu_released)
                    | state == ST_CTU & ~ctu_part[1];
  assign abort_hold = abort_open | record_take;
  assign mp_abort = (slice_abort | abort_wait) & ~abort_hold;

  // Clear at the second reset edge, without a reset term: the first edge clears the
  // state and the parser's record, so abort_hold is low from then on.
  always_ff @(posedge clk) begin
    abort_wait <= (slice_abort | abort_wait) & abort_hold;
  end

  // Let a released CU that needs no collocated motion go without the words while the
  // abort waits for it. The flag is a register so that the fetch path stays short.
  always_ff @(posedge clk) begin
    if (!rst_n || mp_abort || record_take) begin
      abort_pass <= 1'b0;
    end else if ((slice_abort || abort_wait) && state == ST_FETCH && cu_released && !cu_temporal) begin
      abort_pass <= 1'b1;
    end
  end

  // After an abort every record up to the slice's REC_END is dropped
  logic draining;

  function automatic state_t start_state(input logic [1:0] kind, input logic drop);
    if (kind == REC_END) begin
      return ST_END;
    end else if (drop) begin
      return ST_DROP;
    end else if (kind == REC_CTU) begin
      return ST_CTU;
    end else begin
      return ST_FETCH;
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || slice_start) begin
      draining <= 1'b0;
    end else if (slice_abort) begin
      draining <= 1'b1;
    end else if (state == ST_END && in_done) begin
      draining <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || mp_abort) begin
      state <= ST_IDLE;
      ctu_part <= '0;
      ctu_entered <= 1'b0;
    end else if (record_take) begin
      state <= start_state(rec_data.kind, draining);
      ctu_part <= '0;
      ctu_entered <= 1'b0;
    end else if (in_done) begin
      state <= ST_IDLE;
    end else begin
      case (state)
        ST_CTU: begin
          if (emit_accept) begin
            ctu_part <= ctu_part + 2'd1;
          end
          if (ctu_enter) begin
            ctu_entered <= 1'b1;
          end
        end
        ST_FETCH: begin
          if (fetch_ready && !cu_intra) begin
            state <= ST_RUN;
          end
        end
        default: state <= state;
      endcase
    end
  end

  // A new slice starts at its first CTU
  always_ff @(posedge clk) begin
    if (!rst_n || slice_start || mp_abort) begin
      first_ctu <= 1'b1;
    end else if (ctu_enter) begin
      first_ctu <= 1'b0;
    end else if (state == ST_END && in_done) begin
      first_ctu <= 1'b1;
    end
  end

  assign mp_idle = ~in_valid & state == ST_IDLE;

  // Start a slice only on an idle predictor. The check waits for a known reset, because
  // this boolean form fails on the unknown values of the cycles before it.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !slice_start || mp_idle)
    else $error("motion_predictor: slice_start while the predictor is busy");

  // The CU in hand finishes within two cycles when nothing is left to issue, nothing
  // is issued in this cycle, and two commands at most remain
  logic near_finish;

  assign left_to_issue = |(group_pending & ~group_issued) | |(derived_needed & ~derived_issued)
                       | word_valid | next_quadrant_any;
  assign near_finish = state == ST_RUN & ~left_to_issue & ~|unit_in_valid
                     & emit_count - emit_index <= 3'd2;

  // Ask the parser to hold a CU's last bin while this CU is far from done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mp_hold <= 1'b0;
    end else begin
      mp_hold <= in_valid && !near_finish || record_take || !setup_done
              || queue_level >= 9'(HOLD_LEVEL) || !run_room;
    end
  end

endmodule
