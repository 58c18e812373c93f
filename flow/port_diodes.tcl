# Avignon-AEC input diodes

# A chip net into an input can be 2 mm long. At the minimum width of Metal2 to
# Metal5 it holds 400 um2 of metal, which the kit's cumulative antenna ratio of 200
# allows only over more than 2 um2 of gate. Every input with less gets a diode
# beside its first cell, which protects the gate however the chip routes the net
# and shows in the abstract as diffusion area.
set chip_net_length 2000.0
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# rule and figure from the technology
set ratio_limit 0.0
set metal_width 0.0
foreach name {Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $name]
  set ratio [[$layer getDefaultAntennaRule] getCAR]
  if {$ratio_limit == 0.0 || $ratio < $ratio_limit} {
    set ratio_limit $ratio
  }
  set metal_width [expr {max($metal_width, double([$layer getWidth]) / $dbu)}]
}
if {$diode_master eq "NULL" || $ratio_limit <= 0.0} {
  utl::error FLW 941 "port diodes: no sg13g2_antennanp or no cumulative antenna ratio in the technology"
}
set chip_net_area [expr {$chip_net_length * $metal_width}]
set least_gate_area [expr {$chip_net_area / $ratio_limit}]
puts [format "port diodes: a %.0f um chip net at %.2f um holds %.1f um2, so an input needs %.2f um2 of gate at a ratio of %.0f" \
  $chip_net_length $metal_width $chip_net_area $least_gate_area $ratio_limit]

# gate area and nearest cell of every input
set added 0
set enough 0
set open {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set gate_area 0.0
  set first ""
  set nearest 0
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {![$mterm hasDefaultAntennaModel]} {
      continue
    }
    foreach entry [[$mterm getDefaultAntennaModel] getGateArea] {
      set gate_area [expr {$gate_area + [lindex $entry 0]}]
    }
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$first eq "" || $distance < $nearest} {
      set first [$iterm getInst]
      set nearest $distance
    }
  }

  if {$first eq ""} {
    lappend open [$bterm getName]
    continue
  }
  if {$gate_area > $least_gate_area} {
    incr enough
    continue
  }

  # diode on the cell's spot, legalised below
  set name port_diode_[regsub -all {[^A-Za-z0-9_]} [string trimright [$bterm getName] "\]"] _]
  set diode [odb::dbInst_create $block $diode_master $name]
  $diode setOrient [$first getOrient]
  $diode setLocation {*}[$first getLocation]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr added
}

# supplies and legal sites
global_connect
detailed_placement
check_placement

puts "port diodes: $added inputs get a diode, $enough have enough gate, [llength $open] reach no gate"
if {[llength $open]} {
  puts "port diodes: without a gate: [join [lsort -dictionary $open]]"
}
