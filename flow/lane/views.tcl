source flow/lane/settings.tcl
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

# one corner alone, so that the view takes that corner's clock-to-output
foreach lib [dict get $corner_libraries $corner] {
    read_liberty $lib
}
read_db $build/6_final.odb
read_spef $build/6_final_$corner.spef

# The view is written without driving cells, which would count into every arc from the
# clock port. The derates stay: the writer applies them to the setup and hold arcs, which
# hold the tile's own clock latency, while the arcs to the outputs come out without them and
# the top derates them like any cell's.
set source [open $constraints]
set copy [open $views/dfe_lane_$corner.sdc w]
foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $copy $line
    }
}
close $source
close $copy

# The scan enable stays free, so that every scan input has its setup and hold arcs.
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $views/dfe_lane_$corner.sdc
write_timing_model -library_name dfe_lane_$corner $views/dfe_lane_$corner.lib

if {$corner eq "ss"} {
    source flow/lane/abstract.tcl
}
