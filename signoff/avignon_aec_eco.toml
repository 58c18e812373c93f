# Avignon-AEC functional ECO 1 sign-off

# Release 1.1: the routed database of release 1.0 with the patch of eco/, under the
# same limits. The design's files are the patched copy that make writes.
include = "signoff/avignon_aec.limits.toml"
design = "build/eco/source/design.json"

# axi_clk is clk divided by two outside the block, rising edges aligned, and every
# path between the two clocks is timed
related_clocks = [["core_clk", "axi_clk"]]

[vars]
build = "build/flow/avignon_aec"
eco = "build/eco"

# the resynthesized patched copy and the ECO layout
[files]
synth = "$eco/synth/avignon_aec.v"
def = "$eco/final/avignon_aec.def"
gds = "$eco/final/avignon_aec.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros, views from the kit
# bitstream buffer
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# context banks 0 and 1, command FIFO halves low and high
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# above-row CU store
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# motion line store, vector and attribute words of lists L0 and L1
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# hand-off views of release 1.1: the committed abstract and timing views equal those
# that make views writes from the ECO layout
[[rebuilt]]
committed = "views/eco1/avignon_aec.lef"
built = "$eco/views/avignon_aec.lef"

[[rebuilt]]
committed = "views/eco1/avignon_aec_*.lib"
built = "$eco/views/avignon_aec_*.lib"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the eight chains are stitched after the first global placement; the RTL reads no scan_in and ties scan_out low"

# ports that the specification leaves unused
[[allow]]
what = "unread_input"
names = ["col_data[41]", "col_data[42]", "col_data[43]", "col_data[44]", "col_data[45]", "col_data[46]",
  "col_data[47]", "col_data[48]", "col_data[49]", "col_data[50]", "col_data[51]", "col_data[52]",
  "col_data[53]", "col_data[54]", "col_data[55]", "col_data[56]", "col_data[57]", "col_data[58]",
  "col_data[59]", "col_data[60]", "col_data[61]", "col_data[62]", "col_data[63]"]
reason = "bits 63 to 41 of a collocated word are ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers are 32 bits wide and address bits 1:0 are ignored"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register file answers OKAY or SLVERR only, so bit 0 of each response is 0"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset is an asynchronous pin that only the first stage of its domain's two-stage reset_sync samples"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the resets of both domains directly and holds them inactive while shifting"

# shift-mode budgets of the functional ports
# The specification budgets the functional ports in func mode only. In shift mode
# they keep the same budgets, so that every path stays constrained while the
# chains shift; against the 40 ns shift clock these are the tighter bounds.
[[timing.port]]
name = ["bs_*"]
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["col_*"]
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["cmd_*"]
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["binreq_*", "binrsp_*"]
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]

