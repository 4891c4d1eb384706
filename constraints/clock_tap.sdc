# TAP clock

create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.26 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]
