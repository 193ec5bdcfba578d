source flow/array/common.tcl
source flow/array/checks.tcl
source flow/array/trunk.tcl
source flow/array/timing.tcl
source flow/check/stage.tcl

open_corners 3_place $repair_corners
set ::flow_scan_free 1
read_sdc_strictly $constraints
source $platform/setRC.tcl
set_dont_use $dont_use
set_dont_use *_ASAP7_75t_SL
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $out_dir/reports
file mkdir $reports

# core clock trunk
set tap [plant_trunk]
fix_trunk

# strip and register port trees
buffer_gated_clocks $gate_buffer
detailed_placement
clock_tree_synthesis -clk_nets [list [$tap getName] reg_clk] -max_skew $strip_max_skew \
    -max_sink_slew $clock_sink_slew -sink_clustering_size $clock_leaf_fanout -buf_list $tree_buffers
report_cts -out_file $reports/4_cts_builder.txt
detailed_placement

# clocks on global routes
# Placement estimates take the trunk for a thin signal wire, so the clock is judged on global
# routes from here on.
global_route
estimate_parasitics -global_routing
set ::clock_tree_built 1
check_sink_slew $clock_sink_slew
set ::flow_setup_corner [lindex $repair_corners 0]
read_sdc_strictly $constraints
balance_strip [lindex $repair_corners end]
read_sdc_strictly $constraints
report_clock_tree $reports/4_cts_tree.txt $repair_corners
report_slack $reports/4_cts_tree_slack.txt {*}$repair_corners

# repair at both corners
tighten_port_hold 0 $east_credit_cts
global_route -start_incremental
unset_dont_use $hold_cells
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin_cts {*}$hold_repair_options
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
global_connect

# stage checks and reports
check_legal_placement
check_supply_pins
check_endpoints
report_clock_tree $reports/4_cts_clock.txt $repair_corners
report_slack $reports/4_cts_slack.txt {*}$repair_corners
report_cell_usage > $reports/4_cts_cells.txt

save_stage 4_cts
