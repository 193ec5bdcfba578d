# An object query in the constraints that matches nothing stops the stage. Each pattern is
# tried alone, because the timer drops an unmatched name from a list with a warning only.
proc read_sdc_strictly {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set options {}
            set patterns {}
            for {set i 0} {$i < [llength $args]} {incr i} {
                set word [lindex $args $i]
                if {$word in {-filter -of_objects -hsc}} {
                    lappend options $word [lindex $args [incr i]]
                } elseif {[string match -* $word]} {
                    lappend options $word
                } else {
                    lappend patterns {*}$word
                }
            }
            if {"-quiet" ni $options} {
                foreach pattern $patterns {
                    if {![llength [::loose_QUERY {*}$options $pattern]]} {
                        error "constraints: QUERY $options $pattern matches nothing"
                    }
                }
                if {![llength $patterns] && ![llength [::loose_QUERY {*}$options]]} {
                    error "constraints: QUERY $options matches nothing"
                }
            }
            ::loose_QUERY {*}$args
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::loose_$query ::$query
    }
    if {$failed} { error $message }
}

# Every endpoint is timed. The timer's notes on the tile models come out with the report, so
# only its count of unconstrained endpoints is read.
proc check_endpoints {} {
    with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
    if {[regexp {unconstrained endpoint} $text]} {
        puts $text
        error "check: unconstrained endpoints"
    }
    puts "check: every endpoint is constrained"
}

# Every supply net of the grid reaches all its shapes and pins.
proc check_grid {} {
    foreach net {VDD VSS} {
        check_power_grid -net $net -error_file $::out_dir/grid_$net.rpt
    }
}

# Every tile is fixed, unturned, on the placement grid, inside the die and clear of the others.
proc check_tiles {lanes x_step y_step} {
    set die [[ord::get_db_block] getDieArea]
    set boxes {}
    foreach inst $lanes {
        lassign [$inst getLocation] x y
        set box [$inst getBBox]
        set faults {}
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend faults "status [$inst getPlacementStatus]" }
        if {[$inst getOrient] ne "R0"} { lappend faults "orientation [$inst getOrient]" }
        if {$x % $x_step || $y % $y_step} { lappend faults "off the placement grid at $x $y" }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend faults "outside the die"
        }
        foreach other $boxes {
            lassign $other name x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} { lappend faults "overlaps $name" }
        }
        if {[llength $faults]} { error "check: tile [$inst getName]: [join $faults {, }]" }
        lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "check: [llength $lanes] tiles are legal"
}

# worst and total negative slack of each path group, setup and hold
proc report_slack_by_group {report} {
    set ends $report.ends
    report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end > $ends
    report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -format end >> $ends
    set stream [open $ends]
    set lines [split [read $stream] \n]
    close $stream
    file delete $ends
    set slacks {}
    set side ""
    foreach line $lines {
        if {[regexp {^(max|min)_delay/(setup|hold) group (.+)$} $line -> delay check group]} {
            set side [list $check $group]
        } elseif {$side ne "" && [regexp {(-?[\d.]+) \((MET|VIOLATED)\)} $line -> slack]} {
            dict lappend slacks $side $slack
        }
    }
    set stream [open $report w]
    puts $stream [format "%-8s %-12s %8s %10s %8s" check group wns tns ends]
    dict for {side values} $slacks {
        lassign $side check group
        set worst [tcl::mathfunc::min {*}$values]
        set total 0.0
        foreach value $values { if {$value < 0} { set total [expr {$total + $value}] } }
        puts $stream [format "%-8s %-12s %8.1f %10.1f %8d" $check [string map {" " _} $group] $worst $total [llength $values]]
    }
    close $stream
}

