source scripts/flat_design.tcl

set results $::env(CHECK_RESULTS)

# one mode and one corner a session, as the constraints expect
if {[check_setting CHECK_STAGE] ne "summary"} {
    set mode $::env(CHECK_MODE)
    set corner $::env(CHECK_CORNER)
    read_design $corner
    read_mode $::env(CHECK_SDC) $corner
    # The kit's clock gates carry a condition on their clock arcs, under which a timer may pass
    # no clock where the test enable is held high, as in shift. Every register behind a gate
    # must be timed; other registers whose data no check reaches are named.
    if {[check_setting CHECK_EXTRA_SDC] ne ""} {
        source $::env(CHECK_EXTRA_SDC)
    }
    set gated [gated_register_clock_pins]
    set unclocked [untimed_registers $gated]
    set others [untimed_registers [all_registers -clock_pins -edge_triggered]]
    set others [lmap pin $others { if {$pin in $unclocked} continue; set pin }]
    puts "$mode $corner: [llength $gated] registers behind clock gates, [llength $unclocked] of them untimed[expr {[llength $unclocked] ? ", first [lrange $unclocked 0 4]" : ""}]"
    puts "$mode $corner: [llength $others] other registers without a hold check on their data[expr {[llength $others] ? ": [join $others {, }]" : ""}]"
    file mkdir $results
    set out [open $results/$mode.$corner.txt w]
    foreach {side delay} {setup max hold min} {
        puts $out [list $side [worst_slack -$delay] [total_negative_slack -$delay]]
    }
    puts $out [list unclocked [llength $unclocked]]
    foreach {side delay} {setup max hold min} {
        report_checks -path_delay $delay -group_path_count 5 -digits 1 > $results/$mode.$corner.$side.rpt
    }
    close $out
    # the worst hold path from each port of CHECK_JSON_FROM to each of its ends, for the hold
    # budget record
    if {[check_setting CHECK_JSON_FROM] ne ""} {
        report_checks -path_delay min -from [get_ports $::env(CHECK_JSON_FROM)] -group_path_count 100000 \
            -endpoint_path_count 1 -format json > $results/$mode.$corner.ports.json
    }
    puts "$mode $corner: timed"
    exit 0
}

set failing {}
set worst [dict create setup {} hold {}]
puts [format "%-6s %-6s %10s %12s %10s %12s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach mode $::env(CHECK_MODES) {
    foreach corner $::env(CHECK_CORNERS) {
        if {![file exists $results/$mode.$corner.txt]} {
            puts "FAIL flat_timing: the $mode mode was not timed at $corner"
            exit 1
        }
        set stream [open $results/$mode.$corner.txt]
        set figures {}
        while {[gets $stream line] >= 0} {
            lassign $line side wns tns
            if {$side eq "unclocked"} {
                if {$wns > 0} { lappend failing "$mode $corner: $wns registers behind clock gates untimed" }
                continue
            }
            dict set figures $side [list $wns $tns]
            if {$wns < 0} {
                lappend failing [format "%s %s %s WNS %.1f ps TNS %.1f ps" $mode $corner $side $wns $tns]
            }
            if {[dict get $worst $side] eq "" || $wns < [lindex [dict get $worst $side] 0]} {
                dict set worst $side [list $wns "$mode $corner"]
            }
        }
        close $stream
        puts [format "%-6s %-6s %10.1f %12.1f %10.1f %12.1f" $mode $corner {*}[dict get $figures setup] \
            {*}[dict get $figures hold]]
    }
}

set summary [format "worst setup %.1f ps (%s), worst hold %.1f ps (%s), limit 0" \
    {*}[dict get $worst setup] {*}[dict get $worst hold]]
if {[llength $failing]} {
    puts "FAIL flat_timing: $summary; [join $failing {; }]"
    exit 1
}
puts "PASS flat_timing: $summary"
