# Avignon-AEC timing repair after the clock tree

# Port budgets count from the mean clock arrival, which exists only once the tree
# is built: read the constraints again, then repair setup and hold.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Hold at the SRAM inputs reads about 70 ps worse at sign-off than in the flow's
# estimates, so repair there with a wider margin. The later stages keep it, since
# it is written with the constraints.
set_clock_uncertainty -hold 0.12 [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input && name =~ *_CLK"]

# Balance the two trees within 150 ps at the slow corner: every path between
# core_clk and axi_clk is timed as synchronous, and the shift clock drives both.
# Buffers at the root of the earlier tree delay it.
for {set round 0} {$round < 16} {incr round} {
  set core_latency [mean_clock_arrival core_clk slow]
  set axi_latency [mean_clock_arrival axi_clk slow]
  puts [format "clock tree: mean latency core_clk %.3f ns, axi_clk %.3f ns" $core_latency $axi_latency]
  if {abs($core_latency - $axi_latency) <= 0.075} {
    break
  }
  set port [expr {$core_latency < $axi_latency ? "clk" : "axi_clk"}]
  set root [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -net [get_nets [$root getName]] -buffer_cell $::env(CLOCK_DELAY_BUFFER) \
    -buffer_name ${port}_delay -net_name ${port}_delayed
  estimate_parasitics -placement
}
global_connect

repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# every cell now sits on a row: hold all of them to the grid
set ::cells_legal 1
source [file join [file dirname [info script]] supply_check.tcl]
