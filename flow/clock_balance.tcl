# Avignon-AEC clock tree balance

# read the routed layout and one corner's views
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# check that the extraction covers every clock net
set corner $::env(CORNER)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "clock balance: FAIL: no parasitic annotation report"
  exit 1
}
puts "clock balance: $corner, $unannotated drivers without parasitics (unused ports and macro outputs)"
foreach line [lrange [split $annotation "\n"] 1 end] {
  # A clock net on wire load would make the balance look better than routed.
  if {[string match -nocase "*clk*" $line]} {
    puts "clock balance: FAIL: clock driver [string trim $line] has no parasitics"
    exit 1
  }
}

# measure insertion delay at every register clock pin, macros apart
set db [ord::get_db]
foreach clock {core_clk axi_clk} {
  set flops {}
  set macros {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts "clock balance: FAIL: no clock arrival at [get_full_name $pin]"
      exit 1
    }
    set master [$db findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {[$master isBlock]} {
      lappend macros [list $arrival [get_full_name $pin]]
    } else {
      lappend flops [list $arrival [get_full_name $pin]]
    }
  }
  if {[llength $flops] == 0} {
    puts "clock balance: FAIL: $clock reaches no flip-flop"
    exit 1
  }

  # Macros hang higher in the tree, by their own clock insertion delay, so they
  # are reported but left out of the skew and the mean.
  set flops [lsort -real -index 0 $flops]
  set earliest [lindex $flops 0]
  set latest [lindex $flops end]
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $flops {lindex $entry 0}]] / [llength $flops]}]
  set mean_latency($clock) $mean
  set skew($clock) [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "clock balance: %s %s, %d flip-flops, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
    $corner $clock [llength $flops] [lindex $earliest 0] [lindex $latest 0] $mean \
    [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
  puts "  earliest [lindex $earliest 1], latest [lindex $latest 1]"
  foreach entry [lsort -real -index 0 $macros] {
    puts [format "  macro %s %.3f ns" [lindex $entry 1] [lindex $entry 0]]
  }
}
report_clock_skew -digits 3

# hold core_clk to the skew target of the clock-tree plan
set skew_limit $::env(SKEW_LIMIT)
set failed 0
if {$skew(core_clk) > $skew_limit} {
  puts [format "clock balance: FAIL: %s core_clk skew %.3f ns, over the target of %.3f ns" $corner $skew(core_clk) $skew_limit]
  set failed 1
} else {
  puts [format "clock balance: %s core_clk skew %.3f ns, within %.3f ns" $corner $skew(core_clk) $skew_limit]
}

# compare the two trees
set limit $::env(BALANCE_LIMIT)
set balance [expr {abs($mean_latency(axi_clk) - $mean_latency(core_clk))}]
if {$balance > $limit} {
  puts [format "clock balance: FAIL: %s axi_clk to core_clk %.3f ns, over the limit of %.3f ns" $corner $balance $limit]
  exit 1
}
puts [format "clock balance: %s axi_clk to core_clk %.3f ns, within %.3f ns" $corner $balance $limit]
if {$failed} {
  exit 1
}
