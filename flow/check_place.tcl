# Placed design checks for one mode

source flow/setup.tcl
read_db $build/4_3_place.odb
source $platform/setRC.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set sdc $::env(FLOW_SDC)
set faults {}

# Every name in the constraints matches something
with_output_to_variable text {
  read_sdc $sdc
}
puts -nonewline $text
foreach line [split $text "\n"] {
  if {[regexp {STA-0(349|36[0-9]|471)} $line]} {
    lappend faults "$sdc: $line"
  }
}

# Every endpoint is constrained
with_output_to_variable text {
  check_setup -unconstrained_endpoints -verbose
}
puts -nonewline $text
if {[regexp {There (is|are) ([0-9]+) unconstrained endpoint} $text -> verb count]} {
  lappend faults "$sdc: $count unconstrained endpoints"
}

# Macros lie inside the core, on the grid, in a legal orientation, fixed
# in place and apart from each other
set core [$block getCoreArea]
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend faults "macro $name has orientation [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name $box]
}
if {[llength $macros] != 16} {
  lappend faults "[llength $macros] macros, expected 16"
}

# Every supply pin sits on a supply net, and the grid reaches every cell
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "grid $net: $message"
  }
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "check: FAIL $fault"
  }
  error "check: [llength $faults] faults in the placed design under $sdc"
}
puts "check: placed design clean under $sdc"