# The ECO keeps the released block's ports, pins, outline, clock tree and placement.
# The gates that the patch leaves without a load are removed (make eco-config writes
# their list from the patch).
[frozen]
start = "$build/final/avignon_aec.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "fanout31231", "rebuffer11989", "rebuffer17393", "rebuffer17395", "rebuffer22709",
  "rebuffer22710", "rebuffer23923", "rebuffer23928", "rebuffer23929", "rebuffer23941",
  "rebuffer23959", "rebuffer25655", "rebuffer25663", "rebuffer25664", "rebuffer27010",
  "rebuffer27012", "rebuffer27013", "rebuffer27014", "rebuffer27015", "rebuffer27016",
  "rebuffer35510", "rebuffer36069", "rebuffer36070", "rebuffer36071", "rebuffer36123",
  "rebuffer36124", "rebuffer36125", "rebuffer36126", "u_motion_predictor.u_line_store._2258_",
  "u_motion_predictor.u_line_store._2536_", "u_motion_predictor.u_line_store._2537_",
  "u_motion_predictor.u_line_store._2575_", "u_motion_predictor.u_line_store._2576_",
  "u_motion_predictor.u_line_store._2589_", "u_motion_predictor.u_line_store._2605_",
  "u_motion_predictor.u_line_store._2632_", "u_motion_predictor.u_line_store._2668_",
  "u_motion_predictor.u_line_store._2685_", "u_motion_predictor.u_line_store._2699_",
  "u_motion_predictor.u_line_store._2750_", "u_motion_predictor.u_line_store._2758_",
  "u_motion_predictor.u_line_store._2759_", "u_motion_predictor.u_line_store._2761_",
  "u_motion_predictor.u_line_store._2763_", "u_motion_predictor.u_line_store._2765_",
  "u_motion_predictor.u_line_store._2767_", "u_motion_predictor.u_line_store._2768_",
  "u_motion_predictor.u_line_store._2769_", "u_motion_predictor.u_line_store._2770_",
  "u_motion_predictor.u_line_store._2771_", "u_motion_predictor.u_line_store._2773_",
  "u_motion_predictor.u_line_store._2775_", "u_motion_predictor.u_line_store._2777_",
  "u_motion_predictor.u_line_store._2779_", "u_motion_predictor.u_line_store._2780_",
  "u_motion_predictor.u_line_store._2782_", "u_motion_predictor.u_line_store._2783_",
  "u_motion_predictor.u_line_store._2784_", "u_motion_predictor.u_line_store._2785_",
  "u_motion_predictor.u_line_store._2786_", "u_motion_predictor.u_line_store._2788_",
  "u_motion_predictor.u_line_store._2789_", "u_motion_predictor.u_line_store._2790_",
  "u_motion_predictor.u_line_store._2791_", "u_motion_predictor.u_line_store._2792_",
  "u_motion_predictor.u_line_store._2793_", "u_motion_predictor.u_line_store._2794_",
  "u_motion_predictor.u_line_store._2795_", "u_motion_predictor.u_line_store._2796_",
  "u_motion_predictor.u_line_store._2797_", "u_motion_predictor.u_line_store._2799_",
  "u_motion_predictor.u_line_store._2800_", "u_motion_predictor.u_line_store._2801_",
  "u_motion_predictor.u_line_store._2803_", "u_motion_predictor.u_line_store._2805_",
  "u_motion_predictor.u_line_store._2807_", "u_motion_predictor.u_line_store._2809_",
  "u_motion_predictor.u_line_store._2811_", "u_motion_predictor.u_line_store._2812_",
  "u_motion_predictor.u_line_store._2814_", "u_motion_predictor.u_line_store._2815_",
  "u_motion_predictor.u_line_store._2816_", "u_motion_predictor.u_line_store._2818_",
  "u_motion_predictor.u_line_store._2820_", "u_motion_predictor.u_line_store._2822_",
  "u_motion_predictor.u_line_store._2824_", "u_motion_predictor.u_line_store._2825_",
  "u_motion_predictor.u_line_store._2828_", "u_motion_predictor.u_line_store._2829_",
  "u_motion_predictor.u_line_store._2830_", "u_motion_predictor.u_line_store._2831_",
  "u_motion_predictor.u_line_store._2832_", "u_motion_predictor.u_line_store._2834_",
  "u_motion_predictor.u_line_store._2836_", "u_motion_predictor.u_line_store._2837_",
  "u_motion_predictor.u_line_store._2839_", "u_motion_predictor.u_line_store._2840_",
  "u_motion_predictor.u_line_store._2841_", "u_motion_predictor.u_line_store._2842_",
  "u_motion_predictor.u_line_store._2843_", "u_motion_predictor.u_line_store._2844_",
  "u_motion_predictor.u_line_store._2845_", "u_motion_predictor.u_line_store._2847_",
  "u_motion_predictor.u_line_store._2848_", "u_motion_predictor.u_line_store._2849_",
  "u_motion_predictor.u_line_store._2850_", "u_motion_predictor.u_line_store._2852_",
  "u_motion_predictor.u_line_store._2854_", "u_motion_predictor.u_line_store._2856_",
  "u_motion_predictor.u_line_store._2857_", "u_motion_predictor.u_line_store._2858_",
  "u_motion_predictor.u_line_store._2884_", "u_motion_predictor.u_line_store._3184_",
  "u_motion_predictor.u_line_store._3185_", "u_motion_predictor.u_line_store._3186_",
  "u_motion_predictor.u_line_store._3187_", "u_motion_predictor.u_line_store._3188_",
  "u_motion_predictor.u_line_store._3189_", "u_motion_predictor.u_line_store._3190_",
  "u_motion_predictor.u_line_store._3192_", "u_motion_predictor.u_line_store._3193_",
  "u_motion_predictor.u_line_store._3194_", "u_motion_predictor.u_line_store._3466_",
  "u_motion_predictor.u_line_store._3496_", "u_motion_predictor.u_line_store._3511_",
  "u_motion_predictor.u_line_store._3545_", "u_motion_predictor.u_line_store._3807_"
]
reason = "each name is a gate of release 1.0 that the functional patch leaves without a load, so the ECO removes it"

# ECO targets, from the planned patch before its first run
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 221

[[goal]]
figure = "nets_rerouted"
max = 569
