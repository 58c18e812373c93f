# Avignon-AEC macro and pin placement

# the flow sources this file inside a procedure; the procedures below share these
global macro pin_halo side_halo

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# find each macro by its shape and its instance path
set roles {
  bitstream_buffer  RM_IHPSG13_2P_512x32_c2_bm_bist  {stream_buffer}
  context_bank0     RM_IHPSG13_2P_256x32_c2_bm_bist  {context_unit.*0}
  context_bank1     RM_IHPSG13_2P_256x32_c2_bm_bist  {context_unit.*1}
  cu_store          RM_IHPSG13_1P_256x32_c2_bm_bist  {parser}
  fifo_low          RM_IHPSG13_2P_256x32_c2_bm_bist  {command_queue.*lo}
  fifo_high         RM_IHPSG13_2P_256x32_c2_bm_bist  {command_queue.*hi}
  motion_l0_vector  RM_IHPSG13_1P_512x32_c2_bm_bist  {motion.*vec\w*0}
  motion_l0_attr    RM_IHPSG13_1P_512x32_c2_bm_bist  {motion.*attr\w*0}
  motion_l1_vector  RM_IHPSG13_1P_512x32_c2_bm_bist  {motion.*vec\w*1}
  motion_l1_attr    RM_IHPSG13_1P_512x32_c2_bm_bist  {motion.*attr\w*1}
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set taken {}
foreach {role shape pattern} $roles {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $shape && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "floorplan: [llength $found] macros of $shape match $role ($pattern)"
  }
  set macro($role) [lindex $found 0]
  lappend taken [lindex $found 0]
}
foreach inst $macros {
  if {$inst ni $taken} {
    utl::error FLW 902 "floorplan: macro [$inst getName] ([[$inst getMaster] getName]) has no place"
  }
}

