# TAP ECO patch

source flow/setup.tcl
source eco/settings.tcl
source eco/common.tcl
set reports $build/reports
file mkdir $reports

read_db $::env(ECO_BASE)/7_final.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Keep the release's cells with their places for the later stages
write_base_cells $build/base_cells.txt

# Index the registers by their name without the synthesis suffix
set registers [dict create]
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    dict set registers [lindex [split [$inst getName] "\$"] 0] $inst
  }
}

# Read the patch
set leaves [dict create]
set commands {}
set stream [open $build/patch/patch.tcl]
while {[gets $stream line] >= 0} {
  if {[lindex $line 0] eq "leaf"} {
    dict set leaves [lindex $line 1] [lrange $line 2 end]
  } else {
    lappend commands $line
  }
}
close $stream
puts "eco: patch of [llength $commands] edits on [dict size $leaves] leaf nets"

# The scan chains must stay as they are, so no scan flop may change
foreach command $commands {
  lassign $command kind base
  if {$kind in {rewire remove swap} && [regexp {^sg13g2_sdf} [[[dict get $registers $base] getMaster] getName]]} {
    error "eco: $base is on a scan chain"
  }
}

# Collect the clock nets that the re-clocked registers leave
set reclocked {}
foreach command $commands {
  lassign $command kind base pin
  if {$kind eq "rewire" && $pin eq "CLK"} {
    lappend reclocked [dict get $registers $base]
  }
}

# Count the loads of a net that need its signal, diodes and loose cells aside
proc net_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_passive [$iterm getInst]]} {
      incr count
    }
  }
  return $count
}

# Follow a clock net up through its tree's buffers to the port
proc clock_path {net} {
  set path [list $net]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      return $path
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend path $net
  }
}

# Count the pins that each leaf is to drive
set uses [dict create]
dict for {label leaf} $leaves {
  dict set uses $label [regexp -all "\\{leaf:$label\\}" [join $commands]]
}

# A clock tree's leaf net drives register clocks and nothing else
proc is_leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && !([is_register [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK")} {
      return 0
    }
  }
  return 1
}

# Pick the layout's net for each leaf. A clock leaf that feeds new gates
# takes the deepest tree net above every re-clocked register, so that the
# new branch starts where their old branches parted. A new register on the
# old edge takes the nearest leaf net of the tree, and a data leaf the
# nearest net, each with room for the loads it gains or else the one that
# falls least short.
set chosen [dict create]
dict for {label leaf} $leaves {
  lassign $leaf kind anchors
  set candidates [lrange $leaf 2 end]
  set net ""
  if {$kind eq "clock"} {
    set paths [lmap inst $reclocked {clock_path [[$inst findITerm CLK] getNet]}]
    foreach candidate [lindex $paths 0] {
      set common 1
      foreach path $paths {
        if {$candidate ni $path} {
          set common 0
        }
      }
      if {$common && [$candidate getName] in $candidates} {
        set net $candidate
        break
      }
    }
    if {$net eq ""} {
      error "eco: no common tree net above the re-clocked registers for $label"
    }
  } else {
    set sinks_only [expr {$kind eq "sink"}]
    set points [lmap base $anchors {
      if {![dict exists $registers $base]} continue
      [dict get $registers $base] getLocation
    }]
    lassign [centre $points] x y
    set best ""
    foreach name $candidates {
      set candidate [$block findNet $name]
      if {$sinks_only && ![is_leaf_net $candidate]} {
        continue
      }
      set distance 1e12
      foreach iterm [$candidate getITerms] {
        lassign [[$iterm getInst] getLocation] ix iy
        set distance [expr {min($distance, abs($ix - $x) + abs($iy - $y))}]
      }
      set room [expr {$eco_leaf_fanout - [net_loads $candidate]}]
      set short [expr {max(0, [dict get $uses $label] - max($room, 0))}]
      set score [list $short $distance]
      if {$best eq "" || [lindex $score 0] < [lindex $best 0] ||
          ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
        set best $score
        set net $candidate
      }
    }
  }
  dict set chosen $label $net
}

# Resolve a reference of the patch to a net, creating the patch's own nets
set created_nets {}
proc patch_net {reference} {
  global block chosen created_nets
  lassign [split $reference :] kind name
  switch $kind {
    leaf {
      return [dict get $chosen $name]
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        lappend created_nets $net
      } elseif {$net ni $created_nets} {
        error "eco: the patch's net $name is already in the layout"
      }
      return $net
    }
    default {
      error "eco: cannot resolve $reference"
    }
  }
}

