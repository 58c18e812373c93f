# Avignon-AEC decoupling cells

# Decap cells go into the free sites before detailed routing, so that the router
# sees their Metal1 shapes. Three rules, in order:
#   1. one cell beside every clock buffer and clock gate, in its own row
#   2. half of the free sites of the densest tiles (top quarter by cell area)
#   3. a quarter of the free sites everywhere else
# One free site is kept between a decap cell and any other cell, for pin access.
# Fill cells take what is left.
set block [ord::get_db_block]
set db [ord::get_db]
set decap_large [$db findMaster sg13g2_decap_8]
set decap_small [$db findMaster sg13g2_decap_4]
set tile_um 100.0
set clock_reach_um 20.0
set dense_share 0.5
set other_share 0.25

# read the rows
set dbu [$block getDbUnitsPerMicron]
set site_width 0
set row_height 0
set rows {}
foreach row [$block getRows] {
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set origin [$row getOrigin]
  lappend rows [list [lindex $origin 1] [lindex $origin 0] [$row getSiteCount] [$row getOrient]]
}
set large_sites [expr {[$decap_large getWidth] / $site_width}]
set small_sites [expr {[$decap_small getWidth] / $site_width}]

# mark occupied sites: instances and placement blockages
proc mark_busy {y_low y_high x_low x_high row_height} {
  upvar 1 busy busy
  for {set y [expr {$y_low - ($y_low % $row_height)}]} {$y < $y_high} {incr y $row_height} {
    lappend busy($y) [list $x_low $x_high]
  }
}
array set busy {}
set cell_area_in_tile [dict create]
set clock_cells {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  mark_busy [$box yMin] [$box yMax] [$box xMin] [$box xMax] $row_height
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set tile [list [expr {int([$box xMin] / ($tile_um * $dbu))}] [expr {int([$box yMin] / ($tile_um * $dbu))}]]
  dict incr cell_area_in_tile $tile [expr {[$box dx] * [$box dy] / $dbu / $dbu}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend clock_cells $inst
      break
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  mark_busy [$box yMin] [$box yMax] [$box xMin] [$box xMax] $row_height
}

# list the free gaps of each row as site ranges, less one site at each end
set gaps {}
foreach row $rows {
  lassign $row y x_origin count orient
  set taken [lsort -integer -index 0 [expr {[info exists busy($y)] ? $busy($y) : {}}]]
  set cursor $x_origin
  set row_end [expr {$x_origin + $count * $site_width}]
  foreach interval [concat $taken [list [list $row_end $row_end]]] {
    lassign $interval x_low x_high
    set start [expr {$cursor == $x_origin ? $cursor : $cursor + $site_width}]
    set stop [expr {min($x_low, $row_end) - $site_width}]
    # blockage edges lie off the site grid
    set start [expr {$x_origin + ($start - $x_origin + $site_width - 1) / $site_width * $site_width}]
    set stop [expr {$x_origin + ($stop - $x_origin) / $site_width * $site_width}]
    if {$stop - $start >= $small_sites * $site_width} {
      lappend gaps [list $y $start $stop $orient]
    }
    set cursor [expr {max($cursor, $x_high)}]
  }
}
puts "decap: [llength $gaps] free gaps, [llength $clock_cells] clock cells"

# place one decap cell at the left end of a gap; returns the capacitance placed
set placed(large) 0
set placed(small) 0
proc place_decap {gap_index master kind} {
  upvar 1 gaps gaps block block placed placed
  lassign [lindex $gaps $gap_index] y start stop orient
  set inst [odb::dbInst_create $block $master "decap_${kind}_[expr {$placed(large) + $placed(small)}]"]
  $inst setOrient $orient
  $inst setLocation $start $y
  $inst setPlacementStatus PLACED
  incr placed($kind)
  lset gaps $gap_index [list $y [expr {$start + [$master getWidth]}] $stop $orient]
}

# rule 1: beside each clock cell
set gaps_by_row [dict create]
for {set index 0} {$index < [llength $gaps]} {incr index} {
  dict lappend gaps_by_row [lindex $gaps $index 0] $index
}
foreach inst $clock_cells {
  set box [$inst getBBox]
  set y [$box yMin]
  if {![dict exists $gaps_by_row $y]} {
    continue
  }
  set best -1
  set best_distance [expr {$clock_reach_um * $dbu}]
  foreach index [dict get $gaps_by_row $y] {
    lassign [lindex $gaps $index] gap_y start stop
    if {$stop - $start < $small_sites * $site_width} {
      continue
    }
    set distance [expr {max(0, max($start - [$box xMax], [$box xMin] - $stop))}]
    if {$distance <= $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best < 0} {
    continue
  }
  lassign [lindex $gaps $best] gap_y start stop
  if {$stop - $start >= $large_sites * $site_width} {
    place_decap $best $decap_large large
  } else {
    place_decap $best $decap_small small
  }
}
set beside_clock [expr {$placed(large) + $placed(small)}]

# rank the tiles by cell area; the top quarter counts as dense
set ranked [lsort -real -decreasing -stride 2 -index 1 $cell_area_in_tile]
set dense_count [expr {[dict size $cell_area_in_tile] / 4}]
set dense_tiles [dict create]
for {set index 0} {$index < $dense_count} {incr index} {
  dict set dense_tiles [lindex $ranked [expr {2 * $index}]] 1
}

# rules 2 and 3: a share of each gap, from its left end
for {set index 0} {$index < [llength $gaps]} {incr index} {
  lassign [lindex $gaps $index] y start stop
  set tile [list [expr {int($start / ($tile_um * $dbu))}] [expr {int($y / ($tile_um * $dbu))}]]
  set share [expr {[dict exists $dense_tiles $tile] ? $dense_share : $other_share}]
  set quota [expr {int(($stop - $start) / $site_width * $share)}]
  while {$quota >= $large_sites} {
    place_decap $index $decap_large large
    incr quota -$large_sites
  }
}

global_connect
puts [format "decap: %d sg13g2_decap_8 and %d sg13g2_decap_4, %d of them beside clock cells" \
  $placed(large) $placed(small) $beside_clock]
check_placement -verbose
