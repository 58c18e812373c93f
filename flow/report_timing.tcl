# Avignon-AEC timing at placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_STAGE).odb 2_floorplan.sdc
estimate_parasitics -placement

# With TIMING_REPAIR, size and buffer for setup first, as a placement's own timing
# repair would, and report what that leaves. The database is not written back.
if {[info exists ::env(TIMING_REPAIR)] && $::env(TIMING_REPAIR)} {
  repair_design
  repair_timing -setup -skip_pin_swap
  estimate_parasitics -placement
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -digits 3
