// AXI4-Lite register bank

module regs_axi
  import aec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // AXI4-Lite slave. Address bits 1:0 are ignored, since every register is a
  // whole word.
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  // parameters and commands to the core domain
  output pic_params_t cfg_params,
  output logic        go_level,
  output logic        abort_level,
  output logic        snapshot_level,
  output logic        clear_level,

  // status and counters from the core domain
  input  logic        started_level,
  input  logic        busy_level,
  input  logic [4:1]  event_levels,
  input  logic [31:0] perf_bins,
  input  logic [31:0] perf_cycles,
  input  logic [7:0]  perf_cmd_lat_max,
  input  logic [31:0] perf_cus,
  input  logic [31:0] perf_coef_bins,
  input  logic [31:0] perf_grant_cycles
);

  localparam logic [31:0] ID_VALUE = 32'h41454335;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h003;
  localparam logic [9:0] ADDR_PIC_SIZE = 10'h004;
  localparam logic [9:0] ADDR_PIC_CTRL = 10'h005;
  localparam logic [9:0] ADDR_SLICE = 10'h006;
  localparam logic [9:0] ADDR_REF_DIST = 10'h007;
  localparam logic [9:0] ADDR_BWD_DIST = 10'h008;
  localparam logic [9:0] ADDR_PERF_CTRL = 10'h010;
  localparam logic [9:0] ADDR_PERF_BINS = 10'h011;
  localparam logic [9:0] ADDR_PERF_CYCLES = 10'h012;
  localparam logic [9:0] ADDR_PERF_CMD_LAT_MAX = 10'h013;
  localparam logic [9:0] ADDR_PERF_CUS = 10'h014;
  localparam logic [9:0] ADDR_PERF_COEF_BINS = 10'h015;
  localparam logic [9:0] ADDR_PERF_GRANT_CYCLES = 10'h016;

  // registers
  logic        go;
  logic [4:1]  status;
  logic [4:1]  irq_enable;
  logic [15:0] pic_size;
  logic [9:0]  pic_ctrl;
  logic [8:0]  slice_ctu;
  logic [31:0] ref_dist;
  logic [7:0]  bwd_dist;
  logic        busy;

  // write channel state
  logic        aw_full;
  logic [9:0]  aw_word;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        b_valid;
  logic        b_error;

  // read channel state
  logic        r_valid;
  logic        r_error;
  logic [31:0] r_data;

  // write decode
  logic        write_fire;
  logic        select_ctrl;
  logic        select_status;
  logic        select_irq_enable;
  logic        select_parameter;
  logic        select_perf_ctrl;
  logic        go_write;
  logic        abort_write;
  logic        go_withdrawn;
  logic        write_refused;
  logic        write_ok;
  logic [31:0] byte_mask;

  // clock gates
  logic        write_data_enable;
  logic        write_data_clk;
  logic        parameter_enable;
  logic        parameter_clk;
  logic        read_data_enable;
  logic        read_data_clk;

  // Keep every ready and valid low while the domain is in reset
  assign s_axi_awready = rst_n & ~aw_full;
  assign s_axi_wready = rst_n & ~w_full;
  assign s_axi_bvalid = rst_n & b_valid;
  assign s_axi_bresp = b_error ? RESP_SLVERR : RESP_OKAY;
  assign s_axi_arready = rst_n & ~r_valid;
  assign s_axi_rvalid = rst_n & r_valid;
  assign s_axi_rresp = r_error ? RESP_SLVERR : RESP_OKAY;
  assign s_axi_rdata = r_data;

  // capture address and data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_full <= 1'b0;
      aw_word <= '0;
      w_full <= 1'b0;
    end else begin
      if (s_axi_awvalid && s_axi_awready) begin
        aw_full <= 1'b1;
        aw_word <= s_axi_awaddr[11:2];
      end else if (write_fire) begin
        aw_full <= 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_full <= 1'b1;
      end else if (write_fire) begin
        w_full <= 1'b0;
      end
    end
  end

  // Load the write data when its gate opens, which is exactly at the handshake
  // and in reset
  assign write_data_enable = !rst_n || (s_axi_wvalid && s_axi_wready);

  clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_data_enable),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    if (!rst_n) begin
      w_data <= '0;
      w_strb <= '0;
    end else begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
  end

  // decode the write
  assign write_fire = aw_full & w_full & ~b_valid;
  assign select_ctrl = aw_word == ADDR_CTRL;
  assign select_status = aw_word == ADDR_STATUS;
  assign select_irq_enable = aw_word == ADDR_IRQ_ENABLE;
  assign select_parameter = (aw_word >= ADDR_PIC_SIZE) && (aw_word <= ADDR_BWD_DIST);
  assign select_perf_ctrl = aw_word == ADDR_PERF_CTRL;
  assign byte_mask = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};

  // A write of GO together with ABORT counts as ABORT only. GO cannot be set while
  // the core domain is in reset, and parameters cannot change while GO is set.
  assign go_write = select_ctrl & w_strb[0] & w_data[0] & ~w_data[1];
  assign write_refused = (select_parameter & go) | (go_write & ~core_rst_n);
  assign write_ok = (select_ctrl | select_status | select_irq_enable | select_parameter | select_perf_ctrl) & ~write_refused;

  // write response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_error <= 1'b0;
    end else if (write_fire) begin
      b_valid <= 1'b1;
      b_error <= ~write_ok;
    end else if (s_axi_bready) begin
      b_valid <= 1'b0;
    end
  end

  // A write of 1 to ABORT, with or without GO
  assign abort_write = write_fire & select_ctrl & w_strb[0] & w_data[1];

  // GO, cleared by either reset, by the slice start, which wins over a write, and by
  // an ABORT write, which withdraws a GO that the core has not taken
  always_ff @(posedge clk) begin
    if (!rst_n || !core_rst_n) begin
      go <= 1'b0;
    end else if (started_level || abort_write) begin
      go <= 1'b0;
    end else if (write_fire && write_ok && go_write) begin
      go <= 1'b1;
    end
  end

  // An ABORT write withdraws a set GO that the slice start does not clear at the same
  // edge, unless the core domain is in reset, and the withdrawn GO ends with ABORTED
  assign go_withdrawn = abort_write & go & ~started_level & core_rst_n;

  assign go_level = go & rst_n;

  // one-cycle commands to the core domain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_level <= 1'b0;
      snapshot_level <= 1'b0;
      clear_level <= 1'b0;
    end else begin
      abort_level <= abort_write;
      snapshot_level <= write_fire & select_perf_ctrl & w_strb[0] & w_data[0];
      clear_level <= write_fire & select_perf_ctrl & w_strb[0] & w_data[1];
    end
  end

  // status, where a new event wins over a clear in the same cycle
  logic [4:1] status_clear;

  assign status_clear = (write_fire && select_status && w_strb[0]) ? w_data[4:1] : 4'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
      busy <= 1'b0;
      irq <= 1'b0;
    end else begin
      status <= (status & ~status_clear) | event_levels | {go_withdrawn, 3'b000};
      busy <= busy_level;
      irq <= |(status & irq_enable);
    end
  end

  // gate the parameter writes
  assign parameter_enable = !rst_n || (write_fire && (select_parameter || select_irq_enable));

  clock_gate u_parameter_gate (
    .clk         (clk),
    .enable      (parameter_enable),
    .test_enable (scan_en),
    .gated_clk   (parameter_clk)
  );

  // control and parameter registers
  always_ff @(posedge parameter_clk) begin
    if (!rst_n) begin
      irq_enable <= '0;
      pic_size <= '0;
      pic_ctrl <= '0;
      slice_ctu <= '0;
      ref_dist <= '0;
      bwd_dist <= '0;
    end else if (write_fire && write_ok) begin
      if (select_irq_enable && w_strb[0]) begin
        irq_enable <= w_data[4:1];
      end
      if (aw_word == ADDR_PIC_SIZE) begin
        pic_size <= (pic_size & ~byte_mask[15:0]) | (w_data[15:0] & byte_mask[15:0]);
      end
      if (aw_word == ADDR_PIC_CTRL) begin
        pic_ctrl <= (pic_ctrl & ~byte_mask[9:0]) | (w_data[9:0] & byte_mask[9:0]);
      end
      if (aw_word == ADDR_SLICE) begin
        slice_ctu <= (slice_ctu & ~byte_mask[8:0]) | (w_data[8:0] & byte_mask[8:0]);
      end
      if (aw_word == ADDR_REF_DIST) begin
        ref_dist <= (ref_dist & ~byte_mask) | (w_data & byte_mask);
      end
      if (aw_word == ADDR_BWD_DIST && w_strb[0]) begin
        bwd_dist <= w_data[7:0];
      end
    end
  end

  // parameters as the core latches them
  always_comb begin
    cfg_params.parity = pic_ctrl[2];
    cfg_params.pic_type = pic_ctrl[1:0];
    cfg_params.width8 = pic_size[7:0];
    cfg_params.height8 = pic_size[15:8];
    cfg_params.slice_ctu = slice_ctu;
    cfg_params.sao_luma = pic_ctrl[5];
    cfg_params.sao_chroma = pic_ctrl[6];
    cfg_params.alf_enable = pic_ctrl[9:7];
    cfg_params.num_ref_minus1 = pic_ctrl[4:3];
    cfg_params.ref_dist = ref_dist;
    cfg_params.bwd_dist = bwd_dist;
  end

  // read multiplexer
  logic [9:0]  ar_word;
  logic [31:0] read_value;
  logic        read_mapped;

  assign ar_word = s_axi_araddr[11:2];

  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    case (ar_word)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {31'b0, go};
      ADDR_STATUS: read_value = {27'b0, status, busy};
      ADDR_IRQ_ENABLE: read_value = {27'b0, irq_enable, 1'b0};
      ADDR_PIC_SIZE: read_value = {16'b0, pic_size};
      ADDR_PIC_CTRL: read_value = {22'b0, pic_ctrl};
      ADDR_SLICE: read_value = {23'b0, slice_ctu};
      ADDR_REF_DIST: read_value = ref_dist;
      ADDR_BWD_DIST: read_value = {24'b0, bwd_dist};
      ADDR_PERF_CTRL: read_value = '0;
      ADDR_PERF_BINS: read_value = perf_bins;
      ADDR_PERF_CYCLES: read_value = perf_cycles;
      ADDR_PERF_CMD_LAT_MAX: read_value = {24'b0, perf_cmd_lat_max};
      ADDR_PERF_CUS: read_value = perf_cus;
      ADDR_PERF_COEF_BINS: read_value = perf_coef_bins;
      ADDR_PERF_GRANT_CYCLES: read_value = perf_grant_cycles;
      default: read_mapped = 1'b0;
    endcase
  end

  // read response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else if (s_axi_arvalid && s_axi_arready) begin
      r_valid <= 1'b1;
    end else if (s_axi_rready) begin
      r_valid <= 1'b0;
    end
  end

  // Load the read data when its gate opens, which is exactly at the handshake and
  // in reset
  assign read_data_enable = !rst_n || (s_axi_arvalid && s_axi_arready);

  clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_data_enable),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (!rst_n) begin
      r_error <= 1'b0;
      r_data <= '0;
    end else begin
      r_error <= ~read_mapped;
      r_data <= read_value;
    end
  end

endmodule
