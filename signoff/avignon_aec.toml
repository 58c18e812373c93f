# Avignon-AEC sign-off

include = "signoff/avignon_aec.limits.toml"
design = "build/bench/design.json"

# axi_clk is clk divided by two outside the block, rising edges aligned, and every
# path between the two clocks is timed
related_clocks = [["core_clk", "axi_clk"]]

[vars]
build = "build/flow/avignon_aec"
# derivative 2.0: the least share of flops behind a clock gate, read by the own check
# scripts/gated_share.py (run power_01)
gated_flop_share_min = "0.90"

[files]
synth = "$build/synth/avignon_aec.v"
def = "$build/final/avignon_aec.def"
gds = "$build/final/avignon_aec.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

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

# hand-off views: the committed abstract and timing views equal those that make views
# writes from the layout
[[rebuilt]]
committed = "views/avignon_aec.lef"
built = "$build/views/avignon_aec.lef"

[[rebuilt]]
committed = "views/avignon_aec_*.lib"
built = "$build/views/avignon_aec_*.lib"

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
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the resets of both domains directly and holds them inactive while shifting and capturing"

# capture mode: both clock pins at the 40 ns scan clock, scan_en low, test_mode high.
# The specification's limits name only func and shift, so its period, uncertainty and
# port budgets stand here, as those of shift mode do.
[[timing.clock]]
name = ["*"]
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["scan_*"]
modes = ["capture"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["capture"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# shift- and capture-mode budgets of the functional ports
# The specification budgets the functional ports in func mode only. In the test modes
# they keep the same budgets, so that every path stays constrained while the chains
# shift or capture; against the 40 ns scan clock these are the tighter bounds.
[[timing.port]]
name = ["bs_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["col_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["cmd_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["binreq_*", "binrsp_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["shift", "capture"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]

# derivative 2.0 with the motion units behind clock gates, goals from the power split
# of release 1.1 and the load shares of its workload run (run power_01): 23.1 mW
# expected (21.7 to 25.9) against 58.79 mW, and 73,050 cells (72,950 to 73,410)
# against 80,162
[[goal]]
figure = "power_mw"
max = 27.0

[[goal]]
figure = "synth_cells"
max = 75000
