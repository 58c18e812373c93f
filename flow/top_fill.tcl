# Avignon-AEC top metal fill

# The chip routes and fills TopMetal1 and TopMetal2 over the block, so take the
# density fill off both layers. The supply straps are wires, not fill, and stay.
set block [ord::get_db_block]
set removed 0
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] in {TopMetal1 TopMetal2}} {
    odb::dbFill_destroy $fill
    incr removed
  }
}

# save the stage again, since the flow wrote it before this hook
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "top fill: $removed fill shapes taken off TopMetal1 and TopMetal2"
