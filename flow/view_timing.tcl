# Avignon-AEC timing view of one corner

# A session holds one corner alone. With several loaded, the fast view takes the
# slow corner's clock-to-output.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
report_parasitic_annotation

write_timing_model -library_name $::env(LIBRARY_NAME) $::env(LIBERTY_FILE)
puts "views: timing view $::env(LIBRARY_NAME) written"
