source scripts/flat_design.tcl

set limit 10.0
set results $::env(CHECK_RESULTS)

# the top with the tiles as their views, one mode and one corner a session
if {[check_setting CHECK_STAGE] ne "compare"} {
    set mode $::env(CHECK_MODE)
    set corner $::env(CHECK_CORNER)
    read_design $corner
    read_mode $::env(CHECK_SDC) $corner
    file mkdir $results
    set pins [write_pin_slacks $results/$mode.$corner.pins.txt $corner]
    puts "$mode $corner: slacks at $pins tile pins"
    exit 0
}

# setup and hold arcs on every scan input of each view
set missing {}
foreach corner {ss tt ff} {
    set arcs {}
    set current ""
    set stream [open [corner_file $::env(CHECK_BLOCK_VIEW) $corner]]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set current $name
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
            dict lappend arcs $current $type
        }
    }
    close $stream
    for {set chain 0} {$chain < 16} {incr chain} {
        foreach type {setup_rising hold_rising} {
            if {![dict exists $arcs scan_in\[$chain\]] || $type ni [dict get $arcs scan_in\[$chain\]]} {
                lappend missing "$corner view: scan_in\[$chain\] has no $type arc"
            }
        }
    }
}
foreach line [lrange $missing 0 9] {
    puts $line
}

proc read_slacks {file} {
    set slacks {}
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        lassign $line pin side slack
        dict set slacks [list $pin $side] $slack
    }
    close $stream
    return $slacks
}

# flat against model, pin by pin
set compared 0
set over 0
set unmodelled 0
set pessimistic 0
set worst {0.0 "" "" "" ""}
set rows {}
foreach mode $::env(CHECK_MODES) {
    foreach corner $::env(CHECK_CORNERS) {
        set flat_file $::env(CHECK_FLAT_RESULTS)/$mode.$corner.pins.txt
        set model_file $results/$mode.$corner.pins.txt
        foreach file [list $flat_file $model_file] {
            if {![file exists $file]} {
                puts "FAIL model_vs_flat: $file is missing"
                exit 1
            }
        }
        set flat [read_slacks $flat_file]
        set model [read_slacks $model_file]
        dict for {key flat_slack} $flat {
            lassign $key pin side
            set model_slack [expr {[dict exists $model $key] ? [dict get $model $key] : "-"}]
            if {$flat_slack eq "-" && $model_slack eq "-"} {
                continue
            }
            if {$model_slack eq "-"} {
                incr unmodelled
                lappend rows [list 1e9 [format "%-36s %-5s %s %-5s flat %8.1f  model untimed" \
                    $pin $mode $corner $side $flat_slack]]
                continue
            }
            if {$flat_slack eq "-"} {
                incr pessimistic
                continue
            }
            incr compared
            set difference [expr {$model_slack - $flat_slack}]
            if {abs($difference) > $limit} {
                incr over
                lappend rows [list [expr {abs($difference)}] [format \
                    "%-36s %-5s %s %-5s flat %8.1f  model %8.1f  difference %6.1f" \
                    $pin $mode $corner $side $flat_slack $model_slack $difference]]
            }
            if {abs($difference) > abs([lindex $worst 0])} {
                set worst [list $difference $pin $mode $corner $side]
            }
        }
    }
}
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 19] {
    puts [lindex $row 1]
}
if {[llength $rows] > 20} {
    puts "and [expr {[llength $rows] - 20}] more"
}
puts "$compared slacks compared, $over over $limit ps, $unmodelled timed flat only, $pessimistic timed by the views only"

lassign $worst difference pin mode corner side
set summary [format "worst difference %.1f ps (limit %.0f) at %s" $difference $limit \
    [expr {$pin eq "" ? "no pin" : "$pin, $side in $mode at $corner"}]]
if {$over || $unmodelled || [llength $missing] || !$compared} {
    puts [format "FAIL model_vs_flat: %s; %d slacks over the limit, %d untimed by the views, %d scan arcs missing" \
        $summary $over $unmodelled [llength $missing]]
    exit 1
}
puts "PASS model_vs_flat: $summary, $compared slacks compared"
