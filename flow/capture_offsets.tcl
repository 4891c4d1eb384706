# Capture register offsets

# Each macro gets a clock node of its own, built after the tree. The node
# drives the capture registers' clock gate directly and the macro's A_CLK
# and A_BIST_CLK through a delay chain, so that the capture registers are
# clocked a planned offset after the macro and both share the clock path
# up to the node. A chain ahead of the node puts every macro at the
# earliest arrival of the other sinks, so that the offset stays inside the
# domain's skew window. Times are at the slow corner in func, midway
# between the early and late arrival, so without OCV.
set capture_offset 0.40
set offset_tolerance 0.03
set offset_scene func_slow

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

# Pick the longest cell that passes the missing time by no more than the
# tolerance; the delays are the cells' own at a light load
proc next_delay_cell {missing} {
  foreach {cell delay} {sg13g2_dlygate4sd3_1 0.62 sg13g2_dlygate4sd2_1 0.34 sg13g2_dlygate4sd1_1 0.26 sg13g2_buf_2 0.12 sg13g2_buf_1 0.08} {
    if {$delay <= $missing + $::offset_tolerance} {
      return $cell
    }
  }
  return ""
}

set offset_cells {}
proc add_delay {cell pins name} {
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -load_pins_on_diff_nets \
    -buffer_name $name -net_name ${name}_net]
  lappend ::offset_cells $buffer
  estimate_parasitics -placement
  return $buffer
}

# Find the earliest sink of clk outside the macros and capture registers
set macros [lsort -dictionary [lmap pin [get_pins -hierarchical */A_CLK] {
  string range [get_full_name $pin] 0 end-[string length .u_macro/A_CLK]
}]]
set earliest ""
foreach pin [all_registers -clock clk -clock_pins] {
  set name [get_full_name $pin]
  if {[string match *capture_q* $name] || [string match *u_macro/* $name]} {
    continue
  }
  set arrival [clock_arrival $pin]
  if {$earliest eq "" || $arrival < $earliest} {
    set earliest $arrival
    set earliest_pin $name
  }
}
puts [format "clock: earliest other sink %s at %.3f ns" $earliest_pin $earliest]

foreach macro $macros {
  set block [ord::get_db_block]
  set gate_pin [get_pins $macro.u_capture_gate.u_cell/CLK]
  set macro_pins [get_pins [list $macro.u_macro/A_CLK $macro.u_macro/A_BIST_CLK]]
  set capture_pins [get_pins $macro.capture_q*/CLK]
  set start_macro [clock_arrival [lindex $macro_pins 0]]
  set start_capture [mean_arrival $capture_pins]

  # Give the gate a node of its own
  set node_driver [add_delay sg13g2_buf_4 $gate_pin capture_node]
  set node [[$block findITerm $macro.u_capture_gate.u_cell/CLK] getNet]

  # Move the macro's clock pins onto the node, and drop a tree buffer
  # that is left with no load
  set old_nets {}
  foreach pin_name {A_CLK A_BIST_CLK} {
    set iterm [$block findITerm $macro.u_macro/$pin_name]
    set old_net [$iterm getNet]
    if {$old_net ni $old_nets} {
      lappend old_nets $old_net
    }
    $iterm disconnect
    $iterm connect $node
  }
  foreach old_net $old_nets {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$old_net getBTerms]] > 0} {
      continue
    }
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      puts "clock: removed [$driver getName], whose only loads were $macro's clock pins"
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $old_net
  }
  estimate_parasitics -placement

  # Delay the macro until the offset is within tolerance
  set added 0
  set offset [expr {[mean_arrival $capture_pins] - [clock_arrival [lindex $macro_pins 0]]}]
  while {$offset - $capture_offset > $offset_tolerance && $added < 4} {
    set cell [next_delay_cell [expr {$offset - $capture_offset}]]
    if {$cell eq ""} {
      break
    }
    add_delay $cell $macro_pins macro_clock_delay
    incr added
    set offset [expr {[mean_arrival $capture_pins] - [clock_arrival [lindex $macro_pins 0]]}]
  }

  # Delay the node until the macro meets the earliest other sink
  set node_added 0
  set macro_arrival [clock_arrival [lindex $macro_pins 0]]
  while {$earliest - $macro_arrival > $offset_tolerance && $node_added < 4} {
    set cell [next_delay_cell [expr {$earliest - $macro_arrival}]]
    if {$cell eq ""} {
      break
    }
    add_delay $cell [get_pins [get_full_name $node_driver]/A] capture_node_delay
    incr node_added
    set macro_arrival [clock_arrival [lindex $macro_pins 0]]
  }

  set offset [expr {[mean_arrival $capture_pins] - $macro_arrival}]
  puts [format "clock: capture offset %-26s A_CLK %.3f -> %.3f ns, offset %.3f -> %.3f ns, %d macro and %d node cells" \
    $macro $start_macro $macro_arrival [expr {$start_capture - $start_macro}] $offset $added $node_added]
}

# Keep the nodes and chains from repair and legalize them
set_dont_touch $offset_cells
foreach cell $offset_cells {
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}
detailed_placement
puts "clock: [llength $offset_cells] capture offset cells"
