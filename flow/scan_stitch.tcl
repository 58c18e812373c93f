# Avignon-AEC scan stitch

set block [ord::get_db_block]

set ::scan_masters {}
foreach pair $::env(SCAN_FLOPS) {
  lappend ::scan_masters [lindex [split $pair :] 1]
}

# follow a net back through buffers, inverters and clock gates to a port
proc source_port {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs [lmap iterm [[$driver getInst] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set iterm
    }]
    set clock [[$driver getInst] findITerm CLK]
    if {$clock ne "NULL" && [[[$driver getInst] getMaster] getName] ni $::scan_masters} {
      set net [$clock getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# sort the flops by clock domain, and find the synchronizers' first stages
set core_flops {}
set axi_flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::scan_masters} {
    continue
  }
  set clock [source_port [[$inst findITerm CLK] getNet]]
  switch $clock {
    clk {lappend core_flops $inst}
    axi_clk {lappend axi_flops $inst}
    default {utl::error FLW 951 "scan: [$inst getName] is clocked from '$clock'"}
  }
  if {[source_port [[$inst findITerm D] getNet]] in $::env(SCAN_ASYNC_INPUTS)} {
    lappend first_stages $inst
  }
}

proc location {inst} {
  [$inst getBBox] xMin
}
proc height {inst} {
  [$inst getBBox] yMin
}

# Order a group of flops as a U: north along its west half, south along its east
# half, so that both ends of the chain lie at the south edge, next to the scan pins.
proc u_order {flops} {
  set by_x [lsort -command {apply {{a b} {expr {[location $a] - [location $b]}}}} $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -command {apply {{a b} {expr {[height $a] - [height $b]}}}} [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -decreasing -command {apply {{a b} {expr {[height $a] - [height $b]}}}} [lrange $by_x $half end]]
  concat $west $east
}

# cut the core domain into equal stripes from west to east, one chain each
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set by_x [lsort -command {apply {{a b} {expr {[location $a] - [location $b]}}}} $core_flops]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {(($chain + 1) * [llength $by_x]) / $core_chains}]
  lappend chains [u_order [lrange $by_x $start [expr {$end - 1}]]]
  set start $end
}

# the last chain holds the axi_clk domain, so no chain crosses a clock domain
lappend chains [u_order $axi_flops]

# never end a chain on a synchronizer's first stage
set chains [lmap flops $chains {
  if {[lindex $flops end] in $first_stages} {
    set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
  }
  set flops
}]

# join scan_in, the flops and scan_out of each chain
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 952 "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Buffer each scan port next to its pin. Port buffering ran before the chains
# existed, and a port must not meet logic directly.
proc port_buffer {port name input output} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)] $name]
  set pin [lindex [[$block findBTerm $port] getBPins] 0]
  set box [$pin getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set chain 0
foreach flops $chains {
  if {![llength $flops]} {
    utl::error FLW 953 "scan: chain $chain is empty"
  }
  set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  port_buffer "scan_in\[$chain\]" "scan_in_${chain}_buffer" [port_net "scan_in\[$chain\]"] $previous
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }

  # free scan_out from its constant driver, and drop the tie cell if nothing else reads it
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set readers [lmap iterm [$old getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    if {![llength $readers] && ![llength [$old getBTerms]]} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  set out [odb::dbNet_create $block "scan_out_${chain}_buffered"]
  $bterm connect $out
  port_buffer "scan_out\[$chain\]" "scan_out_${chain}_buffer" $previous $out

  set domain [expr {$chain == $::env(SCAN_CHAINS) - 1 ? "axi_clk" : "clk"}]
  puts $report [format "chain %d %-8s %5d flops  first %s  last %s" $chain $domain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  puts [format "scan: chain %d on %s, %d flops" $chain $domain [llength $flops]]
  incr chain
}
close $report

# the port buffers take their supplies like every other cell
global_connect

# spare cells, off the chains
source [file join [file dirname [info script]] spare_cells.tcl]

# the stitched netlist must stay fully constrained
source [file join [file dirname [info script]] endpoint_check.tcl]
