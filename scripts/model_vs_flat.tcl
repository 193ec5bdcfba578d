source scripts/flat_design.tcl

set limit 10.0
set results $::env(CHECK_RESULTS)

# Both analyses count the port budgets from one reference, so that the difference measures
# the views alone. The views session records the register and the mean arrival that the
# constraints take at the top, and the flat session is given the same ones. Left alone, flat
# timing would take them over the tiles' flops too, which moves the reference by up to 15 ps
# and puts it inside a tile, where common-path credit reaches that tile's paths only.
proc reference_file {} {
    return $::env(CHECK_RESULTS)/$::env(CHECK_MODE).$::env(CHECK_CORNER).reference
}

# the port delay options of a clock, with the reference register by name
proc reference_options {clock} {
    set options [at_mean_arrival $clock]
    if {[dict exists $options -reference_pin]} {
        dict set options -reference_pin [get_full_name [dict get $options -reference_pin]]
    }
    return $options
}

proc record_reference {corner} {
    set reference {}
    foreach clock {clk reg_clk} {
        dict set reference $clock [list [reference_options $clock] [mean_clock_arrival $clock $corner]]
    }
    set stream [open [reference_file] w]
    puts $stream $reference
    close $stream
    return $reference
}

proc impose_reference {args} {
    if {[info commands ::at_mean_arrival] eq ""} {
        return
    }
    proc ::at_mean_arrival {clock} {
        set options [lindex [dict get $::recorded_reference $clock] 0]
        if {[dict exists $options -reference_pin]} {
            dict set options -reference_pin [get_pins [dict get $options -reference_pin]]
        }
        return $options
    }
    proc ::mean_clock_arrival {clock {corner ""}} {
        lindex [dict get $::recorded_reference $clock] 1
    }
}

# the top with the tiles as their views, or flat, one mode and one corner a session
set stage [check_setting CHECK_STAGE]
if {$stage in {views flat}} {
    set mode $::env(CHECK_MODE)
    set corner $::env(CHECK_CORNER)
    file mkdir $results
    read_design $corner
    if {$stage eq "flat"} {
        if {![file exists [reference_file]]} {
            puts "FAIL model_vs_flat: [reference_file] is missing"
            exit 1
        }
        set stream [open [reference_file]]
        set ::recorded_reference [read $stream]
        close $stream
        trace add execution source leave impose_reference
    }
    read_mode $::env(CHECK_SDC) $corner
    if {$stage eq "views"} {
        set reference [record_reference $corner]
    } else {
        set reference $::recorded_reference
        foreach clock {clk reg_clk} {
            if {[reference_options $clock] ne [lindex [dict get $reference $clock] 0]} {
                puts "FAIL model_vs_flat: the flat session did not take the reference of $clock"
                exit 1
            }
        }
    }
    dict for {clock values} $reference {
        puts [format "reference %s: %s, mean arrival %.1f ps" $clock [lindex $values 0] [lindex $values 1]]
    }
    set pins [write_pin_slacks $results/$mode.$corner.$stage.pins.txt $corner]
    puts "$stage $mode $corner: slacks at $pins tile pins"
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
        set flat_file $results/$mode.$corner.flat.pins.txt
        set model_file $results/$mode.$corner.views.pins.txt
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
