# core clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan enable
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    # mission mode holds the scan enable low
    set_case_analysis 0 [get_ports scan_en_in]
}

# port loads and drivers
set west_inputs [get_ports {ffe_valid ffe_data[*]}]
set east_outputs [get_ports {fec_valid fec_data[*]}]
set chain_inputs [get_ports {req_in_* frame_in rsp_in_* rpt_in_* rst_in_n scan_en_in scan_in[*]}]
set chain_outputs [get_ports {req_out_* frame_out rsp_out_* rpt_out_* rst_out_n scan_en_out scan_out[*]}]

set_load 10 [all_outputs]
# The east outputs drive only the array's port buffer and its wire, 0.45 fF at the least in
# either array. Their hold is timed below that: a delay cell that drives a pin is 25 to 35 ps
# slower into 10 fF at FF than at the array.
set_load -min 0.4 $east_outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 420 $west_inputs
# The tile takes the west inputs' whole hold requirement at the array's pins, so their
# earliest arrival is that much ahead of the array's budget of 0. Flat timing of the array
# asks up to 32 ps more of each west input than the tile's own timing, for the 5% derates on
# the top's clock trunk and the spread of the tiles' clock pins, less the top's port buffer
# and wire (the specification's timing budgets).
set_input_delay {*}$outside -min -34 $west_inputs
set_output_delay {*}$outside -max 465 $east_outputs
# The tile also takes the east outputs' hold requirement at the array's pins, as far as its
# port buffers carry it as delay cells: the 8-lane part's whole, and the 16-lane top's but for
# a few ps on some bits of lanes 8 to 15, which the tile's surplus covers. The array counts it
# from the strip's flops, which come after the tiles' registers at FF, and launches from the
# tile pins' early-derated clock (the specification's timing budgets).
set_output_delay {*}$outside -min -43 $east_outputs

set_input_delay {*}$outside -max 470 $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs
set_output_delay {*}$outside -max 470 $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

# scan enable feedthrough
if {[info exists ::flow_scan_free] && $::flow_scan_free} {
    # The layout flow leaves the enable free, so that the shift paths are repaired for hold
    # as well. The enable then runs through the tile from south to north, and the
    # feedthrough gets 150 ps of its own beyond the two port budgets. Once the tree is
    # built, the router adds the reference register's latency to the enable's arrival but
    # not to this bound, so the bound is raised by the mean latency at the flow's setup
    # corner.
    set latency_corner [expr {[info exists ::flow_setup_corner] ? $::flow_setup_corner : ""}]
    set_max_delay [expr {1120 + [mean_clock_arrival clk $latency_corner]}] \
        -from [get_ports scan_en_in] -to [get_ports scan_en_out]
}
