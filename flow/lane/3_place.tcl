source flow/lane/common.tcl
source flow/check/stage.tcl
source flow/scan/stitch.tcl
open_stage 2_pdn
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# global placement
global_placement -timing_driven -density $place_density

# scan chains
set scan_in_bits {}
set scan_out_bits {}
for {set i 0} {$i < $scan_chains} {incr i} {
    lappend scan_in_bits "$scan_inputs\[$i\]"
    lappend scan_out_bits "$scan_outputs\[$i\]"
}
scan_stitch -enable $scan_enable -inputs $scan_in_bits -outputs $scan_out_bits \
    -masters [dict values $scan_swap]

# repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_connect

# checks
check_legal_placement
check_supply_pins
estimate_parasitics -placement
check_constrained
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 3_place
write_verilog -remove_cells [list $tap_cell] $build/3_place.v
