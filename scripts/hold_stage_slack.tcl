# Hold slack at FF of every end within reach of the margins, on one stage's database with
# one kind of parasitics, written one end a line: the end, its slack in ps, and the hold
# buffers on its path. Inputs from the environment:
#   SLACK_LEVEL     lane or array
#   SLACK_STAGE     the stage's database, without .odb
#   SLACK_WIRES     ideal (placement estimates, clocks ideal), placement, global or spef
#   SLACK_SPEF      the parasitics at FF, for spef
#   SLACK_CORNERS   the corners loaded: "ss ff" as the stage's repair had them, "ff" as sign-off
#   SLACK_OUT       the file written
#   SLACK_JSON      optional: the worst hold path at FF from each port of SLACK_JSON_FROM to
#                   each of its ends, written to this file in the timer's JSON form
# and the level's own settings from the flow's environment.
set level $::env(SLACK_LEVEL)
set wires $::env(SLACK_WIRES)
set corners $::env(SLACK_CORNERS)

if {$level eq "lane"} {
    source flow/lane/common.tcl
    source flow/lane/timing.tcl
    set repair_corners $corners
    open_corners $::env(SLACK_STAGE) $corners
} else {
    source flow/array/common.tcl
    source flow/array/checks.tcl
    source flow/array/timing.tcl
    set repair_corners $corners
    open_corners $::env(SLACK_STAGE) $corners
}
source $platform/setRC.tcl

# parasitics as the stage saw them
switch $wires {
    ideal - placement {
        if {$level eq "lane"} { set_wire_rc -clock -layer $clock_wire_layer }
        estimate_parasitics -placement
    }
    global {
        if {$level eq "lane"} {
            set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
            set_wire_rc -clock -layer $clock_wire_layer
        } else {
            set_routing_layers -signal $signal_layers -clock $clock_layers
        }
        global_route
        estimate_parasitics -global_routing
    }
    spef {
        read_spef -corner ff $::env(SLACK_SPEF)
    }
    default { error "hold_stage_slack: SLACK_WIRES is $wires" }
}

# constraints with the scan enable free, as the flow reads them
set ::flow_scan_free 1
set ::flow_setup_corner [lindex $corners 0]
if {$wires ne "ideal"} { set ::clock_tree_built 1 }
if {$level eq "lane"} {
    read_sdc $constraints
} else {
    read_sdc_strictly $constraints
}

set out [open $::env(SLACK_OUT) w]
set paths [find_timing_paths -path_delay min -scenes ff -slack_max 60 -group_path_count 10000000 -endpoint_path_count 1]
foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set buffers {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} continue
        set cell [get_full_name [$pin instance]]
        if {[regexp {^(eco_)?hold\d*$} $cell] && [lindex $buffers end] ne $cell} { lappend buffers $cell }
    }
    puts $out [format "%s %.2f %s" $end [get_property $path slack] [join $buffers ,]]
}
close $out
if {[info exists ::env(SLACK_JSON)]} {
    report_checks -path_delay min -scenes ff -from [get_ports $::env(SLACK_JSON_FROM)] \
        -group_path_count 100000 -endpoint_path_count 1 -format json > $::env(SLACK_JSON)
}
puts "hold_stage_slack: [llength $paths] ends of $::env(SLACK_STAGE) with $wires wires on $corners"
