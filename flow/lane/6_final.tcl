source flow/lane/common.tcl
source flow/lane/timing.tcl
source flow/check/stage.tcl
source flow/common/extraction.tcl
open_corners 5_eco $final_corners
source $platform/setRC.tcl

# The database and the DEF are written first: the extractor reads the DEF.
save_stage 6_final
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $build/6_final.v

# parasitics, extracted from the DEF as sign-off extracts them
# The kit has one set of extraction rules, so the files of the corners are alike.
extract_wires $build/6_final.def [concat [list $tech_lef] $cell_lefs] \
    [lmap corner $final_corners { string cat $build/6_final_$corner.spef }]
foreach corner $final_corners {
    read_spef -corner $corner $build/6_final_$corner.spef
}

# timing on the extracted wires
read_constraints_on_tree
check_constrained
set reports $build/reports
report_clock_and_slack $final_corners $reports/6_final.txt
foreach corner $final_corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 1 > $reports/6_final_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 > $reports/6_final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_design_area
