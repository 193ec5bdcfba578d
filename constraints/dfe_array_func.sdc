# core clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register port clock
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan enable
# Mission mode holds the scan enable low. The layout flow sets flow_scan_free to leave it
# free, so that the shift paths are repaired for hold as well.
if {[info exists ::flow_scan_free] && $::flow_scan_free} {
    # The free enable settles before the first shift edge and holds through the shift, and it
    # ripples through every tile. It is bounded to one shift period, to either clock.
    set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_en]
    # The tile's timing model carries no function from scan_en_in to scan_en_out, so the
    # constant is also set at the enable input of every tile, where it holds all the same.
    set_case_analysis 0 [get_pins {*g_lane[*].u_lane/scan_en_in}]
}

# scan lockup latches
# A lockup latch passes a reg_clk bit to a clk flop on the scan path alone, which is dead
# while scan_en is low. The path is bounded to one reg_clk period and has no hold check. The
# latches are added when the chains are stitched in the layout.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
    set lockup_outputs [get_pins -of_objects $lockups -filter "direction == output"]
    set_max_delay 4000 -ignore_clock_latency -through $lockup_outputs -to [get_clocks clk]
    set_false_path -hold -through $lockup_outputs -to [get_clocks clk]
}

# port loads and drivers
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# clk: lane buses
set west_inputs [get_ports {ffe_valid[*] ffe_data[*]}]
set east_outputs [get_ports {fec_valid[*] fec_data[*]}]
set_input_delay {*}$core_outside -max 375 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 420 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# clk: scan
set_input_delay {*}$core_outside -max 375 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_output_delay {*}$core_outside -max 420 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# reg_clk: register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_outside -max 1800 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 1800 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# scan inputs
# A scan input is timed on the clock of the first flop that it feeds. Before the chains are
# stitched that is the first tile, on clk. Once they are, it is a reg_clk flop of the strip.
set scan_head [expr {[llength $lockups] ? $register_outside : $core_outside}]
set_input_delay {*}$scan_head -max 375 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_head -min 0 [get_ports {scan_in[*]}]

# asynchronous resets
# Each reset pin reaches only the first stage of its synchronizer. The port keeps the budget
# of its domain, and the path to the first stage is bounded to one period of that domain,
# the outside delay included, with no hold check. Once the tree is built, the outside delay
# counts from the mean latency, which the bound leaves out, so the bound grows by that mean
# (at the flow's setup corner where several are loaded).
set latency_corner [expr {[info exists ::flow_setup_corner] ? $::flow_setup_corner : ""}]
set core_reset [get_ports core_rst_n]
set core_reset_stage [get_pins *u_core_reset_sync.first_stage*/D]
set_input_delay {*}$core_outside -max 375 $core_reset
set_input_delay {*}$core_outside -min 0 $core_reset
set_max_delay [expr {941 + [mean_clock_arrival clk $latency_corner]}] -ignore_clock_latency \
    -from $core_reset -to $core_reset_stage
set_false_path -hold -from $core_reset -to $core_reset_stage

# reg_rst_n into its synchronizer, within one reg_clk period
set register_reset [get_ports reg_rst_n]
set register_reset_stage [get_pins *u_reg_reset_sync.first_stage*/D]
set_input_delay {*}$register_outside -max 1800 $register_reset
set_input_delay {*}$register_outside -min 0 $register_reset
set_max_delay [expr {4000 + [mean_clock_arrival reg_clk $latency_corner]}] -ignore_clock_latency \
    -from $register_reset -to $register_reset_stage
set_false_path -hold -from $register_reset -to $register_reset_stage

# crossings from reg_clk to clk
# xreq enters a synchronizer. The hold registers are loaded with it and are copied only in
# the cycle after its synchronized copy is seen. Both are bounded to one clk period, which
# leaves the copy two clk cycles of margin, and have no hold check.
set request_flag [get_cells *u_register_port.xreq*]
set request_stage [get_pins *u_crossing.u_xreq_sync.first_stage*/D]
set_max_delay 941 -ignore_clock_latency -from $request_flag -to $request_stage
set_false_path -hold -from $request_flag -to $request_stage

# hold registers into the core side's copy
set hold_registers [get_cells {*u_register_port.hold_write* *u_register_port.hold_addr* *u_register_port.hold_wdata*}]
set request_copy [get_pins {*u_crossing.host_write*/D *u_crossing.host_addr*/D *u_crossing.host_wdata*/D}]
set_max_delay 941 -ignore_clock_latency -from $hold_registers -to $request_copy
set_false_path -hold -from $hold_registers -to $request_copy

# crossings from clk to reg_clk
# xdone and the idle flag enter synchronizers. The read data is loaded with xdone and is
# sampled only after its synchronized copy is seen. All are bounded to one clk period and
# have no hold check.
set done_flag [get_cells *u_crossing.xdone*]
set done_stage [get_pins *u_register_port.u_xdone_sync.first_stage*/D]
set_max_delay 941 -ignore_clock_latency -from $done_flag -to $done_stage
set_false_path -hold -from $done_flag -to $done_stage

# idle flag into its synchronizer
set idle_flag [get_cells *u_crossing.core_idle*]
set idle_stage [get_pins *u_register_port.u_idle_sync.first_stage*/D]
set_max_delay 941 -ignore_clock_latency -from $idle_flag -to $idle_stage
set_false_path -hold -from $idle_flag -to $idle_stage

# core side's read data into reg_rdata
set read_data [get_cells *u_crossing.core_rdata*]
set read_capture [get_pins *u_register_port.reg_rdata*/D]
set_max_delay 941 -ignore_clock_latency -from $read_data -to $read_capture
set_false_path -hold -from $read_data -to $read_capture
