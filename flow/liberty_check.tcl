# Avignon-AEC Liberty check session

proc ns {seconds} {
  format %.5f [expr {$seconds * 1e9}]
}

proc interface_ports {} {
  set ports {}
  foreach port [get_ports *] {
    if {[get_property $port direction] in {input output}} {
      lappend ports $port
    }
  }
  return [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $ports]
}

proc signal_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [interface_ports] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  return $ports
}

# worst path end of each group through a port
proc port_ends {port delay} {
  if {[get_property $port direction] eq "input"} {
    return [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
  }
  return [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
}

proc worst_end {ends} {
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

proc clocked_ends {ends} {
  set clocked {}
  foreach end $ends {
    if {![$end is_path_delay]} {
      lappend clocked $end
    }
  }
  return $clocked
}

proc slack_of {end} {
  if {$end eq ""} {
    return none
  }
  ns [$end slack]
}

# worst setup and hold slack of every signal port
proc write_slacks {channel ports} {
  foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set setup [slack_of [worst_end [port_ends $port max]]]
    set hold [slack_of [worst_end [port_ends $port min]]]
    puts $channel "slack $name $direction $setup $hold"
  }
}

# The timing-model writer characterizes the setup and hold arcs of each input with
# every other signal input at the largest slew of its own table (the pin's
# max_transition in the view) in the late analysis. Where two inputs meet at a gate,
# the late slew of the gate's output then comes from the other input. The input
# slacks again under that condition, each input at slew 0 in turn. The outputs' arcs
# come out as at slew 0 and are compared there.
proc read_view_slews {path} {
  set slews {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {$line eq ""} {
      continue
    }
    if {![regexp {^slew (\S+) ([0-9.]+)$} $line -> name slew]} {
      error "liberty check: unparsed slew line '$line' in [file tail $path]"
    }
    dict set slews $name $slew
  }
  close $file
  return $slews
}

proc write_condition_slacks {channel ports slews} {
  set inputs {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set name [get_full_name $port]
      if {![dict exists $slews $name]} {
        error "liberty check: the view gives $name no max_transition"
      }
      set_input_transition -max [dict get $slews $name] $port
      lappend inputs $port
    }
  }
  foreach port $inputs {
    set name [get_full_name $port]
    set_input_transition 0 $port
    set setup [slack_of [worst_end [port_ends $port max]]]
    set hold [slack_of [worst_end [port_ends $port min]]]
    puts $channel "condition $name input $setup $hold"
    set_input_transition -max [dict get $slews $name] $port
  }
  set_input_transition 0 $inputs
  return [llength $inputs]
}

# Read the early and late arrival at an input as the timer applies its budget,
# relative to the ideal edge of its clock.
proc input_arrival {port} {
  set name [get_full_name $port]
  with_output_to_variable text [list report_arrival -digits 6 $port]
  set found {}
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock rise_early rise_late fall_early fall_late]} {
      error "liberty check: $name: unexpected arrival line '$line'"
    }
    if {$rise_early ne $fall_early || $rise_late ne $fall_late} {
      error "liberty check: $name: rise and fall arrivals differ"
    }
    lappend found [list $clock $rise_late $rise_early]
  }
  if {[llength $found] != 1} {
    error "liberty check: $name: [llength $found] clock arrivals, one expected"
  }
  return [lindex $found 0]
}

# the block's constraints as single commands, continuation lines joined
proc sdc_commands {path} {
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {\\\n\s*} $text " " text
  set commands {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend commands $line
  }
  return $commands
}

proc write_wrapper {path ports} {
  set buses {}
  set bits {}
  foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus index]} {
      dict lappend buses $bus $index
      dict set bits $bus $direction
    } else {
      dict set bits $name $direction
    }
  }
  set file [open $path w]
  puts $file "module avignon_aec_wrapper ([join [dict keys $bits] {, }]);"
  dict for {name direction} $bits {
    if {[dict exists $buses $name]} {
      set indices [lsort -integer [dict get $buses $name]]
      set low [lindex $indices 0]
      set high [lindex $indices end]
      if {$high - $low + 1 != [llength $indices]} {
        error "liberty check: bus $name has gaps"
      }
      puts $file "  $direction \[$high:$low\] $name;"
    } else {
      puts $file "  $direction $name;"
    }
  }
  set pins [lmap name [dict keys $bits] {format ".%s(%s)" $name $name}]
  puts $file "  avignon_aec u_block ([join $pins {, }]);"
  puts $file "endmodule"
  close $file
}

set corner $::env(CORNER)
set slack_file [open $::env(SLACK_FILE) w]

