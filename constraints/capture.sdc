# Avignon-AEC scan capture mode

source /opt/signoff/sdc.tcl

# clocks
# The tester drives both clock pins with the 25 MHz scan clock for the capture cycles.
create_clock -name scan_clk -period 40.0 [get_ports {clk axi_clk}]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode
# capture mode holds the scan enable low, so every flop loads its functional input
# and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]
# test_mode high bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

set core_clock scan_clk
set axi_clock scan_clk
source [file join [file dirname [info script]] ports.sdc]

# The functional ports keep their budgets in capture, as in shift mode.
source [file join [file dirname [info script]] interfaces.sdc]
