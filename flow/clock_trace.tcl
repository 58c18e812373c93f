# Avignon-AEC clock path trace, stage by stage
#
# Loads one layout at one corner with one kind of parasitics and walks the clock
# path from the clock port to named flip-flops: every cell the path passes, its
# input slew, its delay, the wire delay to the next stage and the wire's
# capacitance. PARASITICS is placement, global_route or a SPEF file. FLOPS names
# the clock pins to trace; the earliest and latest register of core_clk are added.

source [file join [file dirname [info script]] load_timing.tcl]
source $::env(RC_FILE)
set source $::env(PARASITICS)
if {$source eq "placement"} {
  estimate_parasitics -placement
} elseif {$source eq "global_route"} {
  # the routed guides of the stage's database
  global_route -start_incremental
  global_route -end_incremental
  estimate_parasitics -global_routing
} else {
  read_spef $source
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  foreach line [split $annotation "\n"] {
    if {[string match -nocase "*clk*" $line] && ![string match "Found*" $line]} {
      puts "clock trace: FAIL: clock driver [string trim $line] has no parasitics"
      exit 1
    }
  }
}
puts "clock trace: parasitics $source"

proc number {value} {
  if {![string is double -strict $value]} {
    puts "clock trace: FAIL: no timing figure ($value)"
    exit 1
  }
  return $value
}

# wire capacitance of a net, from the timer's net report
proc wire_cap {net} {
  sta::redirect_string_begin
  report_net -digits 5 $net
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance:\s+([-0-9.e]+)} $text -> cap]} {
    puts "clock trace: FAIL: no wire capacitance for [get_full_name $net]"
    exit 1
  }
  return $cap
}

# the clock input of a cell on the clock path
proc clock_input {cell} {
  foreach name {CLK A} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {[llength $pin]} {
      return $pin
    }
  }
  puts "clock trace: FAIL: no clock input on [get_full_name $cell]"
  exit 1
}

# the stages from the port to a clock pin, first to last
proc stages {sink} {
  set chain {}
  set pin $sink
  while 1 {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      set port [get_ports -of_objects $net]
      set chain [linsert $chain 0 [list port $port $net $pin]]
      break
    }
    set cell [get_cells -of_objects $driver]
    set chain [linsert $chain 0 [list cell $driver $net $pin]]
    set pin [clock_input $cell]
  }
  return $chain
}

proc trace {label sink} {
  puts "clock trace: $label [get_full_name $sink]"
  puts [format "  %-58s %-16s %8s %8s %8s %8s %8s %6s" stage cell in_slew in_arr cell_dly out_arr wire_dly wire_fF]
  foreach stage [stages $sink] {
    lassign $stage kind driver net load
    set load_arrival [number [get_property $load arrival_max_rise]]
    set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
    set cap [expr {[wire_cap $net] * 1000.0}]
    if {$kind eq "port"} {
      set out [number [get_property $driver arrival_max_rise]]
      puts [format "  %-58s %-16s %8s %8s %8s %8.3f %8.3f %6.1f fanout %d" \
        [get_full_name $driver] port - - - $out [expr {$load_arrival - $out}] $cap $fanout]
      continue
    }
    set cell [get_cells -of_objects $driver]
    set input [clock_input $cell]
    set in_arrival [number [get_property $input arrival_max_rise]]
    set in_slew [number [get_property $input slew_max_rise]]
    set out [number [get_property $driver arrival_max_rise]]
    puts [format "  %-58s %-16s %8.3f %8.3f %8.3f %8.3f %8.3f %6.1f fanout %d" \
      [get_full_name $cell] [get_property $cell ref_name] $in_slew $in_arrival \
      [expr {$out - $in_arrival}] $out [expr {$load_arrival - $out}] $cap $fanout]
  }
  puts [format "  %-58s arrival %.3f ns" [get_full_name $sink] [number [get_property $sink arrival_max_rise]]]
}

# earliest and latest flip-flop of core_clk, macros apart
set db [ord::get_db]
set flops {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  set master [$db findMaster [get_property [get_cells -of_objects $pin] ref_name]]
  if {![$master isBlock]} {
    lappend flops [list [number [get_property $pin arrival_max_rise]] $pin]
  }
}
set flops [lsort -real -index 0 $flops]
puts [format "clock trace: core_clk %d flip-flops, insertion %.3f to %.3f ns, skew %.3f ns" \
  [llength $flops] [lindex $flops 0 0] [lindex $flops end 0] [expr {[lindex $flops end 0] - [lindex $flops 0 0]}]]
trace earliest [lindex $flops 0 1]
trace latest [lindex $flops end 1]
foreach name $::env(FLOPS) {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    puts "clock trace: FAIL: no clock pin $name"
    exit 1
  }
  trace named $pin
}

# every register's arrival, for side-by-side tables
if {[info exists ::env(ARRIVALS_FILE)]} {
  set out [open $::env(ARRIVALS_FILE) w]
  foreach entry $flops {
    puts $out [format "%.4f %s" [lindex $entry 0] [get_full_name [lindex $entry 1]]]
  }
  close $out
}
puts "clock trace: done"
