source scripts/flat_design.tcl

set corners {ss tt ff}
read_design $corners
read_mode $::env(CHECK_SDC) $corners

set insertion_limit 595.0
set tile_limit 250.0
set tile_spread_limit 80.0
set skew_limit 100.0
set port_limit 25.0
set port_inputs {ffe_* req_in_* frame_in rsp_in_* rpt_in_* rst_in_n}
set port_outputs {fec_* req_out_* frame_out rsp_out_* rpt_out_* rst_out_n}

# late-derated arrival of the rising clock edge at each pin
proc late_arrivals {pins corner} {
    set arrivals {}
    foreach pin $pins {
        with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
        if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
            dict set arrivals [get_full_name $pin] $late
        }
    }
    return $arrivals
}

proc spread {values} {
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

proc off_mean {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    tcl::mathfunc::max {*}[lmap value $values { expr {abs($value - $mean)} }]
}

# clock pins of the registers behind the tile's port pins
proc port_registers {prefix} {
    set inputs [get_pins -quiet [lmap pattern $::port_inputs { string cat $prefix $pattern }]]
    set outputs [get_pins -quiet [lmap pattern $::port_outputs { string cat $prefix $pattern }]]
    if {$prefix eq ""} {
        set inputs [get_ports $::port_inputs]
        set outputs [get_ports $::port_outputs]
    }
    set cells {}
    foreach pin [get_fanout -from $inputs -endpoints_only] {
        dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
    foreach pin [get_fanin -to $outputs -startpoints_only] {
        if {[get_property $pin is_port]} {
            continue
        }
        dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
    set clock_pins {}
    foreach cell [dict keys $cells] {
        set clock_pin [get_pins -quiet $cell/CLK]
        if {[llength $clock_pin] && [dict exists $::flop_names [get_full_name $clock_pin]]} {
            lappend clock_pins $clock_pin
        }
    }
    return $clock_pins
}

# flops on the core clock, without the clock gates
set flops {}
set flop_names {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    lappend flops $pin
    dict set flop_names [get_full_name $pin] 1
}
set arrivals [late_arrivals $flops ss]
puts "flops on clk: [llength $flops], arrivals [dict size $arrivals]"

# each tile, from its own clk pin
set instances [block_instances]
set tiles $instances
if {![llength $tiles]} {
    set tiles [list ""]
}
set worst_tile 0.0
set worst_tile_spread 0.0
set worst_port 0.0
foreach instance $tiles {
    set prefix [expr {$instance eq "" ? "" : "$instance/"}]
    if {$instance eq ""} {
        set clock_arrival 0.0
    } else {
        set clock_arrival [dict get [late_arrivals [get_pins ${prefix}clk] ss] ${prefix}clk]
    }
    set inside {}
    dict for {name arrival} $arrivals {
        if {[string equal -length [string length $prefix] $prefix $name]} {
            lappend inside $arrival
        }
    }
    set insertion [expr {[tcl::mathfunc::max {*}$inside] - $clock_arrival}]
    set tile_spread [spread $inside]

    set ports [port_registers $prefix]
    set offsets {}
    foreach corner $corners {
        lappend offsets [off_mean [dict values [late_arrivals $ports $corner]]]
    }
    set port_off [tcl::mathfunc::max {*}$offsets]
    puts [format "tile %-18s clk pin %6.1f  insertion %6.1f  spread %5.1f  port registers %d off mean %s ps" \
        [expr {$instance eq "" ? "dfe_lane" : $instance}] $clock_arrival $insertion $tile_spread [llength $ports] \
        [join [lmap corner $corners offset $offsets { format "%s %.1f" $corner $offset }] ", "]]
    set worst_tile [expr {max($worst_tile, $insertion)}]
    set worst_tile_spread [expr {max($worst_tile_spread, $tile_spread)}]
    set worst_port [expr {max($worst_port, $port_off)}]
}

# the whole block, from the top's clk pin
set all [dict values $arrivals]
set insertion [tcl::mathfunc::max {*}$all]
set skew [spread $all]
if {[llength $instances]} {
    puts [format "block: insertion %.1f ps, skew %.1f ps over %d flops" $insertion $skew [llength $all]]
}

set figures [list \
    [list "tile insertion" $worst_tile $tile_limit] \
    [list "tile spread" $worst_tile_spread $tile_spread_limit] \
    [list "port registers off mean" $worst_port $port_limit]]
if {[llength $instances]} {
    lappend figures [list insertion $insertion $insertion_limit] [list skew $skew $skew_limit]
}
set over {}
set within {}
foreach figure $figures {
    lassign $figure name value limit
    set text [format "%s %.1f ps (limit %.0f)" $name $value $limit]
    if {$value > $limit} {
        lappend over $text
    } else {
        lappend within $text
    }
}
if {[llength $over]} {
    puts "FAIL clock_insertion: [join [concat $over $within] {, }]"
    exit 1
}
if {![llength $instances]} {
    puts "FAIL clock_insertion: the top is not routed, so the block's insertion and skew are not measured;\
        the tile alone has [join $within {, }]"
    exit 1
}
puts "PASS clock_insertion: [join $within {, }]"
