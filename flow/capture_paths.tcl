# Avignon-AEC worst register-to-register path of one corner in capture mode
#
# Capture mode times the functional paths on the test clock. Sign-off's reports
# lead with the port paths of set_max_delay; this names the worst path that starts
# and ends at a register: setup at the slow corner, hold at the fast one.

source [file join [file dirname [info script]] load_timing.tcl]
read_spef $::env(SPEF_FILE)
report_clock_properties
set check $::env(CHECK)
report_checks -path_delay $check -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3
puts "capture paths: done"
