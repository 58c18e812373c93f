# Avignon-AEC metal-only ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_0_start.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# time the released layout on sign-off's extraction
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
foreach corner {slow fast} {
  puts "eco: before, $corner corner: setup [format %.3f [worst_slack -max -corner $corner]] ns, hold [format %.3f [worst_slack -min -corner $corner]] ns"
}

# read the plan. A plan of one gate per kind names each gate after its kind.
source $::env(ECO_PLAN)
if {![info exists eco_gate_list]} {
  set eco_gate_list {}
  foreach {kind anchor inputs} $eco_gates {
    lappend eco_gate_list $kind $kind $anchor $inputs
  }
}
set cells [dict create]
foreach {key name} $eco_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "eco: no cell $name"
  }
  dict set cells $key $inst
}
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# shapes of a net's wire, in order
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
proc wire_shapes {wire} {
  odb::dbWireShapeItr_begin $::shapes $wire
  set list {}
  while {[odb::dbWireShapeItr_next $::shapes $::shape]} {
    if {[odb::dbShape_isVia $::shape]} {
      set via [odb::dbShape_getTechVia $::shape]
      set kind tech_via
      if {$via eq "NULL"} {
        set via [odb::dbShape_getVia $::shape]
        set kind block_via
      }
      lappend list [list $kind [$via getName] {*}[odb::dbShape_getViaXY $::shape]]
    } else {
      lappend list [list wire [[odb::dbShape_getTechLayer $::shape] getName] [odb::dbShape_xMin $::shape] \
        [odb::dbShape_yMin $::shape] [odb::dbShape_xMax $::shape] [odb::dbShape_yMax $::shape]]
    }
  }
  return $list
}

# A spare is free while every input sits on one of its group's ties and its output
# has no net. The flop's clock and its reset tie count as free. Each gate of the plan
# takes the nearest free and reachable spare of its kind to the cell that it joins, or
# the one of the group that the plan names.
proc free_spare {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$iterm getSigType] eq "CLOCK" || ($net ne "NULL" && [string match "spare_*_high" [$net getName]])} {
      continue
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match "spare_*_low*" [$net getName]])} {
      return 0
    }
  }
  return 1
}
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_tiehi$} [$inst getName] -> prefix]} {
    lappend groups $prefix
  }
}
# A spare pin is reachable only where no other net's Metal2 runs over it, since its
# via to Metal2 then has no room while those nets keep their wires. Collect the pins
# that the plan uses, in buckets of 5 um, and mark those that such a wire covers.
set bucket [expr {5 * $dbu}]
set margin [expr {round(0.3 * $dbu)}]
set used_pins [dict create]
foreach {gate kind anchor inputs} $eco_gate_list {
  foreach prefix $groups {
    set inst [$block findInst ${prefix}_$kind]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal] || ([$iterm isInputSignal] && [dict exists $inputs $name])} {
        set box [$iterm getBBox]
        set rect [list [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
        dict set used_pins "[$inst getName]/$name" $rect
      }
    }
  }
}
set buckets [dict create]
dict for {pin rect} $used_pins {
  lassign $rect x0 y0 x1 y1
  for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
    for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
      dict lappend buckets $i,$j $pin
    }
  }
}
set covered [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [string match "spare_*" [$net getName]]} {
    continue
  }
  foreach item [wire_shapes $wire] {
    lassign $item kind name
    if {$kind eq "wire" && $name eq "Metal2"} {
      lassign $item kind name x0 y0 x1 y1
    } elseif {$kind ne "wire" && [regexp {^Via[12]} $name]} {
      lassign $item kind name x y
      lassign [list [expr {$x - 145}] [expr {$y - 145}] [expr {$x + 145}] [expr {$y + 145}]] x0 y0 x1 y1
    } else {
      continue
    }
    for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
      for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
        if {![dict exists $buckets $i,$j]} {
          continue
        }
        foreach pin [dict get $buckets $i,$j] {
          lassign [dict get $used_pins $pin] px0 py0 px1 py1
          if {$x0 < $px1 && $px0 < $x1 && $y0 < $py1 && $py0 < $y1} {
            dict set covered [lindex [split $pin /] 0] "[lindex [split $pin /] 1] under [$net getName]"
          }
        }
      }
    }
  }
}

