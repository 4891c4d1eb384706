# Capture clock nodes after the tree

source flow/capture_clock.tcl
set offset_estimate 1
set earliest [earliest_other_sink]
set block [ord::get_db_block]

foreach macro [capture_macros] {
  # Give the gate a node of its own
  set gate_pin [get_pins $macro.u_capture_gate.u_cell/CLK]
  set node_driver [add_delay sg13g2_buf_4 $gate_pin capture_node]
  set node [[$block findITerm $macro.u_capture_gate.u_cell/CLK] getNet]

  # Move the macro's clock pins onto the node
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

  # Drop a tree buffer that is left with no load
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

  tune_macro $macro [get_full_name $node_driver] $earliest
}

hold_offset_cells
detailed_placement
puts "clock: [llength $offset_cells] capture offset cells"
