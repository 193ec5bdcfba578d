source flow/array/common.tcl
source flow/array/checks.tcl
source flow/array/timing.tcl
source flow/check/stage.tcl
source flow/common/eco.tcl

open_corners 5_route $repair_corners
source $platform/setRC.tcl
set_dont_use $dont_use
set_dont_use *_ASAP7_75t_SL
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $out_dir/reports
file mkdir $reports
set ::flow_scan_free 1
set ::clock_tree_built 1
set ::flow_setup_corner [lindex $repair_corners 0]

# what the top's ECO takes from the shared procedures
set eco_dir $out_dir
set eco_lefs [concat [list $tech_lef] $cell_lefs [list $lane_lef]]
set eco_hold_margin $hold_margin_eco
proc eco_read_constraints {} {
    read_sdc_strictly $::constraints
    tighten_port_hold 1
}

eco_extract_and_time
set before [eco_measure]
set out [open $reports/5_eco.txt w]
if {![eco_broken $before]} {
    eco_pass_through $out $before
    close $out
    exit
}

# repair on the routed database
remove_fillers
set old_cells [eco_cells]
set old_nets [eco_net_pins]
global_route -start_incremental
eco_repair $before [list $setup_margin $hold_margin_eco] {} $hold_repair_options
buffer_bare_ports $port_buffer
eco_legalize $old_cells
set routes [eco_reroute $old_nets $reports]

# fill, keeping the taps, and the routing stage's checks
filler_placement $fill_cells
global_connect
check_legal_placement
check_supply_pins
check_port_buffers
save_stage 5_eco

# cells inserted and resized, and timing again on the new wires
set changes [eco_cell_changes $old_cells [eco_cells]]
eco_extract_and_time
eco_report $out $before [eco_measure] $changes $routes
close $out
