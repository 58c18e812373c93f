# Block power of the routed layout, for the grid derivation

set here [file dirname [file normalize [info script]]]
set corner $::env(POWER_CORNER)
set activity $::env(POWER_ACTIVITY)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

# views of the corner
switch $corner {
  typ  { set cell_lib sg13g2_stdcell_typ_1p20V_25C;  set sram_corner typ_1p20V_25C;  set spef typ_1p20V_25C }
  fast { set cell_lib sg13g2_stdcell_fast_1p32V_m40C; set sram_corner fast_1p32V_m55C; set spef fast_1p32V_m40C }
  slow { set cell_lib sg13g2_stdcell_slow_1p08V_125C; set sram_corner slow_1p08V_125C; set spef slow_1p08V_125C }
}
puts "power: corner $corner, activity $activity"

# layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams { read_lef $sram_dir/lef/$sram.lef }
read_liberty $platform/lib/$cell_lib.lib
foreach sram $srams { read_liberty $sram_dir/lib/${sram}_$sram_corner.lib }
read_def $here/avignon_aec.def
puts "power: layout read"

# parasitics of the corner; the slow corner has the typical file
if {[file exists $here/$spef.spef]} { set spef_file $here/$spef.spef } else { set spef_file $here/typ_1p20V_25C.spef }
read_spef $spef_file
puts "power: parasitics read from [file tail $spef_file]"

# clocks as in functional mode
create_clock -name core_clk -period 8.695 [get_ports clk]
create_clock -name axi_clk -period 17.39 [get_ports axi_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_load 0.020 [all_outputs]

# activity: the workload's annotation, every flop toggling, or one toggle rate on every net
if {$activity eq "flops"} {
  # every flop output and input port toggles once a cycle, the logic follows from them
  set_power_activity -input -activity 1.0 -duty 0.5
  set_power_activity -pins [get_pins -of_objects [all_registers -cells] -filter "direction == output"] -activity 1.0 -duty 0.5
} elseif {$activity eq "workload"} {
  namespace eval ::so {}
  source $here/workload_activity.tcl
} else {
  set_power_activity -global -activity $activity -duty 0.5
  set_power_activity -input -activity $activity -duty 0.5
}

report_power -digits 4 > $here/power_${corner}_$activity.rpt
puts "power: totals in power_${corner}_$activity.rpt"

# power of every instance, for the rail currents
set table [open $here/instances_${corner}_$activity.tsv w]
puts $table "instance\tcell\ttotal_w"
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  puts $table "$name\t[get_property $inst ref_name]\t$total"
}
close $table
puts "power: instances written"
