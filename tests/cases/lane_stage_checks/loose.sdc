# a clock and input delays, but no output delay, and one port name that matches nothing
create_clock -name clk -period 941 [get_ports clk]
set_input_delay -clock clk 470 [all_inputs -no_clocks]
set_input_delay -clock clk 470 [get_ports scan_enable_in]
