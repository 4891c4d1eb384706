# Capture register offsets

# Each macro's capture registers sit behind their own clock gate. A chain
# of delay cells on that gate's clock input clocks them a planned offset
# after the macro's A_CLK, because the macro's clock-to-output leaves no
# room for a balanced capture at 140 MHz. Times are at the slow corner in
# func, midway between the early and late arrival, so without OCV.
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

proc capture_arrival {macro} {
  set total 0.0
  set pins [get_pins $macro.capture_q*/CLK]
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Pick the longest cell that does not pass the offset by more than the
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
set macros [lsort -dictionary [lmap pin [get_pins -hierarchical */A_CLK] {
  string range [get_full_name $pin] 0 end-[string length .u_macro/A_CLK]
}]]

foreach macro $macros {
  set macro_arrival [clock_arrival [get_pins $macro.u_macro/A_CLK]]
  set gate_pin [get_pins $macro.u_capture_gate.u_cell/CLK]
  set offset [expr {[capture_arrival $macro] - $macro_arrival}]
  set start $offset

  # Add cells ahead of the gate until the offset is within tolerance
  set added 0
  while {$capture_offset - $offset > $offset_tolerance && $added < 4} {
    set cell [next_delay_cell [expr {$capture_offset - $offset}]]
    if {$cell eq ""} {
      break
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins $gate_pin \
      -buffer_name capture_offset -net_name capture_offset_net]
    lappend offset_cells $buffer
    incr added
    estimate_parasitics -placement
    set offset [expr {[capture_arrival $macro] - $macro_arrival}]
  }
  puts [format "clock: capture offset %-28s A_CLK %.3f ns, offset %.3f -> %.3f ns, %d cells" \
    $macro $macro_arrival $start $offset $added]
}

# Keep the chains from repair and legalize them
if {[llength $offset_cells]} {
  set_dont_touch $offset_cells
}
detailed_placement
puts "clock: [llength $offset_cells] capture offset cells"
