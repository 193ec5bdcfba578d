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

# edge bands: each edge keeps only its pin layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($edge_band * $dbu)}]
set width [expr {round($tile_width * $dbu)}]
set height [expr {round($tile_height * $dbu)}]
set band_boxes [dict create \
    west  [list 0 0 $band $height] \
    east  [list [expr {$width - $band}] 0 $width $height] \
    south [list 0 0 $width $band] \
    north [list 0 [expr {$height - $band}] $width $height]]
set tech [ord::get_db_tech]
set signal_layers {}
for {set level [[$tech findLayer $min_routing_layer] getRoutingLevel]} \
    {$level <= [[$tech findLayer $max_routing_layer] getRoutingLevel]} {incr level} {
    lappend signal_layers [$tech findRoutingLayer $level]
}
dict for {edge box} $band_boxes {
    foreach layer $signal_layers {
        if {[$layer getName] ne [dict get $side_layers $edge]} {
            odb::dbObstruction_create $block $layer {*}$box
        }
    }
}
puts "edge bands: [format %.2f $edge_band] um, [llength [$block getObstructions]] obstructions"

# global route
set reports $build/reports
file mkdir $reports
global_route -congestion_report_file $reports/5_congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_and_slack $repair_corners $reports/5_global_route.txt

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin_route {*}$hold_repair_options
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
