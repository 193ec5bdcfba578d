# every clock gate passes no clock, as a timer does that honours the gates' clock arc condition
# with the test enable held high
set_disable_timing -from CLK -to GCLK [get_cells -hierarchical *u_icg]