set spares [dict create]
set chosen [dict create]
foreach {gate kind anchor inputs} $eco_gate_list {
  if {[regexp {^spare_[0-9]+$} $anchor]} {
    set name ${anchor}_$kind
    if {![free_spare $block $name] || [dict exists $chosen $name]} {
      utl::error FLW 967 "eco: $name is not free"
    }
    if {[dict exists $covered $name]} {
      utl::error FLW 968 "eco: $name has its pin [dict get $covered $name]"
    }
    dict set spares $gate [$block findInst $name]
    dict set chosen $name 1
    puts "eco: spare $name for $gate, in its group"
    continue
  }
  lassign [center [dict get $cells $anchor]] fx fy
  set best {}
  set best_distance inf
  set skipped {}
  foreach prefix [lsort $groups] {
    set name ${prefix}_$kind
    if {![free_spare $block $name] || [dict exists $chosen $name]} {
      continue
    }
    lassign [center [$block findInst $name]] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {[dict exists $covered $name]} {
      lappend skipped [list $distance $name]
    } elseif {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    utl::error FLW 961 "eco: no free spare $kind"
  }
  dict set spares $gate [$block findInst $best]
  dict set chosen $best 1
  foreach item [lsort -real -index 0 $skipped] {
    lassign $item distance name
    if {$distance < $best_distance} {
      puts [format "eco: %s, %.1f um from its cell, left out: its pin %s" $name [expr {$distance / double($dbu)}] \
        [dict get $covered $name]]
    }
  }
  puts [format "eco: spare %s for %s, %.1f um from its cell" $best $anchor [expr {$best_distance / double($dbu)}]]
}

# nets on the cells' pins before the change
proc pin_net {block cells reference} {
  lassign [split $reference .] key pin
  set iterm [[dict get $cells $key] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 962 "eco: $reference has no net"
  }
  return [$iterm getNet]
}
set old_nets [dict create]
foreach {gate kind anchor inputs} $eco_gate_list {
  foreach {pin reference} $inputs {
    if {[dict exists $cells [lindex [split $reference .] 0]]} {
      dict set old_nets $reference [pin_net $block $cells $reference]
    }
  }
}

# each gate's output gets a net of its own when first used
set gate_outputs [dict create]
foreach {gate kind anchor inputs} $eco_gate_list {
  foreach iterm [[dict get $spares $gate] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set gate_outputs $gate.[[$iterm getMTerm] getName] [list $iterm eco_[[dict get $spares $gate] getName]]
    }
  }
}
proc output_net {block gate_outputs reference} {
  if {![dict exists $gate_outputs $reference]} {
    utl::error FLW 964 "eco: no gate output $reference"
  }
  lassign [dict get $gate_outputs $reference] iterm name
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}
set touched {}

# take the gates' inputs off their ties and join them to the logic. The spares are
# dont_touch against repair, which also bars new connections, so lift it meanwhile.
foreach {gate kind anchor inputs} $eco_gate_list {
  [dict get $spares $gate] setDoNotTouch 0
}
foreach {gate kind anchor inputs} $eco_gate_list {
  set inst [dict get $spares $gate]
  foreach {pin reference} $inputs {
    set iterm [$inst findITerm $pin]
    lappend touched [$iterm getNet]
    $iterm disconnect
    if {[dict exists $old_nets $reference]} {
      set net [dict get $old_nets $reference]
    } elseif {$reference eq "high"} {
      regexp {^spare_[0-9]+} [$inst getName] prefix
      set net [$block findNet ${prefix}_high]
    } else {
      set net [output_net $block $gate_outputs $reference]
    }
    $iterm connect $net
    lappend touched $net
    puts "eco: [$inst getName]/$pin from its tie to [$net getName]"
  }
}

# move the cells' pins onto the gates' outputs
foreach {reference output} $eco_loads {
  lassign [split $reference .] key pin
  set inst [dict get $cells $key]
  set iterm [$inst findITerm $pin]
  lappend touched [$iterm getNet]
  $iterm disconnect
  set net [output_net $block $gate_outputs $output]
  $iterm connect $net
  lappend touched $net
  puts "eco: [$inst getName]/$pin from [[lindex $touched end-1] getName] to [$net getName]"
}
foreach {gate kind anchor inputs} $eco_gate_list {
  [dict get $spares $gate] setDoNotTouch 1
}
set touched [lsort -unique $touched]
puts "eco: [llength $touched] nets touched: [lsort [lmap net $touched {$net getName}]]"

