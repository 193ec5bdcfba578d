proc check_setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc corner_file {pattern corner} {
    string map [list CORNER $corner _SS_ _[string toupper $corner]_] $pattern
}

# instances of the hardened block, in lane order
proc block_instances {} {
    set block [check_setting CHECK_BLOCK]
    if {$block eq ""} {
        return {}
    }
    set found {}
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] eq $block} {
            lappend found [get_full_name $cell]
        }
    }
    lsort -dictionary $found
}

# The top and every block instance with their own parasitics, or the blocks as their
# Liberty views when CHECK_BLOCK_VIEW is set.
proc read_design {corners} {
    define_corners {*}$corners
    set view [check_setting CHECK_BLOCK_VIEW]
    foreach corner $corners {
        foreach library $::env(CHECK_LIBS) {
            read_liberty -corner $corner [corner_file $library $corner]
        }
        if {$view ne ""} {
            read_liberty -corner $corner [corner_file $view $corner]
        }
    }
    if {$view ne ""} {
        read_verilog $::env(CHECK_TOP_NETLIST)
    } else {
        foreach netlist [concat [check_setting CHECK_BLOCK_NETLIST] $::env(CHECK_TOP_NETLIST)] {
            read_verilog $netlist
        }
    }
    link_design $::env(CHECK_TOP)

    set instances [block_instances]
    foreach corner $corners {
        set top_spef [check_setting CHECK_TOP_SPEF]
        if {$top_spef ne ""} {
            read_spef -corner $corner [corner_file $top_spef $corner]
        }
        if {$view ne ""} {
            continue
        }
        foreach instance $instances {
            read_spef -corner $corner -path $instance [corner_file $::env(CHECK_BLOCK_SPEF) $corner]
        }
    }
    puts "design: $::env(CHECK_TOP) with [llength $instances] block instances, corners $corners"
    # The parasitics are the flow's final extraction, which the extraction check compares with
    # sign-off's extraction of the same layout.
    set read {}
    foreach name {CHECK_TOP_SPEF CHECK_BLOCK_SPEF} {
        if {[check_setting $name] ne "" && !($name eq "CHECK_BLOCK_SPEF" && $view ne "")} {
            lappend read [check_setting $name]
        }
    }
    puts "parasitics: [expr {[llength $read] ? [join $read {, }] : {none}}]"
}

# The clocks are propagated, and port budgets count from the mean arrival, as after the tree.
# Where the constraints bound a path by the mean latency, they take it from the first corner.
proc read_mode {sdc corners} {
    set ::clock_tree_built 1
    set ::flow_setup_corner [lindex $corners 0]
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

# Worst setup and hold slack at a pin, over both data edges. The timer refuses a tile pin
# that is left open at the top (the north outputs of the last tile), which counts as untimed.
proc pin_slacks {pin corner} {
    if {[catch { with_output_to_variable text { report_slack -scene $corner -digits 3 $pin } }]} {
        return {- -}
    }
    set setup {}
    set hold {}
    foreach {- early late} [regexp -all -inline {[rf] (---|-?[0-9.]+):(---|-?[0-9.]+)} $text] {
        if {$early ne "---"} {
            lappend hold $early
        }
        if {$late ne "---"} {
            lappend setup $late
        }
    }
    list [expr {[llength $setup] ? [tcl::mathfunc::min {*}$setup] : "-"}] \
        [expr {[llength $hold] ? [tcl::mathfunc::min {*}$hold] : "-"}]
}

# slacks at every signal pin of every block instance, a line each
proc write_pin_slacks {file corner} {
    set out [open $file w]
    set pins 0
    foreach instance [block_instances] {
        foreach pin [get_pins $instance/*] {
            if {[get_full_name $pin] eq "$instance/clk"} {
                continue
            }
            incr pins
            lassign [pin_slacks $pin $corner] setup hold
            puts $out [list [get_full_name $pin] setup $setup]
            puts $out [list [get_full_name $pin] hold $hold]
        }
    }
    close $out
    return $pins
}


# Clock pins of the registers behind the kit's clock gates, through the gates' clock buffers.
proc gated_register_clock_pins {} {
    set found {}
    set todo {}
    foreach cell [get_cells -hierarchical *] {
        if {[string match ICG* [get_property $cell ref_name]]} {
            lappend todo [get_pins [get_full_name $cell]/GCLK]
        }
    }
    while {[llength $todo]} {
        set todo [lassign $todo pin]
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set ref [get_property $cell ref_name]
            if {[string match BUF* $ref]} {
                lappend todo [get_pins [get_full_name $cell]/Y]
            } elseif {[get_property $load is_register_clock]} {
                lappend found $load
            }
        }
    }
    return $found
}

# Register clock pins whose register has no hold slack on any data pin (D or SI).
proc untimed_registers {clock_pins} {
    set found {}
    foreach pin $clock_pins {
        set cell [get_full_name [get_cells -of_objects $pin]]
        set timed 0
        set data [get_pins -quiet [list $cell/D $cell/SI]]
        foreach input $data {
            set slack [get_property $input slack_min]
            if {$slack ne "INF" && $slack < 1e6} { set timed 1 }
        }
        if {[llength $data] && !$timed} { lappend found [get_full_name $pin] }
    }
    return $found
}
