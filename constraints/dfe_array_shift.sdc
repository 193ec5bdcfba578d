# scan shift clocks
# The tester drives both clock ports in shift, at one period and phase, so the two clocks
# are timed as one domain.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan enable
# Shift mode holds the scan enable high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# The tile's timing model carries no function from scan_en_in to scan_en_out, so the constant
# is also set at the enable input of every tile, where it holds all the same.
set_case_analysis 1 [get_pins {*g_lane[*].u_lane/scan_en_in}]

# port loads and drivers
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# port budgets, 40% of the period each way
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# reg_clk: register port, its reset and the head of the scan chains
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] reg_rst_n scan_in[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_outside -max 4000 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 4000 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# clk: every other port
set core_inputs [get_ports {core_rst_n scan_en ffe_valid[*] ffe_data[*]}]
set core_outputs [get_ports {fec_valid[*] fec_data[*] scan_out[*]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# asynchronous resets
# Each reset pin reaches only the first stage of its synchronizer, as in mission mode, and the
# tester holds both resets high through the shift. The path is bounded to one shift period,
# the outside delay included, and has no hold check. Once the tree is built, the outside delay
# counts from the mean latency, which the bound leaves out, so the bound grows by that mean.
set latency_corner [expr {[info exists ::flow_setup_corner] ? $::flow_setup_corner : ""}]
set core_reset_stage [get_pins *u_core_reset_sync.first_stage*/D]
set_max_delay [expr {10000 + [mean_clock_arrival clk $latency_corner]}] -ignore_clock_latency \
    -from [get_ports core_rst_n] -to $core_reset_stage
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_stage
set register_reset_stage [get_pins *u_reg_reset_sync.first_stage*/D]
set_max_delay [expr {10000 + [mean_clock_arrival reg_clk $latency_corner]}] -ignore_clock_latency \
    -from [get_ports reg_rst_n] -to $register_reset_stage
set_false_path -hold -from [get_ports reg_rst_n] -to $register_reset_stage

# crossings from reg_clk to clk
# In shift the two clocks come from one tester pin, but their trees differ by some 200 ps,
# so the request crossing would miss hold by that much. In mission mode these paths are
# crossings with no hold check (the request flag into its synchronizer, and the hold
# registers into the core side's copy, which is taken only after the synchronized flag),
# and they are kept so here.
set request_flag [get_cells *u_register_port.xreq*]
set request_stage [get_pins *u_crossing.u_xreq_sync.first_stage*/D]
set_false_path -hold -from $request_flag -to $request_stage
set hold_registers [get_cells {*u_register_port.hold_write* *u_register_port.hold_addr* *u_register_port.hold_wdata*}]
set request_copy [get_pins {*u_crossing.host_write*/D *u_crossing.host_addr*/D *u_crossing.host_wdata*/D}]
set_false_path -hold -from $hold_registers -to $request_copy
