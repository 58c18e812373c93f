# Avignon-AEC functional ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_0_start.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# time the released layout with its parasitics
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
foreach corner {slow fast} {
  puts "eco: before, $corner corner: setup [format %.3f [worst_slack -max -corner $corner]] ns, hold [format %.3f [worst_slack -min -corner $corner]] ns"
}

# read the patch
source $::env(ECO_PATCH)
puts "eco: patch of [llength $patch_cells] cells, [llength $patch_redrive] re-driven nets, [llength $patch_reconnect] moved pins, [llength $patch_remove] gates removed"

# take the fill cells out and open an incremental global route
remove_fillers
source $::env(FASTROUTE_TCL)
read_guides $::env(ECO_GUIDES)
global_route -start_incremental

# add the new nets and cells
foreach name $patch_nets {
  odb::dbNet_create $block $name
}
foreach cell $patch_cells {
  lassign $cell name master pins
  set library_cell [$db findMaster $master]
  if {$library_cell eq "NULL"} {
    utl::error FLW 951 "eco: no cell $master"
  }
  odb::dbInst_create $block $library_cell $name
}

# detach the old drivers of the re-driven nets, keeping their places for the new ones
set driver_place [dict create]
foreach item $patch_redrive {
  lassign $item net driver pin
  set inst [$block findInst $driver]
  dict set driver_place $net [$inst getLocation]
  [$inst findITerm $pin] disconnect
}

# connect the new cells
foreach cell $patch_cells {
  lassign $cell name master pins
  set inst [$block findInst $name]
  foreach {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      utl::error FLW 952 "eco: $name/$pin: no net $net_name"
    }
    [$inst findITerm $pin] connect $net
  }
}

# move the changed endpoints to their new nets
foreach item $patch_reconnect {
  lassign $item instance pin net_name
  set iterm [[$block findInst $instance] findITerm $pin]
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
}

# remove the gates left dead, and the nets that they leave empty
set emptied {}
foreach name $patch_remove {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend emptied $net
    }
  }
  odb::dbInst_destroy $inst
}
set destroyed 0
foreach net [lsort -unique $emptied] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr destroyed
  }
}
global_connect
puts "eco: [llength $patch_remove] gates removed, $destroyed nets left empty and removed"

