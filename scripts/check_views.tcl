# Port timing of a view or of the flat block

# One mode at one corner a session. VIEW_CHECK_SIDE is "flat" for the
# routed netlist with its SPEF, or "model" for the Liberty view VIEW_LIB
# in a wrapper. Both sides measure every port with zero external delay
# against propagated clocks at the clock ports, so that the two tables
# compare arc for arc.
set design yardarm_dsb
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set side $::env(VIEW_CHECK_SIDE)
set table_file $::env(VIEW_CHECK_TABLE)
set_thread_count $::env(THREADS)
lassign [split $::env(VIEW) _] mode corner

set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}
}

# Ports by clock
set port_clocks {
  clk      {lane_data[*] lane_valid[*] lane_start[*] axis_tready scan_en scan_in[*]
            axis_tdata[*] axis_tvalid axis_tlast axis_tuser[*] axis_tid[*] scan_out[*]}
  ring_clk {ring_in_data[*] ring_in_frame ring_out_data[*] ring_out_frame}
  tck      {tms tdi tdo tdo_en}
}

# Copy the block's port declarations into a wrapper around one instance
proc write_wrapper {netlist wrapper} {
  set in [open $netlist]
  set declarations {}
  set names {}
  set started 0
  while {[gets $in line] >= 0} {
    if {[regexp {^module } $line]} {
      set started 1
      continue
    }
    if {!$started} {
      continue
    }
    if {[regexp {^\s*(input|output|inout)\s+(\[[0-9:]+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[regexp {^\s*(wire|sg13g2_|RM_)} $line]} {
      break
    }
  }
  close $in
  set out [open $wrapper w]
  puts $out "module ${::design}_wrapper ([join $names {, }]);"
  puts $out [join $declarations "\n"]
  set connections {}
  foreach name $names {
    lappend connections ".$name\($name\)"
  }
  puts $out "  $::design u_block ([join $connections {, }]);"
  puts $out "endmodule"
  close $out
}

# Leave the port drivers out, as the views are written
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}

# Load one side
if {$side eq "flat"} {
  foreach library [dict get $libraries $corner] {
    read_liberty $platform/lib/$library.lib
  }
  read_verilog $build/7_final.v
  link_design $design

  set ::clock_tree_built 1
  read_sdc constraints/${design}_$mode.sdc
} else {
  read_liberty $::env(VIEW_LIB)
  set wrapper [file rootname $table_file].v
  write_wrapper $build/7_final.v $wrapper
  read_verilog $wrapper
  link_design ${design}_wrapper

  # Take the clocks as the flat side read them from the mode
  set periods [open [file rootname $::env(VIEW_CHECK_FLAT)].clocks]
  while {[gets $periods line] >= 0} {
    lassign $line name period
    create_clock -name $name -period $period [get_ports $name]
  }
  close $periods

  # Propagate the clocks, or the view's clock tree arcs are taken off
  # every arc as ideal insertion delay
  set_propagated_clock [all_clocks]

  # Time the view as the chip will, with the same loads and derates. The
  # view's delay arcs carry no derate, and its setup and hold arcs already
  # hold the block's own.
  read_sdc constraints/electrical.sdc
}

# Measure with zero external delay in both sessions. The
# flat side keeps the mode's derates and case analysis, which the view
# holds too, and drops the clock uncertainty, which the view leaves to
# the chip.
set ports {}
dict for {clock names} $port_clocks {
  foreach port [get_ports $names] {
    lappend ports $port $clock
  }
  set_clock_uncertainty 0 [get_clocks $clock]
}
foreach {port clock} $ports {
  if {[get_property $port direction] eq "input"} {
    unset_input_delay $port
    set_input_delay 0 -clock $clock $port
  } else {
    unset_output_delay $port
    set_output_delay 0 -clock $clock $port
  }
}
if {$mode eq "shift"} {
  set_clock_groups -asynchronous -group {clk ring_clk} -group tck
} else {
  set_clock_groups -asynchronous -group clk -group ring_clk -group tck
}

# Write down the clocks for the model side
if {$side eq "flat"} {
  set periods [open [file rootname $table_file].clocks w]
  foreach clock [all_clocks] {
    puts $periods "[get_name $clock] [get_property $clock period]"
  }
  close $periods
  read_spef $build/7_final.spef
}

# Take the worst path of one port and turn its slack into the arc value
proc port_arc {port delay} {
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
  }
  set end [lindex $ends 0]
  if {$end eq "" || [$end is_unconstrained]} {
    return none
  }
  set slack [expr {[$end slack] * 1e9}]
  set edge [expr {[$end target_clk_time] * 1e9}]
  switch -- $direction/$delay {
    input/max  {return [expr {$edge - $slack}]}
    input/min  {return [expr {-$slack - $edge}]}
    output/max {return [expr {$edge - $slack}]}
    output/min {return [expr {$slack + $edge}]}
  }
}

set table [open $table_file w]
foreach {port clock} $ports {
  set name [get_name $port]
  if {[get_property $port direction] eq "input"} {
    set arcs {setup max hold min}
  } else {
    set arcs {clock_to_out_max max clock_to_out_min min}
  }
  foreach {arc delay} $arcs {
    set value [port_arc $port $delay]
    if {$value ne "none"} {
      set value [format %.4f $value]
    }
    puts $table "$name $clock $arc $value"
  }
}
close $table
puts "check-views: $side $mode $corner, [expr {[llength $ports] / 2}] ports in $table_file"
