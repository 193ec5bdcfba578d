source flow/array/common.tcl
source flow/array/checks.tcl
source flow/array/timing.tcl
source flow/check/stage.tcl
source flow/common/extraction.tcl

open_corners 5_eco $final_corners
source $platform/setRC.tcl
set reports $out_dir/reports

# The database and the DEF go out first: the extractor reads the DEF.
save_stage 6_final
set physical_only [concat [list $tap_master] $fill_cells]
write_verilog -remove_cells $physical_only $out_dir/6_final.v

# parasitics, extracted from the DEF as sign-off extracts them
# The kit has one set of extraction rules, so the corners' files are alike.
extract_wires $out_dir/6_final.def [concat [list $tech_lef] $cell_lefs [list $lane_lef]] \
    [lmap corner $final_corners { string cat $out_dir/6_final_$corner.spef }]
foreach corner $final_corners {
    read_spef -corner $corner $out_dir/6_final_$corner.spef
}

# timing on the extracted wires
set ::flow_scan_free 1
set ::clock_tree_built 1
set ::flow_setup_corner [lindex $final_corners 0]
read_sdc_strictly $constraints
check_endpoints
report_clock_tree $reports/6_final_clock.txt $final_corners
report_slack $reports/6_final_slack.txt [lindex $final_corners 0] [lindex $final_corners end]
foreach corner $final_corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock -digits 1 \
        > $reports/6_final_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock -digits 1 \
        > $reports/6_final_hold_$corner.rpt
}
set lanes [get_cells {*g_lane[*].u_lane}]
report_checks -path_delay min -scenes [lindex $final_corners end] -from $lanes -to $lanes -group_path_count 5 \
    -format full_clock -digits 1 > $reports/6_final_hops_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt

# cells
# Fill, taps and tiles are left out of the counts.
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $physical_only} continue
    dict incr counts [expr {[string match *_ASAP7_75t_SL [$master getName]] ? "slvt" : "other"}]
}
set total [expr {[dict get $counts slvt] + [dict get $counts other]}]
set stream [open $reports/6_final_cells.txt w]
puts $stream [format "cells %d, SLVT %d (%.2f%%)" $total [dict get $counts slvt] [expr {100.0 * [dict get $counts slvt] / $total}]]
close $stream
report_cell_usage >> $reports/6_final_cells.txt
