source scripts/flat_design.tcl

# The worst hold path to every east output at one mode and corner, in the timer's JSON form:
# the tile alone at its pins, or a top with the tiles as their views or flat at its ports.
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
read_design $corner
read_mode $::env(CHECK_SDC) $corner

set ends [get_ports {fec_valid* fec_data*}]

# The tile alone is timed against the array's budget of 0, so that the ask is the whole
# requirement whatever share the tile's constraints take.
if {$::env(CHECK_TOP) eq "dfe_lane"} {
    set_output_delay {*}[at_mean_arrival clk] -min 0 $ends
}
report_checks -path_delay min -to $ends -group_path_count 100000 -endpoint_path_count 1 -format json \
    > $::env(EAST_JSON)

# the reference of the output delays, and the mean arrival that it stands for
set options [at_mean_arrival clk]
set reference [expr {[dict exists $options -reference_pin] ? [get_full_name [dict get $options -reference_pin]] : "none"}]
set mean [mean_clock_arrival clk $corner]
set stream [open $::env(EAST_JSON).mean w]
puts $stream $mean
close $stream
puts [format "east_hold: %s %s %s, %d ends, reference %s, mean arrival %.1f ps" $::env(CHECK_TOP) $mode $corner \
    [llength $ends] $reference $mean]
exit 0
