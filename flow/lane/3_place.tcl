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
# Setup repair leaves the scan inputs' nets alone: each bare port meets its chain's first flop
# a micron away and misses hold on ideal clocks by under a picosecond, and the repair padded 4
# of them with a buffer of its own (lane run 007). The clock tree stage buffers them.
set scan_in_nets [get_nets -of_objects [get_ports $scan_inputs*]]
set_dont_touch $scan_in_nets
# Placement repairs setup alone, so it reads the east outputs at their setup load both ways.
# Their lower hold load made this repair move 359 cells (lane run 008).
set_load -min 10 [get_ports $hold_delayed_outputs]
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
unset_dont_touch $scan_in_nets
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
