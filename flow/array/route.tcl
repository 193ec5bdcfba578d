source flow/array/common.tcl
source flow/array/checks.tcl
source flow/array/timing.tcl
source flow/check/stage.tcl

open_corners 4_cts $repair_corners
source $platform/setRC.tcl
set_dont_use $dont_use
set_dont_use *_ASAP7_75t_SL
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $out_dir/reports
set ::flow_scan_free 1
set ::clock_tree_built 1
set ::flow_setup_corner [lindex $repair_corners 0]

# global route
# The router stops on overflow, so a route that returns has none.
global_route -congestion_report_file $reports/5_congestion.rpt -verbose
estimate_parasitics -global_routing
read_sdc_strictly $constraints
report_clock_tree $reports/5_global_clock.txt $repair_corners
report_slack $reports/5_global_slack.txt {*}$repair_corners

# repair on the global routes
tighten_port_hold 0 $east_credit_route
global_route -start_incremental
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin_route {*}$hold_repair_options
buffer_bare_ports $port_buffer
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_congestion_repaired.rpt
estimate_parasitics -global_routing
read_sdc_strictly $constraints
report_clock_tree $reports/5_global_repaired_clock.txt $repair_corners
report_slack $reports/5_global_repaired_slack.txt {*}$repair_corners
set setup [worst_slack -max -scene [lindex $repair_corners 0]]
if {$setup < $route_setup_floor} {
    error "route: setup at [lindex $repair_corners 0] is [format %.1f $setup] ps on the global routes, below $route_setup_floor ps"
}

# detailed route
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1

# fill, keeping the taps
filler_placement $fill_cells
global_connect
check_legal_placement
check_supply_pins
check_port_buffers

save_stage 5_route
