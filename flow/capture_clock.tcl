# Capture clock nodes

# Each macro has a clock node of its own: a buffer (capture_node) that
# drives the capture registers' clock gate directly and the macro's A_CLK
# and A_BIST_CLK through a delay chain (macro_clock_delay). A chain ahead
# of the node (capture_node_delay) sets when both arrive. The capture
# registers are clocked a planned offset after the macro, and the macro at
# the earliest arrival of the other sinks of clk, less a small lead, so
# that the offset stays inside the domain's skew window. Times are at the
# slow corner in func, midway between the early and late arrival, so
# without OCV. Sizing stops within the tolerance, and a cell may pass its
# target by the allowance, which is kept a little above the tolerance so
# that the shortest cell (0.08 ns) can still mend an error of 0.05 ns.
set capture_offset 0.40
set macro_lead 0.02
set offset_tolerance 0.02
set offset_allowance 0.03
set offset_scene func_slow
set raise_reach 250
set offset_cells {}

proc clock_arrival {pin} {
  with_output_to_variable text {
    report_arrival -scene $::offset_scene -digits 4 $pin
  }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "capture offsets: no clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc capture_macros {} {
  lsort -dictionary [lmap pin [get_pins -hierarchical */A_CLK] {
    string range [get_full_name $pin] 0 end-[string length .u_macro/A_CLK]
  }]
}

