// Neighbour buffers and above-row CU store

module parser_store (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // CTU change and the store accesses of the new CTU
  input  logic             ctu_swap,
  input  logic             may_swap,
  input  logic             cur_up_avail,
  input  logic             cur_left_avail,
  input  logic             single_column,
  input  logic             prev_write,
  input  logic [7:0]       prev_base,
  input  logic [3:0]       prev_columns,
  input  logic             next_read,
  input  logic [7:0]       next_base,
  input  logic [3:0]       next_columns,
  output logic             store_ready,

  // committed CU
  input  logic             cu_commit,
  input  logic             may_commit,
  input  logic [5:0]       cu_z,
  input  logic [1:0]       cu_lsz,
  input  logic             cu_intra,
  input  logic             cu_nxn,
  input  logic             cu_split,
  input  logic [3:0]       cu_cbp,
  input  logic [3:0][5:0]  cu_modes,
  input  logic             cu_chroma_nz,

  // neighbours of the CU at pos_z
  input  logic [5:0]       pos_z,
  input  logic [1:0]       pos_lsz,
  output logic             nb_a0,
  output logic             nb_a1,
  output logic             nb_b0,
  output logic             nb_b1,
  output logic             nb_chroma,
  output logic [5:0]       nb_left_m0,
  output logic [5:0]       nb_left_m1,
  output logic [5:0]       nb_above_m0,
  output logic [5:0]       nb_above_m1
);

  // above entry with the modes and CBP bits of the right and left half
  typedef struct packed {
    logic [5:0] mode_r;
    logic [5:0] mode_l;
    logic cbp_r;
    logic cbp_l;
  } above_t;

  // left entry with the chroma flag and the modes and CBP bits of both halves
  typedef struct packed {
    logic chroma;
    logic [5:0] mode_d;
    logic [5:0] mode_u;
    logic cbp_d;
    logic cbp_u;
  } left_t;

  above_t local_row [8];
  above_t swap_row [8];
  left_t left_col [8];

  // store sequencer
  logic writing;
  logic reading;
  logic [3:0] index;
  logic [7:0] write_base;
  logic [3:0] write_count;
  logic [7:0] read_base;
  logic [3:0] read_count;
  logic read_pending;
  logic [2:0] read_slot;
  logic neighbour_enable;
  logic neighbour_clk;
  logic swap_enable;
  logic swap_clk;
  logic sram_en;
  logic sram_wr;
  logic [7:0] sram_addr;
  logic [31:0] sram_wdata;
  // the store words carry 14 bits, and the rest reads back as written (zero)
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] sram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  assign store_ready = !writing && !reading && !read_pending;

  always_comb begin
    sram_en = writing || reading;
    sram_wr = writing;
    sram_addr = writing ? write_base + {4'd0, index} : read_base + {4'd0, index};
    sram_wdata = {18'd0, swap_row[index[2:0]]};
  end

  // gate the swap row and access ranges
  assign swap_enable = !rst_n || may_swap || read_pending;

  clock_gate u_swap_gate (
    .clk         (clk),
    .enable      (swap_enable),
    .test_enable (scan_en),
    .gated_clk   (swap_clk)
  );

  always_ff @(posedge swap_clk) begin
    if (!rst_n) begin
      write_base <= 8'd0;
      write_count <= 4'd0;
      read_base <= 8'd0;
      read_count <= 4'd0;
    end else if (ctu_swap) begin
      write_base <= prev_base;
      write_count <= prev_columns;
      read_base <= next_base;
      read_count <= next_read ? next_columns : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
      reading <= 1'b0;
      index <= 4'd0;
      read_pending <= 1'b0;
      read_slot <= 3'd0;
    end else begin
      read_pending <= reading;
      read_slot <= index[2:0];
      if (ctu_swap) begin
        writing <= prev_write;
        reading <= !prev_write && next_read;
        index <= 4'd0;
      end else if (writing) begin
        if (index + 4'd1 == write_count) begin
          writing <= 1'b0;
          reading <= read_count != 4'd0;
          index <= 4'd0;
        end else begin
          index <= index + 4'd1;
        end
      end else if (reading) begin
        if (index + 4'd1 == read_count) begin
          reading <= 1'b0;
          index <= 4'd0;
        end else begin
          index <= index + 4'd1;
        end
      end
    end
  end

  sram_1p_256x32 u_store (
    .clk(clk),
    .scan_en(scan_en),
    .en(sram_en),
    .wr(sram_wr),
    .addr(sram_addr),
    .wr_data(sram_wdata),
    .rd_data(sram_rdata)
  );

  // CU values for each column and row it covers
  logic [2:0] cu_x8;
  logic [2:0] cu_y8;
  logic [3:0] span;
  above_t cu_above [8];
  left_t cu_left [8];
  logic [7:0] cu_columns;
  logic [7:0] cu_rows;

  assign cu_x8 = {cu_z[4], cu_z[2], cu_z[0]};
  assign cu_y8 = {cu_z[5], cu_z[3], cu_z[1]};
  assign span = 4'd1 << cu_lsz;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic second;
      cu_columns[i] = 4'(i) >= {1'b0, cu_x8} && 4'(i) < {1'b0, cu_x8} + span;
      cu_rows[i] = 4'(i) >= {1'b0, cu_y8} && 4'(i) < {1'b0, cu_y8} + span;

      // bottom edge, column i
      second = 4'(i) - {1'b0, cu_x8} >= (span >> 1);
      if (!cu_split) begin
        cu_above[i].cbp_l = cu_cbp[0];
        cu_above[i].cbp_r = cu_cbp[0];
      end else if (cu_lsz == 2'd0) begin
        cu_above[i].cbp_l = cu_cbp[2];
        cu_above[i].cbp_r = cu_cbp[3];
      end else begin
        cu_above[i].cbp_l = second ? cu_cbp[3] : cu_cbp[2];
        cu_above[i].cbp_r = second ? cu_cbp[3] : cu_cbp[2];
      end
      if (!cu_intra) begin
        cu_above[i].mode_l = 6'd0;
        cu_above[i].mode_r = 6'd0;
      end else if (cu_nxn) begin
        cu_above[i].mode_l = cu_modes[2];
        cu_above[i].mode_r = cu_modes[3];
      end else begin
        cu_above[i].mode_l = cu_modes[0];
        cu_above[i].mode_r = cu_modes[0];
      end

      // right edge, row i
      second = 4'(i) - {1'b0, cu_y8} >= (span >> 1);
      if (!cu_split) begin
        cu_left[i].cbp_u = cu_cbp[0];
        cu_left[i].cbp_d = cu_cbp[0];
      end else if (cu_lsz == 2'd0) begin
        cu_left[i].cbp_u = cu_cbp[1];
        cu_left[i].cbp_d = cu_cbp[3];
      end else begin
        cu_left[i].cbp_u = second ? cu_cbp[3] : cu_cbp[1];
        cu_left[i].cbp_d = second ? cu_cbp[3] : cu_cbp[1];
      end
      if (!cu_intra) begin
        cu_left[i].mode_u = 6'd0;
        cu_left[i].mode_d = 6'd0;
      end else if (cu_nxn) begin
        cu_left[i].mode_u = cu_modes[1];
        cu_left[i].mode_d = cu_modes[3];
      end else begin
        cu_left[i].mode_u = cu_modes[0];
        cu_left[i].mode_d = cu_modes[0];
      end
      cu_left[i].chroma = cu_chroma_nz;
    end
  end

  // gate the local row and left column
  assign neighbour_enable = !rst_n || may_swap || may_commit;

  clock_gate u_neighbour_gate (
    .clk         (clk),
    .enable      (neighbour_enable),
    .test_enable (scan_en),
    .gated_clk   (neighbour_clk)
  );

  // buffers
  always_ff @(posedge neighbour_clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        local_row[i] <= '0;
        left_col[i] <= '0;
      end
    end else if (ctu_swap) begin
      for (int i = 0; i < 8; i++) begin
        if (!cur_up_avail) begin
          local_row[i] <= '0;
        end else if (!single_column) begin
          local_row[i] <= swap_row[i];
        end
        if (!cur_left_avail) begin
          left_col[i] <= '0;
        end
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (cu_commit && cu_columns[i]) begin
          local_row[i] <= cu_above[i];
        end
        if (cu_commit && cu_rows[i]) begin
          left_col[i] <= cu_left[i];
        end
      end
    end
  end

  always_ff @(posedge swap_clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        swap_row[i] <= '0;
      end
    end else if (ctu_swap) begin
      for (int i = 0; i < 8; i++) begin
        swap_row[i] <= local_row[i];
      end
    end else if (read_pending) begin
      swap_row[read_slot] <= sram_rdata[13:0];
    end
  end

  // neighbours of the current CU, one cycle behind its position
  logic [2:0] pos_x8;
  logic [2:0] pos_y8;
  logic [2:0] pos_half;

  assign pos_x8 = {pos_z[4], pos_z[2], pos_z[0]};
  assign pos_y8 = {pos_z[5], pos_z[3], pos_z[1]};
  assign pos_half = 3'(4'd1 << pos_lsz >> 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nb_a0 <= 1'b0;
      nb_a1 <= 1'b0;
      nb_b0 <= 1'b0;
      nb_b1 <= 1'b0;
      nb_chroma <= 1'b0;
      nb_left_m0 <= 6'd0;
      nb_left_m1 <= 6'd0;
      nb_above_m0 <= 6'd0;
      nb_above_m1 <= 6'd0;
    end else begin
      nb_a0 <= left_col[pos_y8].cbp_u;
      nb_a1 <= (pos_lsz == 2'd0) ? left_col[pos_y8].cbp_d : left_col[pos_y8 + pos_half].cbp_u;
      nb_b0 <= local_row[pos_x8].cbp_l;
      nb_b1 <= (pos_lsz == 2'd0) ? local_row[pos_x8].cbp_r : local_row[pos_x8 + pos_half].cbp_l;
      nb_chroma <= left_col[pos_y8].chroma;
      nb_left_m0 <= left_col[pos_y8].mode_u;
      nb_left_m1 <= left_col[pos_y8].mode_d;
      nb_above_m0 <= local_row[pos_x8].mode_l;
      nb_above_m1 <= local_row[pos_x8].mode_r;
    end
  end

endmodule
