# TAP ECO timing

source flow/setup.tcl
load_scenes 7_final
read_spef $build/7_final.spef
set reports $build/reports
report_scenes

# Print the worst path of a set in every scene
proc report_worst {label delay args} {
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set paths [find_timing_paths -path_delay $delay -scenes $scene {*}$args]
    if {![llength $paths]} {
      puts [format "tck: %-30s %-11s %-5s no path" $label $scene $delay]
      continue
    }
    set path [lindex $paths 0]
    puts [format "tck: %-30s %-11s %-5s %8.3f  %s -> %s" $label $scene $delay [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Register paths of tck by launch and capture edge. The half-cycle paths
# run between the rising and the falling registers.
set rising [all_registers -rise_clock tck]
set falling [all_registers -fall_clock tck]
puts "tck: [llength $rising] rising-edge and [llength $falling] falling-edge registers"
foreach {label from to} [list "rising to falling" $rising $falling "falling to rising" $falling $rising \
    "rising to rising" $rising $rising "falling to falling" $falling $falling] {
  foreach delay {max min} {
    report_worst $label $delay -from $from -to $to
  }
}

# The TAP's ports and its asynchronous reset
report_worst "to tdo and tdo_en" max -to [get_ports {tdo tdo_en}]
report_worst "to tdo and tdo_en" min -to [get_ports {tdo tdo_en}]
report_worst "from tms and tdi" max -from [get_ports {tms tdi}]
report_worst "from tms and tdi" min -from [get_ports {tms tdi}]
report_worst "recovery of trst_n" max -from [get_ports trst_n]
report_worst "removal of trst_n" min -from [get_ports trst_n]

# Keep the worst paths in full
with_output_to_variable text {
  report_checks -path_delay max -scenes func_slow -from $rising -to $falling -digits 3
  report_checks -path_delay max -scenes func_slow -from $falling -to $rising -digits 3
  report_checks -path_delay min -scenes func_fast -from $rising -to $falling -digits 3
  report_checks -path_delay min -scenes func_fast -from $falling -to $rising -digits 3
  report_checks -path_delay max -scenes func_slow -to [get_ports tdo] -digits 3
  report_checks -path_delay max -scenes func_slow -from [get_ports trst_n] -digits 3
  report_clock_latency -clock tck -digits 3
}
set stream [open $reports/eco_tck_paths.txt w]
puts $stream $text
close $stream