# chain pins that a net reaches, through buffers
proc chain_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master]) || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
            lappend found $iterm
        } elseif {[string match BUF* $master]} {
            lappend found {*}[chain_sinks [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

# Each chain runs from its scan_in port through reg_clk flops, one lockup latch and clk flops
# into the same bit of the first tile, with the stages of each synchronizer side by side and
# in order, and every scan flop of the strip on exactly one chain.
proc check_strip_chains {first_tile} {
    set block [ord::get_db_block]
    set seen 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
        set net [$bterm getNet]
        set chain {}
        while 1 {
            set sinks [chain_sinks $net]
            if {[llength $sinks] != 1} { error "check: scan chain $index reaches [llength $sinks] scan inputs from [$net getName]" }
            set sink [lindex $sinks 0]
            set inst [$sink getInst]
            if {[[$inst getMaster] isBlock]} {
                if {$inst ne $first_tile || [[$sink getMTerm] getName] ne "scan_in\[$index\]"} {
                    error "check: scan chain $index ends at [$inst getName]/[[$sink getMTerm] getName]"
                }
                break
            }
            lappend chain $inst
            set net [[$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]] getNet]
        }

        set phase reg_clk
        set slow 0
        set previous ""
        foreach inst $chain {
            set name [$inst getName]
            if {[string match DLL* [[$inst getMaster] getName]]} {
                if {$phase ne "reg_clk" || !$slow} { error "check: scan chain $index has a lockup latch out of place at $name" }
                set phase clk
            } else {
                set clock [flop_clock $inst]
                if {$clock eq "reg_clk" && $phase eq "clk"} { error "check: scan chain $index has $name on reg_clk after clk flops" }
                if {$clock eq "clk" && $phase eq "reg_clk" && $slow} { error "check: scan chain $index enters clk at $name without a lockup latch" }
                if {$clock eq "clk"} { set phase clk } else { set slow 1 }
                incr seen
            }
            set at [string first first_stage $previous]
            if {$at >= 0 && $name ne [string replace $previous $at [expr {$at + 10}] second_stage]} {
                error "check: scan chain $index follows $previous with $name, not its second stage"
            }
            if {[string first second_stage $name] >= 0 && [string first first_stage $previous] < 0} {
                error "check: scan chain $index reaches $name without its first stage"
            }
            set previous $name
        }
        if {[string first first_stage $previous] >= 0} { error "check: scan chain $index ends on $previous" }
    }
    set chains [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] { $bterm getName }] {^scan_in\[}]]
    set flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
    }
    if {$seen != $flops} { error "check: the scan chains hold $seen of the $flops scan flops" }
    puts "check: $chains scan chains hold all $flops strip flops in order"
}

# Signal ports whose net meets any cell other than a buffer, tiles included. Clock ports feed
# their trees.
proc bare_ports {} {
    set bare {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach iterm [$net getITerms] {
            set cells [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]]
            if {![llength $cells] || ![get_property [lindex $cells 0] is_buffer]} {
                lappend bare $net
                break
            }
        }
    }
    return $bare
}

# A port that a repair left meeting logic gets a buffer again, since every port that switches
# needs one. The routing stage's setup repair took the buffer of core_rst_n away (array run
# 006). The buffer drives all that the port drove, or feeds the port from its driver.
proc buffer_bare_ports {cell} {
    set nets [bare_ports]
    foreach net $nets {
        insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name port_buffer -net_name port_buffer
    }
    puts "check: [llength $nets] ports buffered again[expr {[llength $nets] ? ": [join [lmap net $nets { $net getName }] {, }]" : ""}]"
}

proc check_port_buffers {} {
    set nets [bare_ports]
    if {[llength $nets]} {
        error "check: [llength $nets] ports meet logic with no buffer between: [join [lmap net [lrange $nets 0 9] { $net getName }] {, }]"
    }
    puts "check: every port meets buffers alone"
}

# The clock tree keeps the sink slew limit that it was given: the slowest edge at a register's
# clock pin of the top's own logic, over the corners loaded and on the current parasitics, is
# at most the limit. Tile clock pins are left to the tiles' own timing.
proc check_sink_slew {limit} {
    set worst 0.0
    set name ""
    set count 0
    foreach pin [all_registers -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        incr count
        foreach edge {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $edge]
            if {$slew > $worst} { set worst $slew; set name [get_full_name $pin] }
        }
    }
    if {$count == 0} { error "check: no register clock pins to judge the sink slew on" }
    puts [format "check: sink slew at most %.1f ps over %d register clock pins (limit %s ps), at %s" \
        $worst $count $limit $name]
    if {$worst > $limit} {
        error [format "check: the clock tree breaks its sink slew limit: %.1f ps at %s, limit %s ps" $worst $name $limit]
    }
}
