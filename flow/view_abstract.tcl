# Avignon-AEC abstract and netlists

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Nothing of the block but its supply straps may lie on TopMetal1 or TopMetal2,
# since the abstract leaves both layers to the chip.
set top_layers {TopMetal1 TopMetal2}
set stray {}
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] in $top_layers} {
    lappend stray "fill on [[$fill getTechLayer] getName]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal2" || ($layer eq "TopMetal1" && [$net getSigType] ni {POWER GROUND})} {
        lappend stray "[$net getName] on $layer"
      }
    }
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $top_layers} {
      lappend stray "$name obstruction on [[$box getTechLayer] getName]"
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $top_layers} {
          lappend stray "$name/[$mterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}
if {[llength $stray]} {
  utl::error FLW 951 "views: [llength $stray] shapes on the top metals, such as [lsort -unique [lrange $stray 0 4]]"
}
puts "views: the top metals hold the supply straps alone"

write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)

# gate and diffusion area that each signal pin's net reaches
set lines {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set gate_area 0.0
  set diffusion_area 0.0
  foreach iterm [[$bterm getNet] getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm hasDefaultAntennaModel]} {
      foreach entry [[$mterm getDefaultAntennaModel] getGateArea] {
        set gate_area [expr {$gate_area + [lindex $entry 0]}]
      }
    }
    foreach entry [$mterm getDiffArea] {
      set diffusion_area [expr {$diffusion_area + [lindex $entry 0]}]
    }
  }
  lappend lines [format "%s %s %.4f %.4f" [$bterm getName] [$bterm getIoType] $gate_area $diffusion_area]
}
set table [open $::env(ANTENNA_FILE) w]
puts $table [join [lsort -dictionary $lines] "\n"]
close $table
puts "views: antenna areas of [llength $lines] signal pins"

# netlists without the fill cells, which hold no devices
set fillers {}
dict for {name master} $masters {
  if {[$master getType] eq "CORE_SPACER"} {
    lappend fillers $name
  }
}
write_verilog -remove_cells $fillers $::env(NETLIST_FILE)
write_verilog -include_pwr_gnd -remove_cells $fillers $::env(POWER_NETLIST_FILE)
puts "views: netlists written without [llength $fillers] fill masters"
