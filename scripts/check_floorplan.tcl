# Floorplan and scan check

set views $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $views/lef/sg13g2_tech.lef
read_lef $views/lef/sg13g2_stdcell.lef
read_lef $views/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(FLOORPLAN_DEF)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set faults 0
set checked 0

# Count a check, evaluated in the caller's scope, and report a failure
proc check {condition message} {
  incr ::checked
  if {![uplevel 1 [list expr $condition]]} {
    puts "check-floorplan: FAIL $message"
    incr ::faults
  }
}

proc um {value} {
  expr {$value / $::micron}
}

proc plain {name} {
  string map {\\ {}} $name
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "check-floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]

# Outline
check {abs($die_width - 4.0 * $die_height) < 0.01} [format "die is %.2f x %.2f um, not 4:1" $die_width $die_height]

# Starting utilization, from the floorplan's netlist after the scan swap
set areas {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    dict set areas [$master getName] [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set start_area 0.0
set stream [open $::env(FLOORPLAN_START_DEF)]
set inside 0
while {[gets $stream line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
    set start_area [expr {$start_area + [dict get $areas $master]}]
  }
}
close $stream
set start_utilization [expr {100.0 * $start_area / $core_area}]
check {$start_utilization > 50.0 && $start_utilization <= 52.0} [format "starting utilization is %.1f%%, not 52%% less rounding" $start_utilization]

# Macros by name: bank, row and column from the buffer index
set macro_width 0
set macro_height 0
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {g_macro\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    check 0 "macro [plain [$inst getName]] has no buffer index"
    continue
  }
  dict set macros $index $inst
  set macro_width [um [[$inst getMaster] getWidth]]
  set macro_height [um [[$inst getMaster] getHeight]]
}
check {[dict size $macros] == 16} "[dict size $macros] macros, expected 16"

# Placement of each macro: banks flush with north, south and outer edges,
# rows 2 and 3 back to back at least 10 um apart, pins facing the channels
set pins_down {R0 MY}
set pins_up {MX R180}
dict for {index inst} $macros {
  set box [$inst getBBox]
  set half [expr {$index / 8}]
  set row [expr {($index % 8) / 2}]
  set outer [expr {$index % 2 == 0}]
  set name [plain [$inst getName]]
  set left [um [$box xMin]]
  set right [um [$box xMax]]
  set bottom [um [$box yMin]]
  set top [um [$box yMax]]
  set orient [$inst getOrient]
  if {$row == 0} {
    check {abs($top - $core_top) < 0.01} "$name is not flush with the core's north edge"
  }
  if {$row == 3} {
    check {abs($bottom - $core_bottom) < 0.01} "$name is not flush with the core's south edge"
  }
  if {$row % 2 == 0} {
    check {$orient in $pins_down} "$name in row [expr {$row + 1}] has its pins away from its channel ($orient)"
  } else {
    check {$orient in $pins_up} "$name in row [expr {$row + 1}] has its pins away from its channel ($orient)"
  }
  if {$outer} {
    if {$half == 0} {
      check {abs($left - $core_left) < 0.01} "$name is not flush with the core's west edge"
    } else {
      check {abs($right - $core_right) < 0.01} "$name is not flush with the core's east edge"
    }
  } else {
    set partner [[dict get $macros [expr {$index - 1}]] getBBox]
    if {$half == 0} {
      check {$left > [um [$partner xMax]]} "$name is not east of its outer partner"
    } else {
      check {$right < [um [$partner xMin]]} "$name is not west of its outer partner"
    }
  }
  if {$row == 1} {
    set below [[dict get $macros [expr {$index + 2}]] getBBox]
    set gap [expr {$bottom - [um [$below yMax]]}]
    check {$gap >= 10.0} [format "rows 2 and 3 under %s are %.2f um apart" $name $gap]
  }
}

# Channel mouths of each bank, between rows 1 and 2 (A) and rows 3 and 4 (B)
set channel_a [list [um [[[dict get $macros 2] getBBox] yMax]] [um [[[dict get $macros 0] getBBox] yMin]]]
set channel_b [list [um [[[dict get $macros 6] getBBox] yMax]] [um [[[dict get $macros 4] getBBox] yMin]]]

# Keep-outs: no cell on a macro or in its 5 um halo
set halo 5.0
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict for {index macro} $macros {
    set keep [$macro getBBox]
    if {[um [$box xMax]] > [um [$keep xMin]] - $halo && [um [$box xMin]] < [um [$keep xMax]] + $halo &&
        [um [$box yMax]] > [um [$keep yMin]] - $halo && [um [$box yMin]] < [um [$keep yMax]] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        puts "check-floorplan: [plain [$inst getName]] lies within $halo um of [plain [$macro getName]]"
      }
    }
  }
}
check {$intruders == 0} "$intruders cells lie on macros or in their halos"

