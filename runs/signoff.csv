name,figure,value
yardarm_dsb,bench_bist_cycles,5204
yardarm_dsb,cell_area_um2,1.80482e+06
yardarm_dsb,core_area_um2,7.75369e+06
yardarm_dsb,die_area_um2,7.90914e+06
yardarm_dsb,excepted_endpoints,33074
yardarm_dsb,exceptions,23
yardarm_dsb,hold_slack_ns,0.079631
yardarm_dsb,max_delays_ns,48.695
yardarm_dsb,period_ns,8.695
yardarm_dsb,setup_slack_ns,0.933059
yardarm_dsb,synth_cells,77624
yardarm_dsb,timed_endpoints,168940
yardarm_dsb,wire_length_um,7.41043e+06
