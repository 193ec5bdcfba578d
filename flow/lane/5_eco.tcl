source flow/lane/common.tcl
source flow/lane/timing.tcl
source flow/check/stage.tcl
source flow/common/eco.tcl
open_corners 5_route $repair_corners
source $platform/setRC.tcl
set_dont_use $dont_use
unset_dont_use $hold_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set reports $build/reports
file mkdir $reports

# what the tile's ECO takes from the shared procedures
set eco_dir $build
set eco_lefs [concat [list $tech_lef] $cell_lefs]
set eco_hold_margin $hold_margin_eco
proc eco_read_constraints {} {
    read_constraints_on_tree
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
eco_legalize $old_cells
set routes [eco_reroute $old_nets $reports]

# fill and the routing stage's checks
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
