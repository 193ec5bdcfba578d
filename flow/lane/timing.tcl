proc open_corners {name corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [dict get $::corner_libraries $corner] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $::build/$name.odb
}

# clock pins of the registers that the port paths start or end at
proc port_registers {} {
    set inputs [get_ports $::port_register_inputs]
    set outputs [get_ports $::port_register_outputs]
    set cells {}
    foreach pin [get_fanout -from $inputs -endpoints_only] {
        dict set cells [get_full_name [$pin instance]] 1
    }
    foreach pin [get_fanin -to $outputs -startpoints_only] {
        if {[$pin is_top_level_port]} {
            continue
        }
        dict set cells [get_full_name [$pin instance]] 1
    }
    set clock_pins {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {[dict exists $cells [get_full_name [$pin instance]]]} {
            lappend clock_pins $pin
        }
    }
    return $clock_pins
}

# rising-edge clock arrival at each pin, midway between early and late
proc clock_arrivals {pins corner} {
    set arrivals {}
    foreach pin $pins {
        with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
        if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
            dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
        }
    }
    return $arrivals
}

proc spread {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set off 0.0
    foreach value $values {
        set off [expr {max($off, abs($value - $mean))}]
    }
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean $off
}

# insertion, skew and the port registers' spread at each corner, and the slack of each
proc report_clock_and_slack {corners file} {
    file mkdir [file dirname $file]
    set out [open $file w]
    set sinks [all_registers -clock_pins -edge_triggered]
    set ports [port_registers]
    puts $out [format "%-6s  %9s  %9s  %9s  %7s  %10s  %10s" corner min max mean spread "port regs" "port off"]
    foreach corner $corners {
        lassign [spread [dict values [clock_arrivals $sinks $corner]]] low high mean
        lassign [spread [dict values [clock_arrivals $ports $corner]]] - - - port_off
        puts $out [format "%-6s  %9.1f  %9.1f  %9.1f  %7.1f  %10d  %10.1f" $corner $low $high $mean \
            [expr {$high - $low}] [llength $ports] $port_off]
    }
    puts $out ""
    foreach corner $corners {
        puts $out [format "%-6s  setup WNS %7.1f TNS %9.1f  hold WNS %7.1f TNS %9.1f" $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
    close $out
    puts [read [set in [open $file]]]
    close $in
}

# Port budgets count from the mean arrival at the registers, so the constraints are read
# again once the tree stands, and after the clock nets have parasitics, which the mean
# would otherwise leave out.
proc read_constraints_on_tree {} {
    set ::clock_tree_built 1
    set ::flow_scan_free 1
    set ::flow_setup_corner [lindex $::repair_corners 0]
    read_sdc $::constraints
}

# Every signal port meets buffers alone, so that no logic sits at the tile's edge.
proc check_port_buffers {} {
    set bare {}
    set buffer {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set iterms [$net getITerms]
        if {![llength $iterms]} {
            lappend bare [$bterm getName]
            continue
        }
        foreach iterm $iterms {
            set master [[[$iterm getInst] getMaster] getName]
            if {![dict exists $buffer $master]} {
                dict set buffer $master [get_property [lindex [get_lib_cells */$master] 0] is_buffer]
            }
            if {![dict get $buffer $master]} {
                lappend bare [$bterm getName]
                break
            }
        }
    }
    if {[llength $bare]} {
        puts "ports without a buffer: [lrange $bare 0 9]"
        error "check: [llength $bare] ports meet logic with no buffer between"
    }
    puts "check: every port meets buffers alone"
}
