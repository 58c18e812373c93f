# Avignon-AEC outline

# measure the standard cells, the scan flops' growth and the macros
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set scan_twin [dict create]
foreach pair $::env(SCAN_FLOPS) {
  lassign [split $pair :] plain scan
  dict set scan_twin $plain $scan
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# The flow gives every load of a tie cell a tie cell of its own.
set ties {}
foreach pair [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  dict set ties [lindex $pair 0] [lindex $pair 1]
}

set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set copies 1
  if {[dict exists $ties [$master getName]]} {
    set net [[$inst findITerm [dict get $ties [$master getName]]] getNet]
    if {$net ne "NULL"} {
      set copies [expr {max(1, [llength [$net getITerms]] + [llength [$net getBTerms]] - 1)}]
    }
  }
  set cell_area [expr {$cell_area + $copies * [master_area $master]}]
  if {[dict exists $scan_twin [$master getName]]} {
    set twin [$db findMaster [dict get $scan_twin [$master getName]]]
    set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
    incr flops
  }
}

# size the core for the utilization at the first placement, with the scan flops in
set utilization $::env(TARGET_UTILIZATION)
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]
set margin $::env(CORE_MARGIN)

if {[info exists ::env(KEEP_DIE_AREA)]} {
  # keep the outline of an earlier release and report the utilization it gives
  lassign $::env(KEEP_DIE_AREA) width height
  set core_area [expr {($width - 2.0 * $margin) * ($height - 2.0 * $margin)}]
  set utilization [expr {($cell_area + $scan_growth + $macro_area) / $core_area}]
} else {
  # solve (a*h - 2m)(h - 2m) = core area for the die height h
  set aspect $::env(DIE_ASPECT_RATIO)
  set b [expr {2.0 * $margin * ($aspect + 1.0)}]
  set c [expr {4.0 * $margin * $margin - $core_area}]
  set height [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

  # round the die to the placement grid of 0.01 um
  set height [expr {round($height * 100.0) / 100.0}]
  set width [expr {round($aspect * $height * 100.0) / 100.0}]
}

set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

puts [format "outline: standard cells %.0f um2, %d flops grow by %.0f um2 with scan, macros %.0f um2" \
  $cell_area $flops $scan_growth $macro_area]
puts [format "outline: core %.0f um2 at %.1f%% utilization, die %.2f x %.2f um" \
  $core_area [expr {100.0 * $utilization}] $width $height]
