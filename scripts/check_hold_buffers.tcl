# Hold buffer area

source flow/setup.tcl

set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "7_final"}]
set limit [expr {[info exists ::env(HOLD_BUFFER_LIMIT_PCT)] ? $::env(HOLD_BUFFER_LIMIT_PCT) : 10.0}]

read_db $build/$stage.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Sum the standard cells and the hold buffers apart. Hold repair names
# every buffer it inserts hold followed by a number.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match sg13g2_fill_* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "check: hold buffers of %s: %d cells, %.0f um2 of %.0f um2 cell area, %.2f%% against %.1f%%" \
  $stage $hold_count $hold_area $cell_area $share $limit]
if {$share > $limit} {
  puts "check: hold buffers FAIL"
  exit 1
}
puts "check: hold buffers PASS"
