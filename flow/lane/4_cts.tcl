source flow/lane/common.tcl
source flow/lane/timing.tcl
source flow/check/stage.tcl
source flow/common/port_hold.tcl
open_corners 3_place $repair_corners
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# port buffers
buffer_ports -buffer_cell $port_buffer
detailed_placement

# clock tree
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -max_skew $clock_max_skew
detailed_placement

estimate_parasitics -placement
read_constraints_on_tree
report_clock_and_slack $repair_corners $build/reports/4_cts_tree.txt

# repair
unset_dont_use $hold_cells
repair_design
size_port_buffers_for_hold [get_ports $hold_sized_ports] [lindex $repair_corners end] $hold_margin_cts $hold_cells
add_port_delay_cells [get_ports $hold_delayed_outputs] [lindex $repair_corners end] $hold_margin_cts $hold_cells
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin_cts {*}$hold_repair_options
detailed_placement
global_connect

# checks
check_legal_placement
check_supply_pins
check_port_buffers
estimate_parasitics -placement
check_constrained
report_design_area
report_clock_and_slack $repair_corners $build/reports/4_cts.txt

save_stage 4_cts
