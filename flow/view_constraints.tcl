# Avignon-AEC hand-off constraints of one mode

# Every corner is loaded, so that each budget's reference register lies near the
# mean clock arrival at all three.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env(LIB_FILES_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ODB_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF_FILE_$corner)
}

# the budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp $::env(SDC_OUT)
puts "views: constraints of [file tail $::env(MODE_SDC)] written with the tree's reference registers"
