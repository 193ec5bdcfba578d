source flow/lane/common.tcl
open_stage 3_place

# The views are written without driving cells, which the model would otherwise count into
# every arc from the clock port.
set views $build/abstract
file mkdir $views
set source [open $constraints]
set copy [open $views/dfe_lane_views.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $copy $line
    }
}
close $source
close $copy

set ::flow_scan_free 1
read_sdc $views/dfe_lane_views.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_abstract_lef $views/dfe_lane.lef
write_timing_model -library_name dfe_lane_ss $views/dfe_lane_ss.lib
