# scan shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan enable
# Shift mode holds the scan enable high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en_in]

# port loads and drivers
set_load 10 [all_outputs]
# east outputs at the array's load for hold, as in mission mode
set east_outputs [get_ports {fec_valid fec_data[*]}]
set_load -min 0.4 $east_outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# port budgets, 40% of the period each way
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]

set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
# The array times the east outputs' hold in shift as in mission mode, so the tile takes the
# same share of it.
set_output_delay {*}$outside -min -43 $east_outputs
