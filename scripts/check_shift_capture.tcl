# Shift capture between clk and ring_clk

source flow/setup.tcl

set netlist $build/7_final.v
set sdc constraints/${design}_shift.sdc

# Read the netlist and the shift constraints
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_verilog $netlist
link_design $design
read_sdc $sdc
puts "check: shift capture on $netlist with $sdc, ideal clocks and no parasitics"

proc finite {slack} {
  expr {[string is double -strict $slack] && abs($slack) < 1.0e6}
}

# Worst slack of each endpoint by name, or nothing where no path is found.
# The pins are kept by name in endpoints.
proc endpoint_slacks {from to delay} {
  set found {}
  foreach end [find_timing_paths -from $from -to $to -path_delay $delay -unconstrained \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    dict set ::endpoints $name $pin
    dict set found $name [get_property $end slack]
  }
  return $found
}
set endpoints {}

# Find the ring_clk registers whose functional D input a clk register reaches
set clk_pins [get_pins -of_objects [all_registers -clock clk -edge_triggered -cells] -filter "name == CLK"]
set ring_registers [all_registers -clock ring_clk -edge_triggered -cells]
set ring_inputs [get_pins -of_objects $ring_registers -filter "name == D"]
set setup [endpoint_slacks $clk_pins $ring_inputs max]
set hold [endpoint_slacks $clk_pins $ring_inputs min]
set captures [lsort [dict keys $setup]]
if {[llength $captures] == 0} {
  puts "check: shift capture FAIL, no path from a clk register reaches the D input of any of [llength $ring_registers] ring_clk registers"
  exit 1
}
puts "check: shift capture, [llength $captures] of [llength $ring_registers] ring_clk registers take D from clk registers, such as [lindex $captures 0]"

# Require setup and hold on every capture path, so that the two clocks are
# timed together and not bounded as asynchronous
set untimed 0
set worst_setup ""
set worst_hold ""
foreach pin $captures {
  set setup_slack [dict get $setup $pin]
  set hold_slack [expr {[dict exists $hold $pin] ? [dict get $hold $pin] : "none"}]
  if {![finite $setup_slack] || ![finite $hold_slack]} {
    puts "check: shift capture untimed $pin, setup $setup_slack, hold $hold_slack"
    incr untimed
    continue
  }
  if {$worst_setup eq "" || $setup_slack < [lindex $worst_setup 0]} {
    set worst_setup [list $setup_slack $pin]
  }
  if {$worst_hold eq "" || $hold_slack < [lindex $worst_hold 0]} {
    set worst_hold [list $hold_slack $pin]
  }
}
if {$worst_setup ne ""} {
  puts [format "check: shift capture from clk, setup %.3f ns at %s, hold %.3f ns at %s" \
    [lindex $worst_setup 0] [lindex $worst_setup 1] [lindex $worst_hold 0] [lindex $worst_hold 1]]
}

# The kit's scan flop times D whatever its scan enable holds, because its
# setup and hold arcs on D carry no condition. A capture is therefore only
# timed as a capture where scan_en itself is timed to the flop's SCE pin,
# which case analysis on scan_en would remove.
set capture_cells [get_cells -of_objects [lmap name $captures {dict get $endpoints $name}]]
set enable_pins [get_pins -of_objects $capture_cells -filter "name == SCE"]
set enable_setup [endpoint_slacks [get_ports scan_en] $enable_pins max]
set enable_hold [endpoint_slacks [get_ports scan_en] $enable_pins min]
set enabled 0
foreach pin $enable_pins {
  set name [get_full_name $pin]
  if {[dict exists $enable_setup $name] && [dict exists $enable_hold $name]
      && [finite [dict get $enable_setup $name]] && [finite [dict get $enable_hold $name]]} {
    incr enabled
  }
}
puts "check: shift capture, scan_en timed to the SCE pin of $enabled of [llength $enable_pins] capture registers with one"

if {$untimed || $enabled < [llength $enable_pins]} {
  puts "check: shift capture FAIL, $untimed of [llength $captures] capture paths from clk into ring_clk lack setup or hold, and scan_en is timed to $enabled of [llength $enable_pins] scan enables"
  exit 1
}
puts "check: shift capture PASS, [llength $captures] capture paths from clk into ring_clk timed in shift"
