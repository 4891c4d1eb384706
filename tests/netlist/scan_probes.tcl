#!/usr/bin/env tclsh
# Scan chain probes

if {[llength $argv] != 2} {
  puts stderr "usage: scan_probes.tcl CHAIN_FILE INCLUDE_FILE"
  exit 2
}
lassign $argv chain_file include_file

# Read the chain definition
set chains {}
set elements {}
set chain -1
set input [open $chain_file r]
while {[gets $input line] >= 0} {
  set words [regexp -inline -all {\S+} $line]
  if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
    continue
  }
  if {[lindex $words 0] eq "chain"} {
    lassign $words - chain scan_in scan_out length
    if {![regexp {^scan_in\[(\d+)\]$} $scan_in - in_bit] || ![regexp {^scan_out\[(\d+)\]$} $scan_out - out_bit]} {
      puts stderr "scan probes: chain $chain names ports $scan_in and $scan_out"
      exit 1
    }
    dict set chains $chain [list $in_bit $out_bit $length]
    set stage($chain) 0
    continue
  }
  if {$chain < 0} {
    puts stderr "scan probes: element before the first chain line: $line"
    exit 1
  }

  # A lockup latch passes its predecessor's bit on in the same cycle
  if {[lindex $words 0] eq "lockup"} {
    lappend elements [list $chain [expr {$stage($chain) - 1}] 1 [lindex $words 1]]
  } else {
    lappend elements [list $chain $stage($chain) 0 [lindex $words 0]]
    incr stage($chain)
  }
}
close $input

if {[dict size $chains] == 0} {
  puts stderr "scan probes: no chain in $chain_file"
  exit 1
}

# Write the include
proc sv_list {values} {
  return "'{[join $values {, }]}"
}

set chain_ids [lsort -integer [dict keys $chains]]
set in_bits {}
set out_bits {}
set lengths {}
set flops {}
foreach id $chain_ids {
  lassign [dict get $chains $id] in_bit out_bit length
  lappend in_bits $in_bit
  lappend out_bits $out_bit
  lappend lengths $length
  lappend flops $stage($id)
}

set probe_chain {}
set probe_stage {}
set probe_lockup {}
set probe_name {}
foreach element $elements {
  lassign $element id position lockup name
  lappend probe_chain [lsearch -exact $chain_ids $id]
  lappend probe_stage $position
  lappend probe_lockup $lockup
  lappend probe_name "\"[string map {\\ \\\\ \" \\\"} $name]\""
}

set output [open $include_file w]
puts $output "// Probes of $chain_file"
puts $output "localparam int CHAINS = [llength $chain_ids];"
puts $output "localparam int CHAIN_ID \[CHAINS\] = [sv_list $chain_ids];"
puts $output "localparam int CHAIN_IN_BIT \[CHAINS\] = [sv_list $in_bits];"
puts $output "localparam int CHAIN_OUT_BIT \[CHAINS\] = [sv_list $out_bits];"
puts $output "localparam int CHAIN_LENGTH \[CHAINS\] = [sv_list $lengths];"
puts $output "localparam int CHAIN_FLOPS \[CHAINS\] = [sv_list $flops];"
puts $output "localparam int PROBES = [llength $elements];"
puts $output "localparam int PROBE_CHAIN \[PROBES\] = [sv_list $probe_chain];"
puts $output "localparam int PROBE_STAGE \[PROBES\] = [sv_list $probe_stage];"
puts $output "localparam bit PROBE_LOCKUP \[PROBES\] = [sv_list $probe_lockup];"
puts $output "localparam string PROBE_NAME \[PROBES\] = [sv_list $probe_name];"
puts $output "wire \[PROBES-1:0\] probe_q;"
set index 0
foreach element $elements {
  puts $output "assign probe_q\[$index\] = dut.\\[lindex $element 3] .Q;"
  incr index
}
close $output

puts "scan probes: [llength $chain_ids] chains, [llength $elements] elements, written to $include_file"