proc width {role} {
  upvar #0 macro macro
  expr {[[$macro($role) getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
proc height {role} {
  upvar #0 macro macro
  expr {[[$macro($role) getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Halos keep cells off each macro: wide on the pin edge for pin access, narrow on
# the other edges. Macros side by side leave a routing channel between them.
set pin_halo $::env(MACRO_PIN_HALO)
set side_halo $::env(MACRO_SIDE_HALO)
set channel $::env(MACRO_CHANNEL)
set pair_gap 10.0
set wall_gap 10.0

# Band heights follow the logic that each band holds, by the cell area of its units.
set band1_units {stream_buffer bit_aligner arith_decoder context_unit syntax_parser bin_port}
set band1_area 0.0
set band2_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set unit [regsub {^u_} [lindex [split [$inst getName] ./] 0] {}]
  if {$unit in $band1_units} {
    set band1_area [expr {$band1_area + $area}]
  } else {
    set band2_area [expr {$band2_area + $area}]
  }
}
set band1_share [expr {$band1_area / ($band1_area + $band2_area)}]

# stack along the bank column: bank 0, band 1, bank 1, the wall gap, motion L0, band 2, motion L1
set stacked [expr {[height context_bank0] + [height context_bank1] + $wall_gap \
  + [height motion_l0_vector] + [height motion_l1_vector]}]
set bands [expr {$core_y1 - $core_y0 - $stacked}]
set band2_height [expr {(1.0 - $band1_share) * $bands}]

# rows are placed on the site and row grid
set site_width 0.48
set row_height 3.78
proc snap {value origin step} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

# place one macro at its lower-left corner, pins south (R0) or north (MX)
proc place_macro {role x y orient} {
  upvar #0 macro macro
  set inst $macro($role)
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set box [$inst getBBox]
  $inst setLocation [expr {2 * round($x * $dbu) - [$box xMin]}] [expr {2 * round($y * $dbu) - [$box yMin]}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-18s %-32s at (%8.2f, %8.2f) %s" $role [$inst getName] $x $y $orient]
}

# row A along the north edge, pins south towards band 1
set bank_x [snap [expr {$core_x0 + [width bitstream_buffer] + $channel}] $core_x0 $site_width]
place_macro bitstream_buffer $core_x0 [snap [expr {$core_y1 - [height bitstream_buffer]}] $core_y0 $row_height] R0
place_macro context_bank0 $bank_x [snap [expr {$core_y1 - [height context_bank0]}] $core_y0 $row_height] R0
place_macro cu_store [snap [expr {$core_x1 - [width cu_store]}] $core_x0 $site_width] \
  [snap [expr {$core_y1 - [height cu_store]}] $core_y0 $row_height] R0

# row C along the south edge, pins north towards band 2
set fifo_x [snap [expr {$core_x1 - [width fifo_low]}] $core_x0 $site_width]
place_macro motion_l1_vector $core_x0 $core_y0 MX
place_macro motion_l1_attr [snap [expr {$core_x0 + [width motion_l1_vector] + $pair_gap}] $core_x0 $site_width] $core_y0 MX
place_macro fifo_low $fifo_x $core_y0 MX

# The wall between the bands starts under the banks, so that bank 1 stands back to
# back with the motion L0 pair, and runs to the east edge with the high FIFO half.
# West of it the bands join through the opening.
set wall_y [snap [expr {$core_y0 + [height motion_l1_vector] + $band2_height}] $core_y0 $row_height]
if {[info exists ::env(KEEP_WALL_Y)]} {
  # keep the wall of an earlier release, and with it every macro place and pin region
  set wall_y $::env(KEEP_WALL_Y)
  if {abs([snap $wall_y $core_y0 $row_height] - $wall_y) > 1e-3} {
    utl::error FLW 909 "floorplan: the kept wall at y = $wall_y um is off the row grid"
  }
  set band2_height [expr {$wall_y - $core_y0 - [height motion_l1_vector]}]
}
set wall_x $bank_x
place_macro motion_l0_vector $wall_x $wall_y R0
place_macro motion_l0_attr [snap [expr {$wall_x + [width motion_l0_vector] + $pair_gap}] $core_x0 $site_width] $wall_y R0
place_macro fifo_high $fifo_x $wall_y R0
set bank1_y [snap [expr {$wall_y + [height motion_l0_vector] + $wall_gap + $row_height - 1e-3}] $core_y0 $row_height]
place_macro context_bank1 $bank_x $bank1_y MX

set wall_gap_east [expr {$fifo_x - $wall_x - [width motion_l0_vector] - $pair_gap - [width motion_l0_attr]}]
if {$wall_gap_east < $channel} {
  utl::error FLW 903 "floorplan: the wall leaves [format %.1f $wall_gap_east] um between motion L0 and the high FIFO half"
}
set row_a_gap [expr {$core_x1 - [width cu_store] - $bank_x - [width context_bank0]}]
if {$row_a_gap < $channel} {
  utl::error FLW 904 "floorplan: row A leaves [format %.1f $row_a_gap] um between bank 0 and the CU store"
}

# fail on an illegal macro: outside the core, off the manufacturing grid, turned, or overlapping
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set placed [lmap {role shape pattern} $roles {set role}]
foreach role $placed {
  set box [$macro($role) getBBox]
  set name [$macro($role) getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 905 "floorplan: $name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::error FLW 906 "floorplan: $name is off the manufacturing grid"
  }
  if {[$macro($role) getOrient] ni {R0 MX}} {
    utl::error FLW 907 "floorplan: $name is turned [$macro($role) getOrient]"
  }
  foreach other $placed {
    if {$other eq $role} {
      continue
    }
    set next [$macro($other) getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      utl::error FLW 908 "floorplan: $name overlaps [$macro($other) getName]"
    }
  }
}

# keep cells out of the halos and of the gaps inside pairs and the wall
proc block_halo {role pin_edge} {
  upvar #0 macro macro pin_halo pin_halo side_halo side_halo
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$macro($role) getBBox]
  set pin [expr {round($pin_halo * $dbu)}]
  set side [expr {round($side_halo * $dbu)}]
  set south [expr {$pin_edge eq "south" ? $pin : $side}]
  set north [expr {$pin_edge eq "north" ? $pin : $side}]
  odb::dbBlockage_create [ord::get_db_block] \
    [expr {[$box xMin] - $side}] [expr {[$box yMin] - $south}] \
    [expr {[$box xMax] + $side}] [expr {[$box yMax] + $north}]
}
foreach role {bitstream_buffer context_bank0 cu_store motion_l0_vector motion_l0_attr fifo_high} {
  block_halo $role south
}
foreach role {motion_l1_vector motion_l1_attr fifo_low context_bank1} {
  block_halo $role north
}
proc block_between {a b} {
  upvar #0 macro macro
  set box_a [$macro($a) getBBox]
  set box_b [$macro($b) getBBox]
  odb::dbBlockage_create [ord::get_db_block] \
    [expr {min([$box_a xMin], [$box_b xMin])}] [expr {min([$box_a yMin], [$box_b yMin])}] \
    [expr {max([$box_a xMax], [$box_b xMax])}] [expr {max([$box_a yMax], [$box_b yMax])}]
}
block_between motion_l0_vector motion_l0_attr
block_between motion_l1_vector motion_l1_attr
block_between motion_l0_vector context_bank1

# pins by edge and band: west takes the bitstream (band 1) and collocated motion
# (band 2), east the bin port (band 1) and commands (band 2), south the rest
proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
set band1_y0 [expr {[microns [[$macro(context_bank1) getBBox] yMax]] + $pin_halo}]
set band1_y1 [expr {[microns [[$macro(context_bank0) getBBox] yMin]] - $pin_halo}]
set west_y1 [expr {[microns [[$macro(bitstream_buffer) getBBox] yMin]] - $pin_halo}]
set band2_y0 [expr {[microns [[$macro(motion_l1_vector) getBBox] yMax]] + $pin_halo}]
set band2_y1 [expr {$wall_y - $pin_halo}]
set east_y1 [expr {[microns [[$macro(cu_store) getBBox] yMin]] - $pin_halo}]
set south_x0 [expr {[microns [[$macro(motion_l1_attr) getBBox] xMax]] + $channel}]
set south_x1 [expr {$fifo_x - $channel}]

proc ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  lsort -dictionary $names
}
set west_band1 [ports {bs_*}]
set west_band2 [ports {col_*}]
set east_band1 [ports {binreq_* binrsp_*}]
set east_band2 [ports {cmd_*}]
set edge_ports [concat $west_band1 $west_band2 $east_band1 $east_band2]
set south [lsort -dictionary [lmap bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in $edge_ports || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name
}]]

proc region {edge from to} {
  format "%s:%.2f-%.2f" $edge $from $to
}
if {[info exists ::env(KEEP_PINS)]} {
  # keep every pin of an earlier release where it was, since the pin placer also
  # follows the netlist
  source $::env(KEEP_PINS)
} else {
  set_io_pin_constraint -pin_names $west_band1 -region [region left [expr {max($band1_y0, $band2_y1)}] $west_y1]
  set_io_pin_constraint -pin_names $west_band2 -region [region left $band2_y0 $band2_y1]
  set_io_pin_constraint -pin_names $east_band1 -region [region right $band1_y0 $east_y1]
  set_io_pin_constraint -pin_names $east_band2 -region [region right $band2_y0 $band2_y1]
  set_io_pin_constraint -pin_names $south -region [region bottom $south_x0 $south_x1]
  foreach group [list $west_band1 $west_band2 $east_band1 $east_band2 $south] {
    set_io_pin_constraint -group -order -pin_names $group
  }
  place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks
}

# fix the pins for the rest of the flow
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
puts [format "floorplan: band 1 holds %.0f%% of the logic, band 2 is %.1f um high, the wall starts at x = %.1f um" \
  [expr {100.0 * $band1_share}] $band2_height $wall_x]
