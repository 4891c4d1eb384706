# TAP ECO procedures

proc is_register {inst} {
  regexp {^sg13g2_(s?df|dl[lh])} [[$inst getMaster] getName]
}

# Diodes, and cells whose outputs drive nothing, need no signal
proc is_passive {inst} {
  set master [$inst getMaster]
  if {[regexp {antenna} [$master getName]]} {
    return 1
  }
  if {[is_register $inst] || [$master isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc centre {points} {
  if {![llength $points]} {
    set box [[ord::get_db_block] getCoreArea]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# The release's cells that survive the patch: name, master, place and
# placement status
proc write_base_cells {file} {
  set stream [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $stream [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  close $stream
}

proc read_base_cells {file} {
  set cells [dict create]
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    dict set cells [lindex $line 0] [lrange $line 1 end]
  }
  close $stream
  return $cells
}

# Lock the release's cells for legalization, so that only new ones move
proc lock_base_cells {cells} {
  set locked 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $cells [$inst getName]] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setPlacementStatus LOCKED
      incr locked
    }
  }
  return $locked
}

proc unlock_base_cells {cells} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [lindex [dict get $cells $name] 4]
    }
  }
}

# Compare the design with the release: cells added, removed, resized and
# moved
proc compare_base_cells {cells} {
  set present [dict create]
  set added 0
  set resized 0
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      incr added
      continue
    }
    dict set present $name 1
    lassign [dict get $cells $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    }
    if {[list $x $y] ne [$inst getLocation]} {
      incr moved
    }
  }
  return [list $added [expr {[dict size $cells] - [dict size $present]}] $resized $moved]
}

# Take out the fill under the given cells, widened by the window, where
# the legalizer needs sites for them. The region bounds the search.
proc clear_fill {cells region window} {
  lassign $region left bottom right top
  set nearby {}
  foreach filler [[ord::get_db_block] getInsts] {
    if {[[$filler getMaster] getType] eq "CORE_SPACER"} {
      set box [$filler getBBox]
      if {[$box xMax] > $left - $window && [$box xMin] < $right + $window &&
          [$box yMax] > $bottom - $window && [$box yMin] < $top + $window} {
        lappend nearby $filler [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set fillers [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    foreach {filler fill_box} $nearby {
      lassign $fill_box fill_left fill_bottom fill_right fill_top
      if {$fill_right > [$box xMin] - $window && $fill_left < [$box xMax] + $window &&
          $fill_top > [$box yMin] - $window && $fill_bottom < [$box yMax] + $window} {
        dict set fillers $filler 1
      }
    }
  }
  foreach filler [dict keys $fillers] {
    odb::dbInst_destroy $filler
  }
  return [dict size $fillers]
}
