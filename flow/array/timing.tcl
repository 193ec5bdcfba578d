# rising-edge clock arrival at a pin: midway between early and late, and late
proc clock_arrival {pin corner clock} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} { return {} }
    list [expr {($early + $late) / 2.0}] $late
}

# The tile's own insertion at one corner, as its view gives it at the clock pin's slew: the
# middle of its earliest and latest registers. The mean over the tile's flops in flat timing
# lies within a few ps of it, where the latest alone was 14 ps high at SS.
proc lane_insertion {corner slew} {
    set stream [open [string map [list _ss.lib _$corner.lib] $::lane_lib]]
    set text [read $stream]
    close $stream
    set ends {}
    foreach side {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"} $side]
        if {![regexp $pattern $text -> template values]} {
            error "timing: the $corner view of the tile has no $side clock tree path"
        }
        regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"} $template] $text -> index
        set index [split $index ,]
        set values [split $values ,]
        for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
        lassign [lrange $index $i-1 $i] x0 x1
        lassign [lrange $values $i-1 $i] y0 y1
        lappend ends [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
    mean $ends
}

proc strip_registers {clock} {
    set pins {}
    foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
        if {![get_property [$pin instance] is_macro]} { lappend pins $pin }
    }
    return $pins
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# mean arrivals at one corner: tile pins, the tiles' inner registers and the strip's flops
proc clock_summary {corner} {
    set tiles {}
    set slews {}
    foreach pin [get_pins {*g_lane[*].u_lane/clk}] {
        lappend tiles [clock_arrival $pin $corner clk]
        lappend slews [get_property $pin slew_max_rise]
    }
    set inner [lane_insertion $corner [mean $slews]]
    set strip [lmap pin [strip_registers clk] { clock_arrival $pin $corner clk }]
    set register [lmap pin [strip_registers reg_clk] { clock_arrival $pin $corner reg_clk }]
    dict create tiles $tiles inner $inner strip $strip register $register
}

# Moves the strip's tree later until its flops reach the tiles' inner registers at one corner,
# by buffers ahead of the strip's tap, while the strip is short by more than a step.
proc balance_strip {corner} {
    set block [ord::get_db_block]
    set tap [lindex [lmap iterm [$::strip_tap getITerms] { if {[$iterm isOutputSignal]} { $iterm getInst } else continue }] 0]
    set added 0
    while 1 {
        set summary [clock_summary $corner]
        set tiles [mean [lmap entry [dict get $summary tiles] { lindex $entry 0 }]]
        set strip [mean [lmap entry [dict get $summary strip] { lindex $entry 0 }]]
        set short [expr {$tiles + [dict get $summary inner] - $strip}]
        puts [format "strip: flops %.1f ps after the tile pins, %.1f short of the tiles' inner registers" \
            [expr {$strip - $tiles}] $short]
        if {$short < $::strip_balance_step || $added >= 8} break

        # The trunk is under dont_touch, so the tap and its feed are freed for the edit.
        global_route -start_incremental
        set feed [[$tap findITerm A] getNet]
        unset_dont_touch [list [$tap getName] [$feed getName]]
        set pad [insert_buffer -buffer_cell $::strip_delay_buffer -load_pins [get_pins [$tap getName]/A] \
            -location $::strip_centre -buffer_name clk_strip_delay -net_name clk_strip_delay]
        set_dont_touch [list [$tap getName] [$feed getName]]
        set cell [$block findInst [get_full_name $pad]]
        [[$cell findITerm Y] getNet] setSigType CLOCK
        lappend ::trunk_cells $cell
        detailed_placement
        $cell setPlacementStatus FIRM
        set_dont_touch [$cell getName]
        global_route -end_incremental
        estimate_parasitics -global_routing
        incr added
    }
    puts "strip: delay buffers ahead of the tap: $added"
    if {$short < -20} {
        puts "strip: the flops are [format %.1f [expr {-$short}]] ps late, so the arm leaves from too low a branch"
    }
}

proc spread {values} {
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]
}

# insertion and skew at each corner, derates included in the late figures
proc report_clock_tree {file corners} {
    file mkdir [file dirname $file]
    set out [open $file w]
    puts $out [format "%-6s %-22s %8s %8s %8s %8s" corner sinks min max mean late]
    foreach corner $corners {
        set summary [clock_summary $corner]
        set inner [dict get $summary inner]
        set tiles [dict get $summary tiles]
        set strip [dict get $summary strip]
        set inner_late [lmap entry $tiles { expr {[lindex $entry 1] + 1.05 * $inner} }]
        set rows [list \
            "tile clk pins" $tiles \
            "tile registers" [lmap entry $tiles { list [expr {[lindex $entry 0] + $inner}] [expr {[lindex $entry 1] + 1.05 * $inner}] }] \
            "strip clk flops" $strip \
            "strip reg_clk flops" [dict get $summary register]]
        foreach {name entries} $rows {
            lassign [spread [lmap entry $entries { lindex $entry 0 }]] low high average
            set late [tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 1 }]]
            puts $out [format "%-6s %-22s %8.1f %8.1f %8.1f %8.1f" $corner $name $low $high $average $late]
        }
        set registers [concat [lmap entry $tiles { expr {[lindex $entry 0] + $inner}}] [lmap entry $strip { lindex $entry 0 }]]
        set insertion [tcl::mathfunc::max {*}$inner_late {*}[lmap entry $strip { lindex $entry 1 }]]
        puts $out [format "%-6s tile insertion %.1f, clk insertion %.1f late, skew %.1f across strip and tiles" $corner \
            $inner $insertion [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]]
    }
    puts $out ""
    set corner [lindex $corners 0]
    set tiles [dict get [clock_summary $corner] tiles]
    puts $out "$corner tile clk pins, lane 0 first: [lmap entry $tiles { format %.1f [lindex $entry 0] }]"
    close $out
    set in [open $file]
    puts [read $in]
    close $in
}

