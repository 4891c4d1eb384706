# Capture clock chains on the routed wires

# The chains were sized on placement estimates, and routing moves the
# long tree nets more than the short chains. Take the chain cells out and
# size them again on the routed tree's extracted delays. The caller
# routes the nets named in retuned_nets again.
source flow/capture_clock.tcl
set offset_estimate 0
set earliest [earliest_other_sink]
set block [ord::get_db_block]
set retuned_nets {}

foreach macro [capture_macros] {
  set node_driver [lindex [chain_cells $block $macro.u_capture_gate.u_cell/CLK capture_node] 0]
  foreach object [list $node_driver [[$node_driver findITerm A] getNet] [[$node_driver findITerm X] getNet]] {
    $object setDoNotTouch 0
  }
  set removed 0
  foreach cell [concat [chain_cells $block $macro.u_macro/A_CLK macro_clock_delay] \
      [chain_cells $block [$node_driver getName]/A capture_node_delay]] {
    remove_chain_cell $cell
    incr removed
  }
  puts "clock: $macro, $removed chain cells taken out"
  lappend retuned_nets {*}[tune_macro $macro [$node_driver getName] $earliest]

  $node_driver setDoNotTouch 1
  [[$node_driver findITerm X] getNet] setDoNotTouch 1

  # Route the node's nets and the macro's clock net again
  foreach iterm [list [$node_driver findITerm A] [$node_driver findITerm X] [$block findITerm $macro.u_macro/A_CLK]] {
    lappend retuned_nets [[$iterm getNet] getName]
  }
}

hold_offset_cells
foreach cell $offset_cells {
  foreach pin [get_pins -of_objects $cell] {
    lappend retuned_nets [[[$block findITerm [get_full_name $pin]] getNet] getName]
  }
}
set retuned_nets [lsort -unique $retuned_nets]
puts "clock: [llength $offset_cells] chain cells sized again on routed wires, [llength $retuned_nets] nets to route"