set touched [dict create]
set lost {}
set added_cells {}
set rewired {}

# Add the cone cells and the new registers
foreach command $commands {
  set kind [lindex $command 0]
  if {$kind ni {cell add}} {
    continue
  }
  lassign $command kind name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
    error "eco: cannot add $name of $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin reference} [lrange $command 3 end] {
    set net [patch_net $reference]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }
  lappend added_cells $inst
}

# Rewire the pins of the changed registers
foreach command $commands {
  lassign $command kind base pin reference
  if {$kind ne "rewire"} {
    continue
  }
  set iterm [[dict get $registers $base] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  set net [patch_net $reference]
  $iterm connect $net
  dict set touched [$old getName] $old
  dict set touched [$net getName] $net
  lappend lost $old
  lappend rewired "[[$iterm getInst] getName]/$pin [$old getName] -> [$net getName]"
}

# Drive the changed outputs from their new cones, at the input of the
# port's buffer
foreach command $commands {
  lassign $command kind port pin reference
  if {$kind ne "output"} {
    continue
  }
  set net [[$block findBTerm $port] getNet]
  set buffer ""
  while {[set driver [$net getFirstOutput]] ne "NULL" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set net [[$buffer findITerm A] getNet]
  }
  if {$buffer eq ""} {
    error "eco: output $port has no buffer"
  }
  set iterm [$buffer findITerm A]
  set old [$iterm getNet]
  $iterm disconnect
  set net [patch_net $reference]
  $iterm connect $net
  dict set touched [$old getName] $old
  dict set touched [$net getName] $net
  lappend lost $old
  lappend rewired "[$buffer getName]/A [$old getName] -> [$net getName] (output $port)"
}

# Remove the registers that the new netlist no longer has
set removed_cells {}
foreach command $commands {
  lassign $command kind base
  if {$kind ne "remove"} {
    continue
  }
  set inst [dict get $registers $base]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
      lappend lost $net
    }
  }
  lappend removed_cells "[$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
}

# Sweep the cells left without loads, and the nets left without pins
set destroyed_nets {}
while {[llength $lost]} {
  set net [lindex $lost 0]
  set lost [lrange $lost 1 end]
  if {[lsearch -exact $destroyed_nets $net] >= 0 || [net_loads $net] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[is_register $inst] || [[$inst getMaster] isBlock] || [regexp {slgcp} [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        dict set touched [$input getName] $input
        lappend lost $input
      }
    }
    lappend removed_cells "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend removed_cells "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
  }
  dict unset touched [$net getName]
  lappend destroyed_nets $net
  odb::dbNet_destroy $net
}

# Every touched net must keep its driver, and loses its wire for the router
set dangling 0
dict for {name net} $touched {
  if {[net_loads $net] > 0 && [$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]] == 0} {
    puts "eco: net $name has loads and no driver"
    incr dangling
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {$dangling} {
  error "eco: $dangling nets without a driver"
}
global_connect

# Write the patch list
set report [open $reports/eco_patch.txt w]
puts $report "Cells added ([llength $added_cells]):"
foreach inst $added_cells {
  puts $report "  [$inst getName] [[$inst getMaster] getName]"
}
puts $report "\nCells removed ([llength $removed_cells]):"
foreach entry $removed_cells {
  puts $report "  $entry"
}
puts $report "\nPins rewired ([llength $rewired]):"
foreach entry $rewired {
  puts $report "  $entry"
}
puts $report "\nLeaf nets ([dict size $chosen]):"
dict for {label net} $chosen {
  puts $report "  $label [$net getName]"
}
puts $report "\nNets touched ([dict size $touched]), of which [llength $created_nets] are new:"
foreach name [lsort [dict keys $touched]] {
  puts $report "  $name"
}
close $report
puts "eco: [llength $added_cells] cells added, [llength $removed_cells] removed, [llength $rewired] pins rewired"
puts "eco: [dict size $touched] nets touched, [llength $created_nets] of them new, [llength $destroyed_nets] nets removed"

write_db $build/2_patch.odb
puts "eco: wrote $build/2_patch.odb"