# Lock every placed cell, and start each new cell at the centre of the old cells
# on its nets. Only the new cells then move in legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set new_cells {}
set free_cells {}
foreach cell $patch_cells {
  set inst [$block findInst [lindex $cell 0]]
  lappend new_cells $inst
  set output [lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]]
  set output_net [[$output getNet] getName]
  if {[dict exists $driver_place $output_net]} {
    $inst setLocation {*}[dict get $driver_place $output_net]
    $inst setPlacementStatus PLACED
  } else {
    lappend free_cells $inst
  }
}
puts "eco: [expr {[llength $new_cells] - [llength $free_cells]}] new cells start at the place of the gate they replace"
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $free_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ![$other_inst isPlaced]} {
          continue
        }
        set box [$other_inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if {![$inst isPlaced]} {
    utl::error FLW 953 "eco: [$inst getName] has no placed cell on its nets"
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# Repair the new logic alone. Every old net that the patch leaves as it is, and every
# old cell but the drivers of nets that new cells read, is held, so repairs can only
# size the new cells and those drivers up, and buffer the changed nets.
# The old cells are unlocked for the repair, since it buffers no net of a locked
# driver, and their places are compared afterwards. Unchanged nets keep the released
# layout's parasitics and the others are estimated.
set touched_names [dict create]
foreach name $patch_touched {
  dict set touched_names $name 1
}
set loaded_names [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      dict set loaded_names [$net getName] 1
    }
  }
}
set old_places [dict create]
set sized_drivers 0
foreach inst $locked {
  set driver_of_loaded 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [dict exists $loaded_names [$net getName]]} {
      set driver_of_loaded 1
    }
  }
  if {$driver_of_loaded && ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    incr sized_drivers
  } else {
    $inst setDoNotTouch 1
  }
  $inst setPlacementStatus PLACED
  dict set old_places [$inst getName] [list [$inst getLocation] [$inst getMaster] [$inst getOrient]]
}
puts "eco: $sized_drivers old drivers of nets that new cells read may be sized in place"
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched_names [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set cells_before [llength [$block getInsts]]
set_opt_config -area_per_period 20
repair_design
# A repair that sizes an old cell may also shift it. Such a cell goes back to its
# place, with its new size where that fits and its old size where it does not, and is
# held in the next round.
proc overlaps {block inst} {
  set box [$inst getBBox]
  set in_row 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$box xMax] <= [$row_box xMax]} {
      set in_row 1
    }
  }
  if {!$in_row} {
    return 1
  }
  foreach other [$block getInsts] {
    if {$other ne $inst && [$other isPlaced]} {
      set other_box [$other getBBox]
      if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]
          && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
        return 1
      }
    }
  }
  return 0
}
set ever_shifted [dict create]
for {set round 1} {$round <= 3} {incr round} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -remap -skip_size_down
  set shifted {}
  foreach inst $locked {
    lassign [dict get $old_places [$inst getName]] place master orient
    if {[$inst getLocation] ne $place || [$inst getOrient] ne $orient} {
      lappend shifted $inst
    }
  }
  set restored 0
  foreach inst $shifted {
    dict set ever_shifted [$inst getName] 1
    lassign [dict get $old_places [$inst getName]] place master orient
    $inst setOrient $orient
    $inst setLocation {*}$place
    if {[[$inst getMaster] getName] ne [$master getName] && [overlaps $block $inst]} {
      $inst setDoNotTouch 0
      $inst swapMaster $master
      $inst setOrient $orient
      $inst setLocation {*}$place
      incr restored
    }
    $inst setDoNotTouch 1
  }
  puts "eco: repair round $round shifted [llength $shifted] old cells, put back in place, $restored of them at their old size"
  if {[llength $shifted] == 0} {
    break
  }
}
set resized 0
foreach inst $locked {
  lassign [dict get $old_places [$inst getName]] place master orient
  if {[[$inst getMaster] getName] ne [$master getName]
      && ([dict exists $ever_shifted [$inst getName]] || [overlaps $block $inst])} {
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setOrient $orient
    $inst setLocation {*}$place
  }
  if {[$inst getLocation] ne $place || [$inst getOrient] ne $orient} {
    utl::error FLW 955 "eco: [$inst getName] is not at its place"
  }
  if {[[$inst getMaster] getName] ne [$master getName]} {
    incr resized
    puts "eco: sized [$inst getName] from [$master getName] to [[$inst getMaster] getName] at [$inst getLocation] [$inst getOrient] [[$inst getBBox] xMin] [[$inst getBBox] xMax]"
  }
  $inst setPlacementStatus LOCKED
}
puts "eco: $resized old cells sized in place"
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
puts "eco: repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
report_checks -path_delay max -corner slow -group_path_count 2 -fields {slew cap fanout} -digits 3
foreach corner {slow fast} {
  puts "eco: after repair, $corner corner: setup [format %.3f [worst_slack -max -corner $corner]] ns, hold [format %.3f [worst_slack -min -corner $corner]] ns"
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set placed_at {}
foreach inst $new_cells {
  lappend placed_at "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
puts "eco: [llength $new_cells] new cells placed, [llength $locked] cells held in place"

# destroy the wires of every net whose pins changed or moved, then route them
set rerouted 0
foreach name $patch_touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
# Route in detail. The router cures antenna violations with metal bridges alone, so
# that the ECO adds no cell beyond the patch; diodes follow only where bridges fail.
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bridge_antennas -verbose 1
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bridge_antennas -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 954 "eco: the design has unrouted nets"
}

# fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# save the patched layout as the routed database of the ECO level
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
foreach line $placed_at {
  puts "eco: placed $line"
}
puts "eco: done"
