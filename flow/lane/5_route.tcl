source flow/lane/common.tcl
source flow/lane/timing.tcl
source flow/check/stage.tcl
open_corners 4_cts $repair_corners
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
unset_dont_use $hold_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
read_constraints_on_tree

# global route
set reports $build/reports
file mkdir $reports
global_route -congestion_report_file $reports/5_congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_and_slack $repair_corners $reports/5_global_route.txt

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_congestion_repaired.rpt
estimate_parasitics -global_routing
report_clock_and_slack $repair_corners $reports/5_global_repaired.txt

# setup gate ahead of detailed routing
set setup_corner [lindex $repair_corners 0]
set setup [worst_slack -max -scene $setup_corner]
if {$setup < $route_setup_floor} {
    error "route: setup at $setup_corner is $setup ps on the global routes, below $route_setup_floor ps"
}

# detailed route
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1

# fill
filler_placement $fill_cells
global_connect
check_legal_placement
check_supply_pins
check_port_buffers

save_stage 5_route
