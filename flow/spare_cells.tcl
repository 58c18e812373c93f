# Avignon-AEC spare cells

# Spare groups stand on a regular grid over the logic bands, each in one row of free
# sites. They are created after the chains are stitched, so that no spare flop
# joins a chain. The gates and ties are dont_touch, so that repair never uses
# them. The flop is not, since a dont_touch flop stops the tree builder, and it
# takes the ungated core clock so that the tree gives it a leaf.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# gates of a group, with the inputs that the low tie cells hold
set spare_gates {
  inv0   sg13g2_inv_1    {A}
  inv1   sg13g2_inv_1    {A}
  nand2  sg13g2_nand2_1  {A B}
  nor2   sg13g2_nor2_1   {A B}
  aoi21  sg13g2_a21oi_1  {A1 A2 B1}
  oai21  sg13g2_o21ai_1  {A1 A2 B1}
  mux2   sg13g2_mux2_1   {A0 A1 S}
  buf    sg13g2_buf_1    {A}
}
set flop_master sg13g2_dfrbpq_1
set tie_low sg13g2_tielo
set tie_high sg13g2_tiehi

# Three low ties hold at most six inputs each, within the fanout limit of 8.
set low_ties 3
set low_loads 6

# find the core clock's net at its port
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
  utl::error FLW 920 "spare cells: the port clk has no net"
}

# the group's width in sites, all cells in one row
set masters {}
foreach {kind name pins} $spare_gates {
  lappend masters $name
}
lappend masters $flop_master $tie_high
for {set i 0} {$i < $low_ties} {incr i} {
  lappend masters $tie_low
}
set group_width 0
foreach name $masters {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 921 "spare cells: no master $name"
  }
  incr group_width [$master getWidth]
}

# obstacles: macros, placement blockages, and fixed cells. The flow sources this
# file inside a procedure, so the procedures below share these two as globals.
set ::spare_group_width $group_width
set ::spare_obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIXED FIRM LOCKED}} {
    set box [$inst getBBox]
    lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc free_span {x0 y0 x1 y1} {
  foreach box $::spare_obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# Search the rows near a grid point, nearest first, for a free span of the group's
# width whose sites lie inside one row.
proc find_span {x y reach} {
  set block [ord::get_db_block]
  set group_width $::spare_group_width
  set best {}
  set best_distance inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - $y) > $reach} {
      continue
    }
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set start [expr {$origin + round(double($x - $origin) / $site) * $site}]
    for {set step 0} {$step * $site <= $reach} {incr step} {
      foreach offset [list [expr {$step * $site}] [expr {-$step * $site}]] {
        set x0 [expr {$start + $offset}]
        set x1 [expr {$x0 + $group_width}]
        if {$x0 < $origin || $x1 > [$box xMax]} {
          continue
        }
        set distance [expr {abs($offset) + abs([$box yMin] - $y)}]
        if {$distance < $best_distance && [free_span $x0 [$box yMin] $x1 [$box yMax]]} {
          set best [list $x0 [$box yMin] [$row getOrient]]
          set best_distance $distance
        }
      }
      if {$best ne {} && $step * $site > $best_distance} {
        break
      }
    }
  }
  return $best
}

# make one instance at x in a row, fixed
proc place_spare {name master_name x y orient} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $inst
}
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 922 "spare cells: [[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}

# grid points over the core
lassign $::env(SPARE_GRID) columns rows
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($rows)}]
set reach [expr {round(0.4 * min($pitch_x, $pitch_y))}]
set groups 0
set cells 0
for {set row_index 0} {$row_index < $rows} {incr row_index} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x - $group_width / 2.0)}]
    set y [expr {round([$core yMin] + ($row_index + 0.5) * $pitch_y)}]
    set span [find_span $x $y $reach]
    if {$span eq {}} {
      puts [format "spare cells: no free row near (%.1f, %.1f)" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      continue
    }
    lassign $span x0 y0 orient
    set prefix [format "spare_%02d" $groups]

    # ties first, then the gates and the flop, left to right
    set at $x0
    set high [place_spare ${prefix}_tiehi $tie_high $at $y0 $orient]
    incr at [[$high getMaster] getWidth]
    set high_net [odb::dbNet_create $block ${prefix}_high]
    connect $high L_HI $high_net
    set low_nets {}
    for {set i 0} {$i < $low_ties} {incr i} {
      set tie [place_spare ${prefix}_tielo$i $tie_low $at $y0 $orient]
      incr at [[$tie getMaster] getWidth]
      set net [odb::dbNet_create $block ${prefix}_low$i]
      connect $tie L_LO $net
      lappend low_nets $net
      $tie setDoNotTouch 1
    }
    $high setDoNotTouch 1

    set loads 0
    foreach {kind name pins} $spare_gates {
      set gate [place_spare ${prefix}_$kind $name $at $y0 $orient]
      incr at [[$gate getMaster] getWidth]
      foreach pin $pins {
        connect $gate $pin [lindex $low_nets [expr {$loads / $low_loads}]]
        incr loads
      }
      $gate setDoNotTouch 1
    }
    set flop [place_spare ${prefix}_flop $flop_master $at $y0 $orient]
    connect $flop D [lindex $low_nets [expr {$loads / $low_loads}]]
    connect $flop RESET_B $high_net
    connect $flop CLK $clock_net

    puts [format "spare cells: %s at (%.2f, %.2f) %s" $prefix [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] $orient]
    lappend ::spare_obstacles [list $x0 $y0 [expr {$x0 + $group_width}] [expr {$y0 + [[$flop getMaster] getHeight]}]]
    incr groups
    incr cells [llength $masters]
  }
}

# connect the new cells' supplies
global_connect
puts "spare cells: $groups groups of [llength $masters] cells, $cells cells"
