source flow/array/common.tcl
source flow/array/checks.tcl
source flow/check/stage.tcl

read_views
read_db $out_dir/3_1_place_global.odb
set ::flow_scan_free 1
read_sdc_strictly $constraints
source $platform/setRC.tcl
set_dont_use $dont_use

# chain hops
# A hop runs straight across the shut channel from one tile's pin to the next, so repair
# leaves it alone: a buffer there could only be placed in a margin, tens of microns away.
foreach net [[ord::get_db_block] getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength [$net getBTerms]]} continue
    if {[llength [lsearch -all -not [lmap iterm $iterms { [[$iterm getInst] getMaster] isBlock }] 1]] == 0} {
        $net setDoNotTouch 1
    }
}

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_tie_fanout -separation 1
repair_design

# legal placement and setup repair
# Repair keeps every buffer, so that each switching port keeps its own. Hold waits for the
# clock tree, which sets the latency between the strip and the tiles' inner registers.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal
detailed_placement
global_connect

# placed timing at SS, tiles by their models
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock -fields {slew cap fanout} > $out_dir/3_place_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock -fields {slew cap fanout} > $out_dir/3_place_hold.rpt
report_slack_by_group $out_dir/3_place_slack.rpt
report_design_area > $out_dir/3_place_area.rpt

# stage checks
set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
check_legal_placement
check_tiles [lane_instances] [$site getWidth] [$site getHeight]
check_strip_chains [lindex [lane_instances] 0]
check_supply_pins
check_grid
check_endpoints

write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def
