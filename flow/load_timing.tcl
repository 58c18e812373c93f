# Avignon-AEC: one corner's libraries, a routed database and its constraints, with
# propagated clocks, for the analysis scripts that source this
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
