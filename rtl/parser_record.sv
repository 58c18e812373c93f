// Parser record building and output

module parser_record
  import aec_pkg::*;
  import parser_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              running,

  // slot k and both candidates of slot k+1, of which some fields are read
  input  logic              slot_owned,
  input  logic              bin_advance,
  /* verilator lint_off UNUSEDSIGNAL */
  input  pstate_t           slot,
  input  pstate_t           cand0,
  input  pstate_t           cand1,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]        value,
  input  logic              header,

  // CTU and neighbours
  input  logic [8:0]        ctu,
  input  logic [7:0]        ctu_x8,
  input  logic [7:0]        ctu_y8,
  input  logic              left_avail,
  input  logic [5:0]        nb_left_m0,
  input  logic [5:0]        nb_left_m1,
  input  logic [5:0]        nb_above_m0,
  input  logic [5:0]        nb_above_m1,
  input  logic [15:0]       lat_clock,

  // slice end record
  input  logic              end_request,
  input  logic [1:0]        end_reason,
  output logic              end_done,

  // records
  output logic              rec_valid,
  input  logic              rec_ready,
  output cu_record_t        rec_data,
  output logic [15:0]       rec_stamp,
  output logic [1:0]        occupancy,
  output logic              perf_cu,

  // committed CU for the neighbour store and the grant
  output logic [3:0][5:0]   cu_modes,
  output logic              cu_chroma_nz,
  output logic [31:0]       descriptor
);

  // one record; shared holds the MVDs, the luma modes or the CTU payload
  typedef struct packed {
    logic [1:0] kind;
    logic [8:0] ctu;
    logic [7:0] x8;
    logic [7:0] y8;
    logic [1:0] size;
    logic [3:0] cu_type;
    logic [1:0] skip_index;
    logic [1:0][1:0] dir;
    logic [1:0][1:0] ref_idx;
    logic [127:0] shared;
    logic [2:0] chroma;
    logic [5:0] cbp;
    logic [15:0] stamp;
  } entry_t;

  entry_t build;
  entry_t out;
  logic build_pending;
  logic out_valid;
  logic commit;
  logic out_free;

  // MVD and luma mode finishing, one cycle after their last slot
  logic [12:0] suffix;
  logic parity;
  logic [1:0] short_value;
  logic mvd_done;
  logic [1:0] mvd_small;
  logic [13:0] mvd_bits;
  logic mvd_parity;
  logic [2:0] mvd_index;
  logic mpm_flag;
  logic [3:0] rest;
  logic luma_done;
  logic [1:0] luma_pu;
  logic luma_mpm;
  logic luma_index;
  logic [4:0] luma_rest;
  logic mvd_finish;
  logic luma_finish;
  logic element_enable;
  logic element_clk;
  logic build_enable;
  logic build_clk;
  logic out_enable;
  logic out_clk;

  function automatic logic [3:0] edge_map(input logic [1:0] index, input logic [3:0] count);
    logic [3:0] mapped;
    case (count[2:0])
      3'd0: mapped = 4'd1;
      3'd1: mapped = 4'd0;
      3'd2: mapped = 4'd2;
      3'd3: mapped = 4'hF;
      default: mapped = {1'b0, count[2:0]} - 4'd1;
    endcase
    case (index)
      2'd0: return mapped;
      2'd1: return count;
      2'd2: return -count;
      default: return -mapped;
    endcase
  endfunction

  function automatic logic [2:0] chroma_mode(input logic [2:0] code, input logic [5:0] luma);
    logic [2:0] equivalent;
    case (luma)
      6'd0: equivalent = 3'd1;
      6'd2: equivalent = 3'd4;
      6'd12: equivalent = 3'd3;
      6'd24: equivalent = 3'd2;
      default: equivalent = 3'd0;
    endcase
    if (code != 3'd0 && equivalent != 3'd0 && code >= equivalent) begin
      return code + 3'd1;
    end
    return code;
  endfunction

  function automatic logic diagonal(input logic [5:0] mode);
    case (mode)
      6'd0, 6'd1, 6'd2, 6'd5, 6'd6, 6'd7, 6'd17, 6'd18, 6'd19, 6'd29, 6'd30, 6'd31: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // final MVD value. The suffix register starts with the prefix's implicit one, so it
  // holds L = 2^k + s, and the magnitude is 2L + 1 + p. L + 1 takes 14 bits, since
  // L reaches 8191 for the magnitude 16384.
  logic [15:0] mvd_value;
  always_comb begin
    logic [12:0] level;
    logic [13:0] level_next;
    level = mvd_bits[13:1];
    level_next = {1'b0, level} + 14'd1;
    if (mvd_small != 2'd0) begin
      mvd_value = mvd_bits[0] ? -{14'd0, mvd_small} : {14'd0, mvd_small};
    end else if (!mvd_parity) begin
      mvd_value = mvd_bits[0] ? ~{2'b00, level, 1'b0} : {2'b00, level, 1'b1};
    end else begin
      mvd_value = mvd_bits[0] ? ~{2'b00, level, 1'b1} : {1'b0, level_next, 1'b0};
    end
  end

  // Most probable modes of the PU in decoding, registered in every cycle. A PU
  // lasts at least two slots, so the pair of its last slot sees the modes of the
  // PUs before it.
  logic [5:0] mpm0;
  logic [5:0] mpm1;
  always_ff @(posedge clk) begin
    logic [5:0] left;
    logic [5:0] above;
    if (!rst_n) begin
      mpm0 <= 6'd0;
      mpm1 <= 6'd0;
    end else begin
      case (slot.pu)
        2'd0: begin
          left = nb_left_m0;
          above = nb_above_m0;
        end
        2'd1: begin
          left = build.shared[5:0];
          above = nb_above_m1;
        end
        2'd2: begin
          left = nb_left_m1;
          above = build.shared[5:0];
        end
        default: begin
          left = build.shared[17:12];
          above = build.shared[11:6];
        end
      endcase
      if (left == above) begin
        mpm0 <= 6'd0;
        mpm1 <= (left == 6'd0) ? 6'd2 : left;
      end else begin
        mpm0 <= (left < above) ? left : above;
        mpm1 <= (left < above) ? above : left;
      end
    end
  end

  // final luma mode
  logic [5:0] luma_value;
  always_comb begin
    if (luma_mpm) begin
      luma_value = luma_index ? mpm1 : mpm0;
    end else begin
      luma_value = {1'b0, luma_rest} + {5'd0, {1'b0, luma_rest} >= mpm0}
                 + {5'd0, {1'b0, luma_rest} + 6'd1 >= mpm1};
    end
  end

  // Record with the finished MVD and luma mode of the cycle. Fields at a variable
  // offset are written with constant selects under a decoded index, or bit by bit,
  // because Yosys writes a variable part-select on the left out as a select that
  // starts below bit 0, and Verilator reads that select as zero.
  entry_t build_base;
  always_comb begin
    build_base = build;
    for (int i = 0; i < 8; i++) begin
      if (mvd_done && mvd_index == 3'(i)) begin
        build_base.shared[16 * i +: 16] = mvd_value;
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (luma_done && luma_pu == 2'(i)) begin
        build_base.shared[6 * i +: 6] = luma_value;
      end
    end
  end

  // record after the slot's own update, for a given value of its last bin
  function automatic entry_t slot_update(input entry_t entry, input logic bin,
                                         input logic first_bin);
    entry_t result;
    logic [6:0] base;
    logic [6:0] offset_at;
    logic [3:0] count;
    logic [2:0] position;
    logic [3:0] offset_value;
    logic [3:0] offset_negated;
    result = entry;
    base = (slot.sc == 2'd0) ? 7'd46 : (slot.sc == 2'd1) ? 7'd23 : 7'd0;
    offset_at = base + 7'd12 - {3'd0, slot.si, 2'd0};
    count = ((slot.st == S_SOFF0) ? 4'd0 : slot.cnt) + {3'd0, !bin};
    position = (slot.sbo ? 3'd5 : 3'd2) - slot.cnt[2:0];
    offset_value = slot.sbo ? count : edge_map(slot.si, count);
    // read the register, since no finished MVD or mode meets a CTU-level slot
    offset_negated = -build.shared[offset_at +: 4];
    case (slot.st)
      S_SKIPIDX: result.skip_index = slot.cnt[1:0] + {1'b0, !bin};
      S_REF: result.ref_idx[slot.pu[0]] = slot.cnt[1:0] + {1'b0, !bin};
      S_CHR1: result.chroma = slot.cnt[2:0] + 3'd1 + {2'd0, !bin};
      S_SMERGEL, S_SMERGEU, S_SMERGE1: begin
        if (bin) begin
          result.shared[68:67] = 2'd3;
          result.shared[62] = (slot.st == S_SMERGEU) || (slot.st == S_SMERGE1 && !left_avail);
        end
      end
      S_STYPE: begin
        result.shared[base + 7'd21] = !bin;
        result.shared[base + 7'd22] = bin;
      end
      S_SOFF0, S_SOFFN: begin
        for (int b = 0; b < 4; b++) begin
          result.shared[offset_at + 7'(b)] = offset_value[b];
        end
      end
      S_SSIGN: begin
        if (bin) begin
          for (int b = 0; b < 4; b++) begin
            result.shared[offset_at + 7'(b)] = offset_negated[b];
          end
        end
      end
      S_SPOS: begin
        if (slot.cnt >= 4'd2) begin
          result.shared[base + 7'd16 + {4'd0, position}] = first_bin;
          result.shared[base + 7'd17 + {4'd0, position}] = bin;
        end else begin
          result.shared[base + 7'd16 + {4'd0, position}] = bin;
        end
      end
      S_ALF: result.shared[7'd69 + {5'd0, slot.sc}] = bin;
      default: begin
      end
    endcase
    return result;
  endfunction

  // record of a commit: CU fields from the state after the slot
  function automatic entry_t committed(input entry_t entry, input logic [3:0] ctype,
                                       input logic [1:0] d0, input logic [1:0] d1,
                                       input logic [5:0] cbp);
    entry_t result;
    result = entry;
    result.stamp = lat_clock;
    result.ctu = ctu;
    if (header) begin
      result.kind = REC_CTU;
      result.x8 = ctu_x8;
      result.y8 = ctu_y8;
      result.size = 2'd3;
    end else begin
      result.kind = REC_CU;
      result.x8 = ctu_x8 + {5'd0, slot.z[4], slot.z[2], slot.z[0]};
      result.y8 = ctu_y8 + {5'd0, slot.z[5], slot.z[3], slot.z[1]};
      result.size = slot.lsz;
      result.cu_type = ctype;
      result.dir[0] = d0;
      result.dir[1] = d1;
      result.cbp = cbp;
    end
    return result;
  endfunction

  // MVD and luma raw values
  assign mvd_finish = slot_owned && bin_advance
                    && (slot.st == S_MVSIGN || (slot.st == S_MVSUF && slot.cnt <= 4'd2));
  assign luma_finish = slot_owned && bin_advance
                     && (slot.st == S_LIDX || (slot.st == S_LREM && slot.cnt == 4'd4));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mvd_done <= 1'b0;
      luma_done <= 1'b0;
    end else begin
      mvd_done <= mvd_finish;
      luma_done <= luma_finish;
    end
  end

  // Gate the raw values by slot state. This relies on the MVD and luma states lying
  // from S_MV0 to S_LREM in parser_pkg.
  assign element_enable = !rst_n || (slot.st >= S_MV0 && slot.st <= S_LREM);

  clock_gate u_element_gate (
    .clk         (clk),
    .enable      (element_enable),
    .test_enable (scan_en),
    .gated_clk   (element_clk)
  );

  always_ff @(posedge element_clk) begin
    if (!rst_n) begin
      suffix <= 13'd0;
      parity <= 1'b0;
      short_value <= 2'd0;
      mvd_small <= 2'd0;
      mvd_bits <= 14'd0;
      mvd_parity <= 1'b0;
      mvd_index <= 3'd0;
      mpm_flag <= 1'b0;
      rest <= 4'd0;
      luma_pu <= 2'd0;
      luma_mpm <= 1'b0;
      luma_index <= 1'b0;
      luma_rest <= 5'd0;
    end else if (slot_owned && bin_advance) begin
      case (slot.st)
        S_MV0: begin
          suffix <= 13'd0;
          short_value <= 2'd0;
        end
        S_MV1: short_value <= value[0] ? 2'd0 : 2'd1;
        S_MV2: short_value <= value[0] ? 2'd0 : 2'd2;
        S_MVPAIR: begin
          parity <= value[1];
          suffix <= 13'd1;
        end
        S_MVSUF, S_MVSIGN: begin
          logic [13:0] bits;
          if (slot.st == S_MVSIGN) begin
            bits = {13'd0, value[0]};
          end else if (slot.cnt >= 4'd2) begin
            bits = {suffix[11:0], value[1], value[0]};
          end else begin
            bits = {suffix, value[0]};
          end
          suffix <= bits[12:0];
          if (mvd_finish) begin
            mvd_small <= (slot.st == S_MVSIGN) ? short_value : 2'd0;
            mvd_bits <= bits;
            mvd_parity <= parity;
            mvd_index <= {slot.pu[0], slot.lst, slot.comp};
          end
        end
        S_LMPM: begin
          mpm_flag <= value[0];
          rest <= 4'd0;
        end
        S_LIDX, S_LREM: begin
          if (luma_finish) begin
            luma_pu <= slot.pu;
            luma_mpm <= mpm_flag;
            luma_index <= value[0];
            luma_rest <= {rest, value[0]};
          end
          rest <= {rest[2:0], value[0]};
        end
        default: begin
        end
      endcase
    end
  end

  // commit of a CU or CTU record, or the slice end
  assign out_free = !out_valid || rec_ready;
  assign end_done = end_request && !build_pending;

  // Both outcomes of the slot are built from registers, and the late bin and
  // advance only select between them at the end.
  entry_t update [2];
  entry_t record [2];
  entry_t end_record;
  // The functions read module signals besides their arguments, so they are called
  // from always_comb, which follows those reads in simulation too.
  always_comb begin
    update[0] = slot_update(build_base, 1'b0, value[1]);
    update[1] = slot_update(build_base, 1'b1, value[1]);
    record[0] = committed(update[0], cand0.ctype, cand0.d0, cand0.d1, cand0.cbp);
    record[1] = committed(update[1], cand1.ctype, cand1.d0, cand1.d1, cand1.cbp);
  end
  assign commit = slot_owned && bin_advance && (value[0] ? cand1.pc : cand0.pc);

  always_comb begin
    end_record = '0;
    end_record.kind = REC_END;
    end_record.ctu = ctu;
    end_record.cu_type = {2'd0, end_reason};
    end_record.stamp = lat_clock;
  end

  // record places
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_pending <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (out_valid && rec_ready) begin
        out_valid <= 1'b0;
      end
      if (end_done || commit) begin
        if (out_free) begin
          out_valid <= 1'b1;
        end else begin
          build_pending <= 1'b1;
        end
      end else if (build_pending && out_free) begin
        out_valid <= 1'b1;
        build_pending <= 1'b0;
      end
    end
  end

  // gate the record being built
  assign build_enable = !rst_n || running || end_request || build_pending || mvd_done || luma_done;

  clock_gate u_build_gate (
    .clk         (clk),
    .enable      (build_enable),
    .test_enable (scan_en),
    .gated_clk   (build_clk)
  );

  always_ff @(posedge build_clk) begin
    if (!rst_n) begin
      build <= '0;
    end else if (end_done) begin
      build <= out_free ? '0 : end_record;
    end else if (commit) begin
      build <= out_free ? '0 : (value[0] ? record[1] : record[0]);
    end else if (build_pending && out_free) begin
      build <= '0;
    end else if (slot_owned && bin_advance) begin
      build <= value[0] ? update[1] : update[0];
    end else begin
      build <= build_base;
    end
  end

  // gate the output record
  assign out_enable = !rst_n || end_request || build_pending || cand0.pc || cand1.pc;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_enable),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out <= '0;
    end else if (end_done) begin
      if (out_free) begin
        out <= end_record;
      end
    end else if (commit) begin
      if (out_free) begin
        out <= value[0] ? record[1] : record[0];
      end
    end else if (build_pending && out_free) begin
      out <= build;
    end
  end

  assign occupancy = {1'b0, out_valid} + {1'b0, build_pending};

  // record port
  logic out_intra;
  assign out_intra = out.cu_type == CU_INTRA_2NX2N || out.cu_type == CU_INTRA_NXN;

  always_comb begin
    rec_data = '0;
    rec_data.kind = out.kind;
    rec_data.ctu = out.ctu;
    rec_data.x8 = out.x8;
    rec_data.y8 = out.y8;
    rec_data.size = out.size;
    rec_data.cu_type = out.cu_type;
    rec_data.skip_index = out.skip_index;
    rec_data.dir = out.dir;
    rec_data.ref_idx = out.ref_idx;
    rec_data.cbp = out.cbp;
    if (out.kind == REC_CU && out_intra) begin
      rec_data.intra_luma = out.shared[23:0];
      rec_data.intra_chroma = chroma_mode(out.chroma, out.shared[5:0]);
    end else if (out.kind == REC_CU) begin
      rec_data.mvd = out.shared;
    end else if (out.kind == REC_CTU) begin
      rec_data.ctu_payload = out.shared[71:0];
    end
  end

  assign rec_valid = out_valid;
  assign rec_stamp = out.stamp;
  assign perf_cu = out_valid && rec_ready && out.kind == REC_CU;

  // committed CU
  // the CU type, split and CBP of the state after the slot are read
  /* verilator lint_off UNUSEDSIGNAL */
  pstate_t after;
  /* verilator lint_on UNUSEDSIGNAL */
  logic cu_intra;
  assign after = value[0] ? cand1 : cand0;
  assign cu_intra = after.ctype == CU_INTRA_2NX2N || after.ctype == CU_INTRA_NXN;
  assign cu_modes = build.shared[23:0];
  assign cu_chroma_nz = build.chroma != 3'd0;

  always_comb begin
    logic [3:0] diag;
    if (!cu_intra) begin
      diag = 4'b1111;
    end else if (after.ctype == CU_INTRA_NXN) begin
      diag = {diagonal(build.shared[23:18]), diagonal(build.shared[17:12]),
              diagonal(build.shared[11:6]), diagonal(build.shared[5:0])};
    end else begin
      diag = {4{diagonal(build.shared[5:0])}};
    end
    descriptor = {ctu_x8 + {5'd0, slot.z[4], slot.z[2], slot.z[0]},
                  ctu_y8 + {5'd0, slot.z[5], slot.z[3], slot.z[1]},
                  slot.lsz, cu_intra, after.tus, after.cbp, diag, 2'b00};
  end

endmodule