# worst slack and the sum of the misses over the paths that args select
proc path_slack {args} {
    set paths [find_timing_paths {*}$args -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return {- -} }
    set worst [expr {[[lindex $paths 0] slack] * 1e12}]
    set total 0.0
    foreach path $paths {
        set slack [expr {[$path slack] * 1e12}]
        if {$slack < 0} { set total [expr {$total + $slack}] }
    }
    list $worst $total
}

# setup at the slow corner and hold at the fast one, by capturing clock, and on the hops
# between tiles
proc report_slack {file setup_corner hold_corner} {
    set out [open $file w]
    set lanes [get_cells {*g_lane[*].u_lane}]
    puts $out [format "%-6s %-7s %-14s %10s %10s" corner check paths wns tns]
    foreach {corner check delay} [list $setup_corner setup max $hold_corner hold min] {
        foreach {name selection} [list \
            clk [list -to [get_clocks clk]] \
            reg_clk [list -to [get_clocks reg_clk]] \
            "chain hops" [list -from $lanes -to $lanes]] {
            lassign [path_slack -path_delay $delay -scenes $corner {*}$selection] worst total
            puts $out [format "%-6s %-7s %-14s %10s %10s" $corner $check $name \
                [expr {$worst eq "-" ? "-" : [format %.1f $worst]}] [expr {$total eq "-" ? "-" : [format %.1f $total]}]]
        }
    }
    close $out
    set in [open $file]
    puts [read $in]
    close $in
}

# The strip's flops after the tiles' registers at one corner, in ps
proc strip_offset {corner} {
    set summary [clock_summary $corner]
    set tiles [mean [lmap entry [dict get $summary tiles] { lindex $entry 0 }]]
    set strip [mean [lmap entry [dict get $summary strip] { lindex $entry 0 }]]
    expr {$strip - $tiles - [dict get $summary inner]}
}

# Repair and the ECO's hold check only: the east outputs' earliest required time moved back by
# what flat timing may ask beyond the views. A strip later than the tiles' registers makes
# the views the stricter on the east outputs, and one earlier flat timing, by the offset,
# and the views may differ from flat timing by their error besides. A stage that times on
# estimates moves it forward by credit, the least by which its estimates put the strip's
# flops too late. With west set, as in the ECO on sign-off's extraction, the west inputs'
# earliest arrival moves ahead by the same rule, so that a tree that asks more of them than
# the tile takes is repaired there.
proc tighten_port_hold {{west 0} {credit 0}} {
    set offset [strip_offset [lindex $::repair_corners end]]
    set tighter [expr {max(0.0, $::views_error - $offset)}]
    set outside [at_mean_arrival clk]
    set_output_delay {*}$outside -min [expr {$credit - $tighter}] [get_ports {fec_valid[*] fec_data[*]}]
    set text [format "port hold: strip %.1f ps after the tiles' registers at %s; east outputs %.1f ps earlier, %.1f ps of credit" \
        $offset [lindex $::repair_corners end] $tighter $credit]
    if {$west} {
        set early [expr {max(0.0, $::views_error + $offset)}]
        set_input_delay {*}$outside -min [expr {-$early}] [get_ports {ffe_valid[*] ffe_data[*]}]
        append text [format ", west inputs %.1f ps earlier" $early]
    }
    puts $text
}
