# Avignon-AEC wire parasitics for the estimates of laypnr
#
# The platform's values per layer first. Its cuts are taken at 2 ohms, where the
# technology LEF gives 20 ohms for Via1 to Via4, 4 for TopVia1 and 2.2 for
# TopVia2, and sign-off's extraction takes the LEF's: take them from the LEF too.
# Then the kit's extraction rules, from which the estimates foretell extraction;
# -flow keeps them in force when platform scripts set wire values again.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
    # the LEF's ohms a cut, in the session's kilohms
    set_layer_rc -via [$layer getName] -resistance [expr {[$layer getResistance] / 1000.0}]
  }
}
set_extraction_rules_file -flow $::env(RCX_RULES)