# Earliest sink of clk outside the macros and capture registers
proc earliest_other_sink {} {
  set earliest ""
  foreach pin [all_registers -clock clk -clock_pins] {
    set name [get_full_name $pin]
    if {[string match *capture_q* $name] || [string match *u_macro/* $name]} {
      continue
    }
    set arrival [clock_arrival $pin]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
      set earliest_name $name
    }
  }
  puts [format "clock: earliest other sink %s at %.3f ns" $earliest_name $earliest]
  return $earliest
}

# Pick the longest cell that passes the missing time by no more than the
# allowance; the delays are the cells' own at a light load
proc next_delay_cell {missing} {
  foreach {cell delay} {sg13g2_dlygate4sd3_1 0.62 sg13g2_dlygate4sd2_1 0.34 sg13g2_dlygate4sd1_1 0.26 sg13g2_buf_2 0.12 sg13g2_buf_1 0.08} {
    if {$delay <= $missing + $::offset_allowance} {
      return $cell
    }
  }
  return ""
}

proc add_delay {cell pins name} {
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -load_pins_on_diff_nets \
    -buffer_name $name -net_name ${name}_net]
  lappend ::offset_cells $buffer
  if {$::offset_estimate} {
    estimate_parasitics -placement
  }
  return $buffer
}

# Chain cells named NAME that drive PIN, nearest first
proc chain_cells {block pin_name name} {
  set cells {}
  set iterm [$block findITerm $pin_name]
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match ${name}* [$driver getName]]} {
      break
    }
    lappend cells $driver
    set iterm [$driver findITerm A]
  }
  return $cells
}

# Take a buffer out: its loads go to its input net, which is returned
proc remove_chain_cell {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach object [list $inst $input $output] {
    $object setDoNotTouch 0
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return $input
}

# Hang the node on earlier nets of the tree while its capture registers
# come later than the target, as long as the earlier net has room for
# one more load under the fanout limit of 8 and its driver lies within
# raise_reach (um) of the node. A longer new wire loads a net high in the
# tree and delays every other sink under it, which the node's own arrival
# does not show, and on routed wires the new connection has no parasitics
# until it is routed. A tree buffer left with no load is removed. The
# names of the nets that changed are returned.
proc raise_node {block node_name capture_pins target} {
  set changed {}
  set node_driver [$block findInst $node_name]
  while {[mean_arrival $capture_pins] - $target > $::offset_tolerance} {
    set input [$node_driver findITerm A]
    set net [$input getNet]
    set tree_driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tree_driver [$iterm getInst]
      }
    }
    if {$tree_driver eq "" || ![string match sg13g2_buf_* [[$tree_driver getMaster] getName]]} {
      break
    }
    set parent [[$tree_driver findITerm A] getNet]
    if {$parent eq "NULL" || [llength [$parent getBTerms]] > 0} {
      break
    }
    set loads 0
    foreach iterm [$parent getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads >= 8} {
      break
    }
    lassign [$node_driver getLocation] node_x node_y
    set parent_driver ""
    foreach iterm [$parent getITerms] {
      if {[$iterm isOutputSignal]} {
        set parent_driver [$iterm getInst]
      }
    }
    if {$parent_driver eq ""} {
      break
    }
    lassign [$parent_driver getLocation] parent_x parent_y
    set reach [expr {(abs($parent_x - $node_x) + abs($parent_y - $node_y)) / double([$block getDbUnitsPerMicron])}]
    if {$reach > $::raise_reach} {
      puts [format "clock: node %s stays, the driver of %s is %.0f um away" $node_name [$parent getName] $reach]
      break
    }
    $net setDoNotTouch 0
    $input disconnect
    $input connect $parent
    lappend changed [$parent getName]
    set left 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr left
      }
    }
    if {$left == 0} {
      puts "clock: removed [$tree_driver getName], left with no load"
      odb::dbInst_destroy $tree_driver
      odb::dbNet_destroy $net
    } else {
      lappend changed [$net getName]
    }
    if {$::offset_estimate} {
      estimate_parasitics -placement
    }
    puts [format "clock: node %s moved up the tree, capture registers at %.3f ns" $node_name [mean_arrival $capture_pins]]
  }
  return $changed
}

# Size the chains of one macro: the macro's chain until the offset is
# within tolerance, then the node's chain until the macro meets the
# earliest other sink
proc tune_macro {macro node_name earliest} {
  set macro_pins [get_pins [list $macro.u_macro/A_CLK $macro.u_macro/A_BIST_CLK]]
  set capture_pins [get_pins $macro.capture_q*/CLK]
  set start_macro [clock_arrival [lindex $macro_pins 0]]
  set start_offset [expr {[mean_arrival $capture_pins] - $start_macro}]

  # Bring the capture registers down to their target first
  set macro_target [expr {$earliest - $::macro_lead}]
  set changed [raise_node [ord::get_db_block] $node_name $capture_pins [expr {$macro_target + $::capture_offset}]]

  set added 0
  set offset $start_offset
  while {$offset - $::capture_offset > $::offset_tolerance && $added < 4} {
    set cell [next_delay_cell [expr {$offset - $::capture_offset}]]
    if {$cell eq ""} {
      break
    }
    add_delay $cell $macro_pins macro_clock_delay
    incr added
    set offset [expr {[mean_arrival $capture_pins] - [clock_arrival [lindex $macro_pins 0]]}]
  }

  set node_added 0
  set macro_arrival [clock_arrival [lindex $macro_pins 0]]
  while {$macro_target - $macro_arrival > $::offset_tolerance && $node_added < 4} {
    set cell [next_delay_cell [expr {$macro_target - $macro_arrival}]]
    if {$cell eq ""} {
      break
    }
    add_delay $cell [get_pins $node_name/A] capture_node_delay
    incr node_added
    set macro_arrival [clock_arrival [lindex $macro_pins 0]]
  }

  set offset [expr {[mean_arrival $capture_pins] - $macro_arrival}]
  puts [format "clock: capture offset %-26s A_CLK %.3f -> %.3f ns, offset %.3f -> %.3f ns, %d macro and %d node cells" \
    $macro $start_macro $macro_arrival $start_offset $offset $added $node_added]
  return $changed
}

# Keep the nodes and chains from repair
proc hold_offset_cells {} {
  foreach cell $::offset_cells {
    set_dont_touch $cell
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  }
}
