# Avignon-AEC paths through the joined spare gates

# load the routed database and its extraction
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# Read the constraints after the extraction and with the tree marked as built, so that
# the port budgets count from the mean clock arrival at the registers, as in sign-off.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# report the worst path through each gate's output
set check $::env(CHECK)
foreach cell $::env(SPARE_CELLS) {
  set outputs [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
  if {[llength $outputs] != 1} {
    error "spare paths: $cell has no single output"
  }
  set paths [find_timing_paths -through $outputs -path_delay $check -group_path_count 1]
  if {[llength $paths] == 0} {
    error "spare paths: no timed path through [get_full_name $outputs]"
  }
  report_checks -through $outputs -path_delay $check -format full_clock_expanded -fields {slew cap fanout} -digits 3
  set path [lindex $paths 0]
  puts [format "spare paths: %s %s slack %.3f ns, %s to %s" [get_full_name $outputs] $check [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts "spare paths: done"
