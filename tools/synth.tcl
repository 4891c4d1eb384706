# Synthesis of yardarm_dsb

set views $env(FLOW_HOME)/platforms/ihp-sg13g2
set out $env(SYNTH_OUT)
set reports $env(SYNTH_REPORTS)

set_thread_count $env(THREADS)

# Slow corner cells, then the SRAM, whose library must come last
read_liberty $views/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $views/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef $views/lef/sg13g2_tech.lef
read_lef $views/lef/sg13g2_stdcell.lef
read_lef $views/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# Leave scan cells, lockup latches and clock gates to the flow. The RTL
# instantiates every clock gate it needs.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Keep every register under its RTL name and polarity for the equivalence
# check and the sign-off register match
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep synchronizers whole, so that the scan step can find and skip them
set_keep_hierarchy dsb_sync dsb_reset_sync

# Group the cells by unit for the area report, optimised across borders
set_keep_hierarchy -all -across

# The flow buffers the ports itself
set_layout_estimate -no_port_buffers

read_rtl -top yardarm_dsb -parameter C2_LANES=$env(C2_LANES) {*}$env(SYNTH_FILES)
link_design

# List the synchronizer instances for the scan step, named as in the flat
# netlist
set stream [open $out/sync_instances.txt w]
foreach cell [get_cells -hierarchical * -filter "ref_name =~ dsb_sync* || ref_name =~ dsb_reset_sync*"] {
  puts $stream [string map {/ .} [get_full_name $cell]]
}
close $stream

# Hold the instantiated clock gates, always-enabled ones included
set gates [get_cells -hierarchical * -filter "ref_name == sg13g2_slgcp_1"]
puts "synthesis: [llength $gates] clock gates held"
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages
report_results
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
write_netlist -flat $out/yardarm_dsb.v
