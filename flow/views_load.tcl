# Avignon-AEC views, read back

read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT_LEF)
set master [[ord::get_db] findMaster avignon_aec]
if {$master eq "NULL"} {
  error "views: the abstract holds no avignon_aec"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts [format "views: LEF avignon_aec, %.2f x %.2f um, %d pins" \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] [llength [$master getMTerms]]]

foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
  set library [sta::find_liberty [file rootname [file tail $lib]]]
  if {$library eq "NULL"} {
    error "views: [file tail $lib] holds no library of its own name"
  }
  set cell [$library find_liberty_cell avignon_aec]
  if {$cell eq "NULL"} {
    error "views: [file tail $lib] holds no avignon_aec"
  }
  set pins 0
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set bits [$port member_iterator]
      while {[$bits has_next]} {
        $bits next
        incr pins
      }
      $bits finish
    } else {
      incr pins
    }
  }
  $ports finish
  puts "views: Liberty [$library name], cell avignon_aec with $pins pins"
}
