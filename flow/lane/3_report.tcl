source flow/lane/common.tcl
open_stage 3_place

# mission mode as sign-off reads it, on placed wires
read_sdc $constraints
source $platform/setRC.tcl
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/3_place_hold.rpt

# summary with the logic depth of each path
set summary [open $reports/3_place_timing.txt w]
puts $summary "mode func, corner SS, placed wires"
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts $summary [format "hold WNS %.1f ps, TNS %.1f ps" [worst_slack -min] [total_negative_slack -min]]
puts $summary ""
puts $summary [format "%8s  %6s  %-40s  %s" slack levels start end]
foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] {
    set start [get_full_name [$path_end startpoint]]
    set levels 0
    set counting 0
    foreach pin [lreverse [[$path_end path] pins]] {
        if {$counting && [get_property $pin direction] eq "output"} {
            incr levels
        }
        if {[get_full_name $pin] eq $start} {
            set counting 1
        }
    }
    puts $summary [format "%8.1f  %6d  %-40s  %s" [sta::time_sta_ui [$path_end slack]] $levels $start [get_full_name [$path_end endpoint]]]
}
close $summary
puts [read [open $reports/3_place_timing.txt]]
