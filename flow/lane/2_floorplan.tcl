source flow/lane/common.tcl
read_libraries
read_verilog $build/1_synth.v
link_design $design
read_constraints

# outline and rows
set core [list $core_margin $core_margin [expr {$tile_width - $core_margin}] [expr {$tile_height - $core_margin}]]
initialize_floorplan -site $site -die_area [list 0 0 $tile_width $tile_height] -core_area $core
source $platform/openRoad/make_tracks.tcl

# well taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# pins
source flow/lane/pins.tcl

# scan flops
source flow/scan/swap.tcl
scan_swap_flops $scan_swap

report_design_area
save_stage 2_floorplan
