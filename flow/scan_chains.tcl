# Scan chain stitching

source flow/setup.tcl
load_stage 4_1_place

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set chain_count 16

# Follow a clock net back through buffers and clock gates to its port
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Net on an output pin, made if the pin has none
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Collect the scan flops with their places and clocks
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk ring_clk}} {
    error "scan: [$inst getName] is clocked by '$clock', which no chain shifts"
  }
  lappend flops [list $inst $x $y $clock]
}
set total [llength $flops]
if {$total < $chain_count} {
  error "scan: only $total scan flops"
}

# Chain lengths differ by one flop at most
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}

# Cut the die into eight strips of two chains each by x, then each strip
# into a north and a south region by y
set by_x [lsort -real -index 1 $flops]
set regions {}
set start 0
for {set strip 0} {$strip < $chain_count / 2} {incr strip} {
  set north_length [lindex $lengths [expr {2 * $strip}]]
  set south_length [lindex $lengths [expr {2 * $strip + 1}]]
  set members [lrange $by_x $start [expr {$start + $north_length + $south_length - 1}]]
  incr start [expr {$north_length + $south_length}]
  set by_y [lsort -real -decreasing -index 2 $members]
  lappend regions [lrange $by_y 0 [expr {$north_length - 1}]]
  lappend regions [lrange $by_y $north_length end]
}

# Walk each region in an even number of bands about 20 um high, turning
# at every band, so that a chain starts and ends at the west side of its
# region, nearest the scan ports. One clock follows the other, so that a
# chain changes clock at most once.
set ordered {}
foreach region $regions {
  set ys [lmap flop $region {lindex $flop 2}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set span [expr {[tcl::mathfunc::max {*}$ys] - $bottom + 1.0}]
  set bands [expr {max(2, 2 * int(round($span / 40.0)))}]
  set band [expr {$span / $bands}]
  set chain_order {}
  foreach clock {ring_clk clk} {
    set keyed {}
    foreach flop $region {
      lassign $flop inst x y flop_clock
      if {$flop_clock ne $clock} {
        continue
      }
      set row [expr {min($bands - 1, int(($y - $bottom) / $band))}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $flop]
    }
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend chain_order [lindex $item 2]
    }
  }
  lappend ordered $chain_order
}

set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set buffer_master [$db findMaster sg13g2_buf_2]

# Place a new cell on a flop's spot; placement spreads it later
proc place_beside {inst x y} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {int($x * $micron)}] [expr {int($y * $micron)}]
  $inst setPlacementStatus PLACED
}

# Detach an output port from its tie and the buffers behind it
proc free_output {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
    set upstream "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set input [$inst findITerm A]
      if {$input ne "NULL"} {
        set upstream [$input getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $upstream
  }
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

file mkdir $build/scan
set definition [open $build/scan/yardarm_dsb.chains w]
puts $definition "# design yardarm_dsb"
puts $definition "# chain scan_in scan_out length, then one element a line: instance clock, or lockup instance clock"
set lockups 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $ordered $chain]

  # Buffer the scan input into the head of the chain
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect [$in_port getNet]
  set previous_net [odb::dbNet_create $block "scan_chain_${chain}_in"]
  [$buffer findITerm X] connect $previous_net
  lassign [lindex $members 0] first_inst first_x first_y
  place_beside $buffer $first_x $first_y

  puts $definition "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
  set previous_clock ""
  set previous_inst ""
  set step 0
  foreach flop $members {
    lassign $flop inst x y clock

    # A lockup latch, open while the launching clock is low, holds the bit
    # for half a period where the chain passes to another clock
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$step"]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_${chain}_${step}_tie"]
      set high [odb::dbNet_create $block "scan_lockup_${chain}_${step}_high"]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_${step}_q"]
      [$latch findITerm Q] connect $previous_net
      place_beside $latch $x $y
      place_beside $tie $x $y
      puts $definition "  lockup [$latch getName] $previous_clock"
      incr lockups
    }

    [$inst findITerm SCD] connect $previous_net
    set previous_net [output_net $inst Q]
    set previous_clock $clock
    set previous_inst $inst
    puts $definition "  [string map {\\ {}} [$inst getName]] $clock"
    incr step
  }

  # Buffer the tail of the chain out to its port
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  free_output $out_port
  set out_net [odb::dbNet_create $block "scan_chain_${chain}_out"]
  $out_port connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm X] connect $out_net
  lassign [lindex $members end] last_inst last_x last_y
  place_beside $buffer $last_x $last_y
}
close $definition
puts "scan: $total flops in $chain_count chains of [lindex $lengths end] to [lindex $lengths 0], $lockups lockup latches"

# Tie the new cells to the supplies
global_connect

save_stage 4_2_scan
