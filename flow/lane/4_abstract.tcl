source flow/lane/common.tcl
open_stage 3_place

# The views are written without driving cells, which the model would otherwise count into
# every arc from the clock port. The derates stay, as for the final views.
set view_corner $::env(FLOW_CORNER)
set views $build/abstract
file mkdir $views
set source [open $constraints]
set copy [open $views/dfe_lane_views_$view_corner.sdc w]
foreach line [split [read $source] \n] {
    set word [lindex [split [string trim $line]] 0]
    if {$word ne "set_driving_cell"} {
        puts $copy $line
    }
}
close $source
close $copy

set ::flow_scan_free 1
read_sdc $views/dfe_lane_views_$view_corner.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

if {$view_corner eq "ss"} {
    write_abstract_lef $views/dfe_lane.lef
}
write_timing_model -library_name dfe_lane_$view_corner $views/dfe_lane_$view_corner.lib
