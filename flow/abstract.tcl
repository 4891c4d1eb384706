# Abstract

set design yardarm_dsb
set build $::env(FLOW_BUILD)
set views $build/views
file mkdir $views
read_db $build/7_final.odb

set lef_file $views/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_file.full

# Collect the supply straps on TopMetal1
set block [ord::get_db_block]
set micron [$block getDefUnits]
foreach rail {VDD VSS} {
  set straps($rail) {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      lappend straps($rail) [format "        RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
        [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
    }
  }
}

# Rewrite the abstract with the TopMetal1 straps as supply pin shapes and
# without obstructions on the two top metals. A whole-layer obstruction
# there would cover the chip's tap points on the TopMetal2 rails.
set in [open $lef_file.full]
set out [open $lef_file w]
set pin ""
set section ""
set skip 0
while {[gets $in line] >= 0} {
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
    set section pin
  } elseif {[regexp {^  OBS} $line]} {
    set section obstruction
  } elseif {$section eq "obstruction" && [regexp {^    LAYER (\S+)} $line -> layer]} {
    set skip [expr {$layer in {TopMetal1 TopMetal2}}]
  }
  if {$section eq "obstruction" && [regexp {^    (LAYER|\s*RECT)} $line] && $skip} {
    continue
  }
  if {$section eq "obstruction" && [regexp {^  END} $line]} {
    set section ""
  }
  if {$section eq "pin" && $pin in {VDD VSS} && $line eq "    END"} {
    puts $out "      LAYER TopMetal1 ;"
    puts $out [join $straps($pin) "\n"]
  }
  puts $out $line
}
close $in
close $out
file delete $lef_file.full
puts "view: $lef_file, [llength $straps(VDD)] VDD and [llength $straps(VSS)] VSS straps on TopMetal1"
