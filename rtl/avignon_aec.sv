// Avignon-AEC top level

module avignon_aec
  import aec_pkg::*;
#(
  parameter int MV_SCALERS = 4
) (
  // clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  // bitstream
  input  logic        bs_valid,
  output logic        bs_ready,
  input  logic [63:0] bs_data,
  input  logic [7:0]  bs_keep,
  input  logic        bs_last,

  // collocated motion
  input  logic        col_valid,
  output logic        col_ready,
  input  logic [63:0] col_data,
  input  logic        col_last,
  input  logic [9:0]  col_tag,

  // CU commands
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [63:0] cmd_data,

  // bin port
  input  logic        binreq_valid,
  output logic        binreq_ready,
  input  logic [2:0]  binreq_op,
  input  logic [7:0]  binreq_ctx,
  input  logic [7:0]  binreq_arg,
  output logic        binrsp_valid,
  output logic [7:0]  binrsp_value,
  output logic        binrsp_grant,
  output logic [31:0] binrsp_cu,
  output logic        binrsp_revoke,

  // AXI4-Lite and interrupt
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  // scan, stitched after synthesis
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // resets
  logic        rst_n_core;
  logic        rst_n_axi;

  // register file and slice control
  pic_params_t cfg_params;
  logic        go_pending;
  logic        slice_started;
  logic        abort_request;
  logic        busy;
  logic        end_accepted;
  logic [1:0]  end_reason;
  logic        slice_done;
  logic        truncated;
  logic        aborted;
  logic        col_mismatch;

  // stream buffer to bit aligner
  logic        sb_word_valid;
  logic        sb_word_ready;
  logic [31:0] sb_word_data;
  logic [2:0]  sb_word_bytes;
  logic        sb_word_last;
  logic        sb_ahead;
  logic [9:0]  sb_bits_left;

  // bit aligner to arithmetic decoder
  logic [31:0] ba_window;
  logic [5:0]  ba_count;
  logic        ba_end;
  logic        ba_flushing;
  logic        ba_ahead;
  logic [9:0]  ba_bits_left;
  logic [5:0]  ad_consume;
  logic        ad_flush;
  logic        ad_active;

  // bin loop
  logic [11:0] pf_kind;
  logic [35:0] pf_ctx;
  logic [2:0]  cur_kind;
  logic        cur_mps;
  logic [7:0]  cur_rlps;
  logic        slice_start;
  logic        slice_flush;
  logic        bin_advance;
  logic [1:0]  bin_value;
  logic        eng_truncated;

  // parser to bin port
  logic        port_grant;
  logic        port_may_grant;
  logic [31:0] port_descriptor;
  logic        port_revoke;
  logic [11:0] port_pf_kind;
  logic [35:0] port_pf_ctx;
  logic        port_release;

  // parser to motion predictor
  logic        rec_valid;
  logic        rec_ready;
  cu_record_t  rec_data;
  logic [15:0] rec_stamp;
  logic        mp_hold;
  logic        mp_idle;
  logic        col_slice_room;

  // The engine waits for a flush by itself before it starts the next slice, so
  // nothing outside it needs the flush flag.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        eng_flushing;
  /* verilator lint_on UNUSEDSIGNAL */

  // motion predictor to collocated input
  logic            col_req_valid;
  logic [9:0]      col_req_tag;
  logic            col_req_ready;
  logic            col_req_mismatch;
  logic [3:0][3:0] col_read_index;
  logic [3:0][47:0] col_read_word;

  // motion predictor to command queue
  logic        mp_cmd_valid;
  logic        mp_cmd_ready;
  logic [63:0] mp_cmd_data;
  logic        mp_cmd_cu_last;
  logic        mp_cmd_end;
  logic [15:0] mp_cmd_stamp;
  logic        mp_col_wait;
  logic [15:0] lat_clock;
  logic [8:0]  queue_level;

  // unit handshakes before the reset gating of the ports
  logic        unit_bs_ready;
  logic        unit_col_ready;
  logic        unit_cmd_valid;
  logic        unit_binreq_ready;
  logic        unit_binrsp_valid;

  // performance events
  logic [1:0]  perf_bin;
  logic        perf_slice_active;
  logic        perf_cu;
  logic [1:0]  perf_coef_bins;
  logic        perf_grant;
  logic        perf_cu_done;
  logic [7:0]  perf_cmd_latency;

  // Synchronize each reset to its own clock
  reset_sync u_reset_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_core)
  );

  reset_sync u_reset_axi (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_axi)
  );

  // Hold every core ready and valid low while the core is in reset. Several units
  // clear theirs one edge after the reset, and the collocated input's ready is high
  // in reset.
  assign bs_ready = unit_bs_ready & rst_n_core;
  assign col_ready = unit_col_ready & rst_n_core;
  assign cmd_valid = unit_cmd_valid & rst_n_core;
  assign binreq_ready = unit_binreq_ready & rst_n_core;
  assign binrsp_valid = unit_binrsp_valid & rst_n_core;

  // Tie the scan outputs low until the chains are stitched
  assign scan_out = '0;

  // A slice is done when its END command leaves with reason 0. Truncated and aborted
  // slices end at their own status events, and the parser ignores their END.
  assign slice_done = end_accepted & (end_reason == 2'd0);

  register_file u_register_file (
    .clk               (clk),
    .rst_n             (rst_n_core),
    .axi_clk           (axi_clk),
    .axi_rst_n         (rst_n_axi),
    .scan_en           (scan_en),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .irq               (irq),
    .cfg_params        (cfg_params),
    .go_pending        (go_pending),
    .slice_started     (slice_started),
    .abort_request     (abort_request),
    .busy              (busy),
    .slice_done        (slice_done),
    .truncated         (truncated),
    .col_mismatch      (col_mismatch),
    .aborted           (aborted),
    .perf_bin          (perf_bin),
    .perf_slice_active (perf_slice_active),
    .perf_cu           (perf_cu),
    .perf_coef_bins    (perf_coef_bins),
    .perf_grant        (perf_grant),
    .perf_cu_done      (perf_cu_done),
    .perf_cmd_latency  (perf_cmd_latency)
  );

  stream_buffer u_stream_buffer (
    .clk           (clk),
    .rst_n         (rst_n_core),
    .scan_en       (scan_en),
    .bs_valid      (bs_valid),
    .bs_ready      (unit_bs_ready),
    .bs_data       (bs_data),
    .bs_keep       (bs_keep),
    .bs_last       (bs_last),
    .sb_word_valid (sb_word_valid),
    .sb_word_ready (sb_word_ready),
    .sb_word_data  (sb_word_data),
    .sb_word_bytes (sb_word_bytes),
    .sb_word_last  (sb_word_last),
    .sb_ahead      (sb_ahead),
    .sb_bits_left  (sb_bits_left)
  );

  bit_aligner u_bit_aligner (
    .clk           (clk),
    .rst_n         (rst_n_core),
    .scan_en       (scan_en),
    .sb_word_valid (sb_word_valid),
    .sb_word_ready (sb_word_ready),
    .sb_word_data  (sb_word_data),
    .sb_word_bytes (sb_word_bytes),
    .sb_word_last  (sb_word_last),
    .sb_ahead      (sb_ahead),
    .sb_bits_left  (sb_bits_left),
    .ba_window     (ba_window),
    .ba_count      (ba_count),
    .ba_end        (ba_end),
    .ba_flushing   (ba_flushing),
    .ba_ahead      (ba_ahead),
    .ba_bits_left  (ba_bits_left),
    .ad_consume    (ad_consume),
    .ad_flush      (ad_flush),
    .ad_active     (ad_active)
  );

  arith_decoder u_arith_decoder (
    .clk           (clk),
    .rst_n         (rst_n_core),
    .scan_en       (scan_en),
    .cur_kind      (cur_kind),
    .cur_mps       (cur_mps),
    .cur_rlps      (cur_rlps),
    .slice_start   (slice_start),
    .slice_flush   (slice_flush),
    .ba_window     (ba_window),
    .ba_count      (ba_count),
    .ba_end        (ba_end),
    .ba_flushing   (ba_flushing),
    .ba_ahead      (ba_ahead),
    .ba_bits_left  (ba_bits_left),
    .ad_consume    (ad_consume),
    .ad_flush      (ad_flush),
    .ad_active     (ad_active),
    .bin_advance   (bin_advance),
    .bin_value     (bin_value),
    .eng_truncated (eng_truncated),
    .eng_flushing  (eng_flushing)
  );

  context_unit u_context_unit (
    .clk         (clk),
    .rst_n       (rst_n_core),
    .scan_en     (scan_en),
    .pf_kind     (pf_kind),
    .pf_ctx      (pf_ctx),
    .slice_start (slice_start),
    .bin_advance (bin_advance),
    .slot_value  (bin_value[0]),
    .cur_kind    (cur_kind),
    .cur_mps     (cur_mps),
    .cur_rlps    (cur_rlps)
  );

  syntax_parser u_syntax_parser (
    .clk               (clk),
    .rst_n             (rst_n_core),
    .scan_en           (scan_en),
    .cfg_params        (cfg_params),
    .go_pending        (go_pending),
    .slice_started     (slice_started),
    .abort_request     (abort_request),
    .busy              (busy),
    .truncated         (truncated),
    .aborted           (aborted),
    .slice_done        (slice_done),
    .pf_kind           (pf_kind),
    .pf_ctx            (pf_ctx),
    .slice_start       (slice_start),
    .slice_flush       (slice_flush),
    .bin_advance       (bin_advance),
    .bin_value         (bin_value),
    .eng_truncated     (eng_truncated),
    .port_grant        (port_grant),
    .port_may_grant    (port_may_grant),
    .port_descriptor   (port_descriptor),
    .port_revoke       (port_revoke),
    .port_pf_kind      (port_pf_kind),
    .port_pf_ctx       (port_pf_ctx),
    .port_release      (port_release),
    .lat_clock         (lat_clock),
    .rec_valid         (rec_valid),
    .rec_ready         (rec_ready),
    .rec_data          (rec_data),
    .rec_stamp         (rec_stamp),
    .mp_hold           (mp_hold),
    .mp_idle           (mp_idle & col_slice_room),
    .perf_bin          (perf_bin),
    .perf_slice_active (perf_slice_active),
    .perf_cu           (perf_cu)
  );

  bin_port u_bin_port (
    .clk            (clk),
    .rst_n          (rst_n_core),
    .scan_en        (scan_en),
    .binreq_valid   (binreq_valid),
    .binreq_ready   (unit_binreq_ready),
    .binreq_op      (binreq_op),
    .binreq_ctx     (binreq_ctx),
    .binreq_arg     (binreq_arg),
    .binrsp_valid   (unit_binrsp_valid),
    .binrsp_value   (binrsp_value),
    .binrsp_grant   (binrsp_grant),
    .binrsp_cu      (binrsp_cu),
    .binrsp_revoke  (binrsp_revoke),
    .grant          (port_grant),
    .may_grant      (port_may_grant),
    .descriptor     (port_descriptor),
    .revoke         (port_revoke),
    .port_pf_kind   (port_pf_kind),
    .port_pf_ctx    (port_pf_ctx),
    .port_release   (port_release),
    .bin_advance    (bin_advance),
    .bin_value      (bin_value),
    .perf_coef_bins (perf_coef_bins),
    .perf_grant     (perf_grant)
  );

  // The predictor latches the parameters with the parser's slice start, the only
  // cycle in which the register file guarantees them. It drops the records of an
  // aborted slice up to its END record. A RELEASE taken in the cycle of a revoke
  // does not end the grant, so it is not passed on.
  motion_predictor #(
    .MV_SCALERS (MV_SCALERS)
  ) u_motion_predictor (
    .clk                 (clk),
    .rst_n               (rst_n_core),
    .scan_en             (scan_en),
    .cfg_params          (cfg_params),
    .slice_start         (slice_started),
    .slice_abort         (aborted),
    .grant_start         (port_grant),
    .grant_release       (port_release & ~port_revoke),
    .rec_valid           (rec_valid),
    .rec_ready           (rec_ready),
    .rec_data            (rec_data),
    .rec_stamp           (rec_stamp),
    .mp_hold             (mp_hold),
    .col_req_valid       (col_req_valid),
    .col_req_tag         (col_req_tag),
    .col_req_ready       (col_req_ready),
    .col_req_mismatch    (col_req_mismatch),
    .col_read_index      (col_read_index),
    .col_read_word       (col_read_word),
    .mp_cmd_valid        (mp_cmd_valid),
    .mp_cmd_ready        (mp_cmd_ready),
    .mp_cmd_data         (mp_cmd_data),
    .mp_cmd_cu_last      (mp_cmd_cu_last),
    .mp_cmd_end          (mp_cmd_end),
    .mp_cmd_stamp        (mp_cmd_stamp),
    .queue_level         (queue_level),
    .mp_col_wait         (mp_col_wait),
    .mp_idle             (mp_idle),
    .status_col_mismatch (col_mismatch)
  );

  collocated_input u_collocated_input (
    .clk          (clk),
    .rst_n        (rst_n_core),
    .scan_en      (scan_en),
    .slice_start  (slice_started),
    .slice_inter  (cfg_params.pic_type != 2'd0),
    .slice_parity (cfg_params.parity),
    .slice_room   (col_slice_room),
    .col_valid    (col_valid),
    .col_ready    (unit_col_ready),
    .col_data     (col_data),
    .col_last     (col_last),
    .col_tag      (col_tag),
    .req_valid    (col_req_valid),
    .req_tag      (col_req_tag),
    .req_ready    (col_req_ready),
    .req_mismatch (col_req_mismatch),
    .read_index   (col_read_index),
    .read_word    (col_read_word)
  );

  command_queue u_command_queue (
    .clk               (clk),
    .rst_n             (rst_n_core),
    .scan_en           (scan_en),
    .mp_cmd_valid      (mp_cmd_valid),
    .mp_cmd_ready      (mp_cmd_ready),
    .mp_cmd_data       (mp_cmd_data),
    .mp_cmd_cu_last    (mp_cmd_cu_last),
    .mp_cmd_end        (mp_cmd_end),
    .mp_cmd_stamp      (mp_cmd_stamp),
    .mp_col_wait       (mp_col_wait),
    .lat_clock         (lat_clock),
    .queue_level       (queue_level),
    .cmd_valid         (unit_cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_data          (cmd_data),
    .slice_done        (end_accepted),
    .slice_done_reason (end_reason),
    .perf_cu_done      (perf_cu_done),
    .perf_cmd_latency  (perf_cmd_latency)
  );

endmodule