if {$::env(SESSION) eq "block"} {
  # routed block at one corner
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(ODB_FILE)
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF_FILE)
  report_parasitic_annotation

  # A view's setup arcs count from its clock pin, so it cannot carry a bound that
  # ignores the capture latency. Time the bounded inputs' paths to the registers
  # with that latency, as the view does; their paths to the outputs keep the bound.
  foreach command [sdc_commands $::env(SDC_FILE)] {
    if {[regexp {^set_max_delay -ignore_clock_latency -from (.*) (\S+)$} $command -> from bound]} {
      set_max_delay -from [subst $from] -to [all_registers -data_pins] $bound
      puts "liberty check: block $corner, bounded inputs timed to the registers with the capture latency"
    }
  }

  set ports [signal_ports]
  puts "liberty check: block $corner, [llength $ports] signal ports"
  write_slacks $slack_file $ports
  write_wrapper $::env(WRAPPER_FILE) [interface_ports]

  # Take the clocks, loads and port exceptions over as they are. Port delays are
  # replaced by the absolute budgets below, and the derates stay out because the
  # Liberty arcs already carry them.
  set sdc [open $::env(WRAPPER_SDC) w]
  set output_clocks {}
  foreach command [sdc_commands $::env(SDC_FILE)] {
    regexp {^(\w+)} $command -> name
    switch -- $name {
      create_clock - set_load - set_max_delay - set_false_path {
        puts $sdc $command
      }
      set_output_delay {
        if {![regexp {\-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} $command -> clock port]} {
          error "liberty check: unexpected output delay '$command'"
        }
        dict set output_clocks $port $clock
      }
      current_design - set_propagated_clock - set_input_delay - set_timing_derate {}
      default {
        error "liberty check: no rule for $name in [file tail $::env(SDC_FILE)]"
      }
    }
  }

  # absolute budgets at the inputs
  set bounded_inputs {}
  foreach port $ports {
    if {[get_property $port direction] ne "input"} {
      continue
    }
    set name [get_full_name $port]
    lassign [input_arrival $port] clock late early
    puts $sdc "set_input_delay -clock $clock -max $late \[get_ports {$name}\]"
    if {$early eq "---"} {
      set early none
    } else {
      puts $sdc "set_input_delay -clock $clock -min $early \[get_ports {$name}\]"
    }
    puts $slack_file "budget $name input $clock $late $early"
    foreach end [port_ends $port max] {
      if {[$end is_path_delay] && $name ni $bounded_inputs} {
        lappend bounded_inputs $name
      }
    }
  }

  # absolute budgets at the outputs
  set bounds {}
  foreach port $ports {
    if {[get_property $port direction] ne "output"} {
      continue
    }
    set name [get_full_name $port]
    set setup_ends [port_ends $port max]
    set setup [worst_end [clocked_ends $setup_ends]]
    set hold [worst_end [clocked_ends [port_ends $port min]]]

    # Give an output that the block never drives (a tie cell) a zero budget, so
    # that any arc of the view to it shows as a slack on the wrapper side alone.
    if {$setup eq "" && $hold eq "" && [llength $setup_ends] == 0} {
      set clock [dict get $output_clocks $name]
      puts $slack_file "budget $name output $clock none none"
      puts $sdc "set_output_delay -clock $clock 0.0 \[get_ports {$name}\]"
      continue
    }
    if {$setup eq "" || $hold eq ""} {
      error "liberty check: $name has no clocked setup and hold path to take its budget from"
    }
    set clock [get_name [$setup target_clk]]
    if {[get_name [$hold target_clk]] ne $clock} {
      error "liberty check: $name is held and set up against different clocks"
    }
    set setup_delay [expr {[$setup target_clk_time] - [$setup required]}]
    set hold_delay [expr {[$hold target_clk_time] - [$hold required]}]
    puts $slack_file "budget $name output $clock [ns [expr {-$setup_delay}]] [ns [expr {-$hold_delay}]]"
    puts $sdc "set_output_delay -clock $clock -max [ns $setup_delay] \[get_ports {$name}\]"
    puts $sdc "set_output_delay -clock $clock -min [ns $hold_delay] \[get_ports {$name}\]"

    # The block measures a bounded path to an output against the output delay as
    # written, without the reference register's latency, which the wrapper's
    # output delay holds. Bound each such output alone to keep the requirement.
    foreach end $setup_ends {
      if {[$end is_path_delay]} {
        dict set bounds $name [ns [expr {[$end required] + $setup_delay}]]
      }
    }
  }
  dict for {name bound} $bounds {
    puts $sdc "set_max_delay -ignore_clock_latency -from \[get_ports {$bounded_inputs}\] -to \[get_ports {$name}\] $bound"
  }
  close $sdc
  puts "liberty check: block $corner, [llength $bounded_inputs] bounded inputs reach [dict size $bounds] outputs"

  set count [write_condition_slacks $slack_file $ports [read_view_slews $::env(VIEW_SLEWS)]]
  puts "liberty check: block $corner, $count input slacks again with the other inputs at the view's largest slews"
} else {
  # the Liberty view in a wrapper with the block's budgets
  read_liberty $::env(LIBERTY_FILE)
  read_verilog $::env(WRAPPER_FILE)
  link_design avignon_aec_wrapper
  read_sdc $::env(WRAPPER_SDC)
  set_propagated_clock [all_clocks]

  set ports [signal_ports]
  puts "liberty check: wrapper $corner, [llength $ports] signal ports"
  write_slacks $slack_file $ports
}

puts $slack_file "end [llength $ports]"
close $slack_file
puts "liberty check: $::env(SESSION) $corner written"
