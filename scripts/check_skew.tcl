# Clock skew by domain

source flow/setup.tcl

set stage [expr {[info exists ::env(SKEW_STAGE)] ? $::env(SKEW_STAGE) : "7_final"}]
set limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.6}]
set clocks {clk ring_clk tck}

load_scenes $stage

# Time the stage's extracted wires, or its placement where it has none
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
} else {
  puts "check: skew of $stage on estimated wires, since it has no parasitics"
  estimate_parasitics -placement
}

# Take the derates off, so that the spread is the trees' own and not OCV
foreach mode $modes {
  set_mode $mode
  set_timing_derate -early 1.0 -cell_delay
  set_timing_derate -late 1.0 -cell_delay
  set_timing_derate -early 1.0 -net_delay
  set_timing_derate -late 1.0 -net_delay
}

# Read the earliest and latest arrival at every clock pin of a domain,
# registers, latches and macros alike
proc latency_range {scene clock} {
  with_output_to_variable text {
    report_clock_latency -scenes $scene -clock $clock -digits 4
  }
  set low ""
  set high ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> early late]} {
      if {$low eq "" || $early < $low} {
        set low $early
      }
      if {$high eq "" || $late > $high} {
        set high $late
      }
    }
  }
  return [list $low $high]
}

set failures 0
set worst 0.0
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  set_mode [lindex [split $scene _] 0]
  set ranges {}
  foreach clock $clocks {
    lassign [latency_range $scene $clock] low high
    if {$low eq ""} {
      puts "check: FAIL skew $scene $clock has no clock pins"
      incr failures
      continue
    }
    dict set ranges $clock [list $low $high]
    set skew [expr {$high - $low}]
    set worst [expr {max($worst, $skew)}]
    set verdict ok
    if {$skew > $limit} {
      set verdict FAIL
      incr failures
    }
    puts [format "check: skew %-11s %-8s latency %.3f to %.3f ns, skew %.3f ns %s" \
      $scene $clock $low $high $skew $verdict]
  }

  # Shift runs clk and ring_clk from one tester clock, so show their joint
  # spread too
  if {[string match shift_* $scene] && [dict exists $ranges clk] && [dict exists $ranges ring_clk]} {
    lassign [dict get $ranges clk] clk_low clk_high
    lassign [dict get $ranges ring_clk] ring_low ring_high
    set low [expr {min($clk_low, $ring_low)}]
    set high [expr {max($clk_high, $ring_high)}]
    puts [format "check: skew %-11s clk and ring_clk together %.3f ns (for information)" $scene [expr {$high - $low}]]
  }
}

# Name the intended offsets inside clk: each macro's capture registers
# are clocked after its A_CLK on purpose, and the spreads above include them
proc mean_arrival {scene pins} {
  set total 0.0
  foreach pin $pins {
    with_output_to_variable text {
      report_arrival -scene $scene -digits 4 $pin
    }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "check: no clk arrival at [get_full_name $pin] in $scene"
    }
    set total [expr {$total + ($early + $late) / 2.0}]
  }
  return [expr {$total / [llength $pins]}]
}

foreach scene {func_slow func_fast} {
  set_mode func
  foreach pin [lsort -dictionary [lmap macro_pin [get_pins -hierarchical */A_CLK] {get_full_name $macro_pin}]] {
    set macro [string range $pin 0 end-[string length .u_macro/A_CLK]]
    set macro_arrival [mean_arrival $scene [get_pins $pin]]
    set capture_arrival [mean_arrival $scene [get_pins $macro.capture_q*/CLK]]
    puts [format "check: offset %-9s %-26s capture registers %.3f ns after A_CLK (intended)" \
      $scene $macro [expr {$capture_arrival - $macro_arrival}]]
  }
}

if {$failures} {
  puts "check: skew FAIL, $failures domains over $limit ns, worst [format %.3f $worst] ns"
  exit 1
}
puts "check: skew PASS, worst [format %.3f $worst] ns against $limit ns"