# Hold every other net's wires as special wiring, since the router rips up and moves
# neighbours of a new route otherwise (run eco_03). Their own wires leave the nets
# meanwhile, and come back unchanged after routing.
set touched_names [dict create]
foreach net $touched {
  dict set touched_names [$net getName] 1
}
set tech [ord::get_db_tech]
set held {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $touched_names [$net getName]]} {
    continue
  }
  set list [wire_shapes $wire]
  set special [odb::dbSWire_create $net ROUTED]
  foreach item $list {
    lassign $item kind name
    if {$kind eq "tech_via"} {
      odb::dbSBox_create $special [$tech findVia $name] {*}[lrange $item 2 3] NONE
    } elseif {$kind eq "block_via"} {
      odb::dbSBox_create $special [$block findVia $name] {*}[lrange $item 2 3] NONE
    } else {
      lassign $item kind name x0 y0 x1 y1
      odb::dbSBox_create $special [$tech findLayer $name] $x0 $y0 $x1 $y1 NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire [llength $list] [join $list]]
}
puts "eco: [llength $held] nets held as special wiring"

# The kit keeps metal 0.42 um from fill on the same layer, twice the spacing that the
# router holds to fill. Cover each fill shape near the touched nets with an obstruction
# 0.24 um wider on each side while they are routed.
set fill_margin [expr {round(0.24 * $dbu)}]
set fill_space [expr {round(0.42 * $dbu)}]
set reach [expr {20 * $dbu}]
set xs {}
set ys {}
foreach net $touched {
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
}
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $reach}] [expr {[tcl::mathfunc::min {*}$ys] - $reach}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $reach}] [expr {[tcl::mathfunc::max {*}$ys] + $reach}]]
lassign $area ax0 ay0 ax1 ay1
set fill_guards {}
foreach fill [$block getFills] {
  set rect [$fill getRect]
  if {[$rect xMax] < $ax0 || [$rect xMin] > $ax1 || [$rect yMax] < $ay0 || [$rect yMin] > $ay1} {
    continue
  }
  lappend fill_guards [odb::dbObstruction_create $block [$fill getTechLayer] \
    [expr {[$rect xMin] - $fill_margin}] [expr {[$rect yMin] - $fill_margin}] \
    [expr {[$rect xMax] + $fill_margin}] [expr {[$rect yMax] + $fill_margin}]]
}
puts "eco: [llength $fill_guards] fill shapes guarded within [format %.0f [expr {($ax1 - $ax0) / double($dbu)}]] x [format %.0f [expr {($ay1 - $ay0) / double($dbu)}]] um"

# reroute the touched nets alone, with every cell where it stands
source $::env(FASTROUTE_TCL)
read_guides $::env(ECO_GUIDES)
global_route -start_incremental
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# give the held nets their own wires back, and compare them
set changed 0
foreach item $held {
  lassign $item net wire count text
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  $wire attach $net
  if {[join [wire_shapes $wire]] ne $text} {
    incr changed
    puts "eco: held net [$net getName] differs"
  }
}
puts "eco: [expr {[llength $held] - $changed}] of [llength $held] held nets keep their wires"
if {$changed > 0} {
  utl::error FLW 965 "eco: $changed held nets changed"
}
foreach guard $fill_guards {
  odb::dbObstruction_destroy $guard
}

# check the new wires against the fill, the whole die over
set near 0
set fills_by_layer [dict create]
foreach fill [$block getFills] {
  set rect [$fill getRect]
  dict lappend fills_by_layer [[$fill getTechLayer] getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}
foreach net $touched {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  foreach item [wire_shapes [$net getWire]] {
    lassign $item kind name x0 y0 x1 y1
    if {$kind ne "wire" || ![dict exists $fills_by_layer $name]} {
      continue
    }
    foreach box [dict get $fills_by_layer $name] {
      lassign $box fx0 fy0 fx1 fy1
      set dx [expr {max($fx0 - $x1, $x0 - $fx1, 0)}]
      set dy [expr {max($fy0 - $y1, $y0 - $fy1, 0)}]
      if {$dx * $dx + $dy * $dy < $fill_space * $fill_space} {
        incr near
        puts "eco: [$net getName] on $name lies within 0.42 um of fill at ($fx0, $fy0)"
      }
    }
  }
}
if {$near > 0} {
  utl::error FLW 966 "eco: $near wire shapes lie within 0.42 um of fill"
}
puts "eco: every new wire keeps 0.42 um from fill"
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 963 "eco: the design has unrouted nets"
}

# Save the layout as the filled database of the ECO level. The metal fill of the
# frozen level stays as it was, since the router kept the new wires clear of it.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc $::env(RESULTS_DIR)/5_route.sdc
puts "eco: done"