# Pins: side, stretch of the edge and layer
set third [expr {$die_width / 3.0}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  check {[llength $pins] == 1} "port $name has [llength $pins] pins"
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  check {$layer in {Metal1 Metal2 Metal3 Metal4 Metal5}} "port $name is on $layer"
  if {[string match lane_* $name]} {
    check {abs($y - $die_height) < 1.0 && $x >= $third && $x <= 2.0 * $third} "port $name is not in the north edge's centre third"
  } elseif {[string match axis_* $name]} {
    check {$y < 1.0 && $x >= $third && $x <= 2.0 * $third} "port $name is not in the south edge's centre third"
  } elseif {[string match ring_out_* $name]} {
    set mouth [expr {($y >= [lindex $channel_a 0] && $y <= [lindex $channel_a 1]) || ($y >= [lindex $channel_b 0] && $y <= [lindex $channel_b 1])}]
    check {abs($x - $die_width) < 1.0 && $mouth} "port $name is not at an east channel mouth"
  } else {
    set mouth [expr {($y >= [lindex $channel_a 0] && $y <= [lindex $channel_a 1]) || ($y >= [lindex $channel_b 0] && $y <= [lindex $channel_b 1])}]
    check {$x < 1.0 && $mouth} "port $name is not at a west channel mouth"
  }
}

# Routing layers in the flow's settings and in the layout
set settings [open flow/setup.tcl]
set text [read $settings]
close $settings
check {[regexp {set max_routing_layer Metal5\M} $text]} "the flow routes signals above Metal5"

# Supply taps: five a rail on a TopMetal2 strap of the rail's own net, at
# 10, 30, 50, 70 and 90% of the width, VDD just north of the centre line
# and VSS just south
set configuration signoff/yardarm_dsb.toml
set stream [open $configuration]
set toml [read $stream]
close $stream
if {[regexp {include = \[([^\]]*)\]} $toml -> included]} {
  foreach path [regexp -all -inline {"[^"]+"} $included] {
    set path [string trim $path {"}]
    if {[file exists $path]} {
      set stream [open $path]
      append toml "\n" [read $stream]
      close $stream
    }
  }
}
set centre [expr {($core_bottom + $core_top) / 2.0}]
foreach rail {VDD VSS} {
  if {![regexp "sources\\.$rail = \\\[(\[^\n\]*)\\\]\n" $toml -> list]} {
    check 0 "no sources for $rail in $configuration or its includes"
    continue
  }
  set points [regexp -all -inline {\["TopMetal2", ([0-9.]+), ([0-9.]+)\]} $list]
  check {[llength $points] == 15} "$rail has [expr {[llength $points] / 3}] TopMetal2 sources, expected 5"
  set straps {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      lappend straps [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  set nearest {}
  foreach strap $straps {
    lassign $strap x1 y1 x2 y2
    if {$rail eq "VDD" && $y1 >= $centre} {
      lappend nearest $y1
    } elseif {$rail eq "VSS" && $y2 <= $centre} {
      lappend nearest [expr {-$y2}]
    }
  }
  set nearest [lindex [lsort -real $nearest] 0]
  set share 10
  foreach {match x y} $points {
    check {abs($x - $share / 100.0 * $die_width) < 0.5} "$rail source at x $x is not at $share% of the width"
    set on_strap 0
    foreach strap $straps {
      lassign $strap x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set on_strap 1
        set edge [expr {$rail eq "VDD" ? $y1 : -$y2}]
        check {$nearest ne "" && abs($edge - $nearest) < 0.01} "$rail source at $x $y is not on the strap nearest the centre line"
      }
    }
    check {$on_strap} "$rail source at $x $y lies on no TopMetal2 wire of $rail"
    if {$rail eq "VDD"} {
      check {$y > $centre} "VDD source at $x $y is not north of the centre line"
    } else {
      check {$y < $centre} "VSS source at $x $y is not south of the centre line"
    }
    incr share 20
  }
}

# Scan chains: sixteen, balanced within one flop, every scan flop on
# exactly one, none ending on a synchronizer
set stream [open $::env(FLOORPLAN_CHAINS)]
set lengths {}
set members {}
set tails {}
set chain ""
while {[gets $stream line] >= 0} {
  if {[regexp {^chain ([0-9]+) } $line -> chain]} {
    dict set lengths $chain 0
  } elseif {[regexp {^  lockup } $line]} {
    continue
  } elseif {[regexp {^  (\S+) (\S+)$} $line -> flop clock]} {
    dict incr lengths $chain
    dict incr members $flop
    dict set tails $chain $flop
  }
}
close $stream
set counts [dict values $lengths]
check {[dict size $lengths] == 16} "[dict size $lengths] chains, expected 16"
if {[llength $counts]} {
  set longest [tcl::mathfunc::max {*}$counts]
  set shortest [tcl::mathfunc::min {*}$counts]
  puts "check-floorplan: chains of $shortest to $longest flops"
  check {$longest - $shortest <= 1} "chains differ by [expr {$longest - $shortest}] flops"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    incr scan_flops
    set name [plain [$inst getName]]
    check {[dict exists $members $name] && [dict get $members $name] == 1} "scan flop $name is not on exactly one chain"
  }
}
check {$scan_flops == [dict size $members]} "the chains hold [dict size $members] flops, the layout $scan_flops"
if {[file exists $::env(FLOORPLAN_SYNCHRONIZERS)]} {
  set stream [open $::env(FLOORPLAN_SYNCHRONIZERS)]
  set synchronizers [split [string trim [read $stream]] "\n"]
  close $stream
  dict for {chain flop} $tails {
    foreach sync $synchronizers {
      check {[string first "$sync." $flop] != 0} "chain $chain ends on synchronizer $sync"
    }
  }
} else {
  check 0 "no list of synchronizers at $::env(FLOORPLAN_SYNCHRONIZERS)"
}

if {$faults} {
  puts "check-floorplan: $faults of $checked checks failed"
  exit 1
}
puts "check-floorplan: all $checked checks passed"
