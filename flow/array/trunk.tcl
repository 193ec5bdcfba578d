proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

proc plant_trunk_buffer {name cell loads x y} {
    set inst [insert_buffer -buffer_cell $cell -load_pins $loads \
        -location [list $x $y] -buffer_name $name -net_name $name]
    set cell [[ord::get_db_block] findInst [get_full_name $inst]]
    lappend ::trunk_cells $cell
    return $cell
}

# sinks behind an arm: its tiles, and the strip while the arm also leads to the branch from
# which the strip's arm leaves
proc arm_loads {lanes} {
    set loads [lmap lane $lanes { dict get $::lane_clock_pins $lane }]
    if {0 in $lanes && [llength $lanes] >= $::strip_branch_lanes} { lappend loads {*}$::strip_clock_pins }
    return $loads
}

proc lanes_centre {lanes} {
    set heights [lmap lane $lanes { dict get $::lane_clock_y $lane }]
    expr {([tcl::mathfunc::min {*}$heights] + [tcl::mathfunc::max {*}$heights]) / 2.0}
}

# An arm has a buffer at its branch point and a repeater for every further lane pitch. The
# arm to a tile ends in a buffer beside the tile's clk pin, so that every arm wire joins
# buffers alone and is routed on the clock layers.
proc grow_arm {lanes from to} {
    set count [expr {max(1, int(round(abs($to - $from) / $::trunk_segment)))}]
    set step [expr {($to - $from) / $count}]
    set side [expr {$to > $from ? 1 : -1}]
    set label [lindex $lanes 0]_[lindex $lanes end]
    for {set i 0} {$i < $count} {incr i} {
        plant_trunk_buffer clk_trunk_${label}_$i $::trunk_buffer [arm_loads $lanes] $::trunk_x \
            [expr {$from + $i * $step + $side * $::trunk_offset}]
    }
    if {[llength $lanes] > 1} {
        branch $lanes $to
    } else {
        plant_trunk_buffer clk_trunk_${label}_pin $::lane_pin_buffer [arm_loads $lanes] $::lane_pin_x $to
    }
}

proc branch {lanes y} {
    set half [expr {[llength $lanes] / 2}]

    # The strip's arm leaves from a branch point of the trunk (strip_branch_lanes) and ends at
    # a tap in the middle of the strip, from which the tree builder takes over. Like the
    # tiles' arms it has repeaters along its length. From the branch of lanes 0 to 3 with
    # one wire of 270 um on M7, the strip's flops came 31 ps after the tiles' registers at
    # FF on sign-off's extraction (array run 005).
    if {0 in $lanes && [llength $lanes] == $::strip_branch_lanes} {
        set to [lindex $::strip_centre 1]
        set count [expr {max(1, int(round(abs($y - $to) / $::trunk_segment)) + $::strip_arm_extra)}]
        set step [expr {($to - $y) / $count}]
        for {set i 0} {$i < $count} {incr i} {
            plant_trunk_buffer clk_strip_arm_$i $::trunk_buffer $::strip_clock_pins $::trunk_x \
                [expr {$y + $i * $step - $::trunk_offset}]
        }
        set tap [plant_trunk_buffer clk_strip_tap $::trunk_buffer $::strip_clock_pins {*}$::strip_centre]
        set ::strip_tap [[$tap findITerm Y] getNet]
    }

    foreach group [list [lrange $lanes 0 $half-1] [lrange $lanes $half end]] {
        if {[llength $group] == 1} {
            grow_arm $group $y [dict get $::lane_clock_y [lindex $group 0]]
        } else {
            grow_arm $group $y [lanes_centre $group]
        }
    }
}

# Builds the core clock's trunk from the clk port to every tile pin and to the strip's tap,
# and returns the tap net.
proc plant_trunk {} {
    set ::trunk_cells {}
    set ::lane_clock_pins {}
    set ::lane_clock_y {}
    set ::strip_clock_pins {}
    foreach pin [get_pins -of_objects [get_nets clk]] {
        if {[get_property $pin direction] ne "input"} continue
        if {[regexp {g_lane\[(\d+)\]\.u_lane/clk$} [get_full_name $pin] -> lane]} {
            dict set ::lane_clock_pins $lane $pin
        } else {
            lappend ::strip_clock_pins $pin
        }
    }
    foreach inst [lane_instances] {
        regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
        dict set ::lane_clock_y $lane [microns [lindex [[$inst findITerm clk] getAvgXY] 2]]
    }

    # strip centre from its sinks
    set xs {}
    set ys {}
    foreach pin $::strip_clock_pins {
        set box [[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getBBox]
        lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set ::strip_centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]

    set lanes [lsort -integer [dict keys $::lane_clock_pins]]
    set heights [lmap lane $lanes { dict get $::lane_clock_y $lane }]
    set ::trunk_segment [expr {([lindex $heights end] - [lindex $heights 0]) / ([llength $lanes] - 1)}]
    puts "trunk: [llength $lanes] tile pins [format %.2f $::trunk_segment] um apart, [llength $::strip_clock_pins] strip sinks"
    branch $lanes [lanes_centre $lanes]
    return $::strip_tap
}

# Legal places first, then the trunk is fixed, kept from repair and given its wide rule.
proc fix_trunk {} {
    detailed_placement
    create_ndr -name clock_trunk {*}$::trunk_rule
    foreach cell $::trunk_cells {
        $cell setPlacementStatus FIRM
        set_dont_touch [$cell getName]
        set net [[$cell findITerm Y] getNet]
        $net setSigType CLOCK
        if {$net ne $::strip_tap} {
            set_dont_touch [$net getName]
            assign_ndr -ndr clock_trunk -net [$net getName]
        }
    }
    [[ord::get_db_block] findNet clk] setSigType CLOCK
    set_dont_touch clk
    puts "trunk: [llength $::trunk_cells] buffers"
}

# One buffer behind every clock gate, at the middle of the gate's flops. The tree builder
# then sees each gated branch as a sink with its own delay, and balances the branches
# against the plain flops.
proc buffer_gated_clocks {cell} {
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            lappend xs [microns $x]
            lappend ys [microns $y]
        }
        set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        set buffer [insert_buffer -buffer_cell $cell -net [$net getName] -location $location \
            -buffer_name clk_gate_buffer -net_name clk_gated]
        [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
        $net setSigType CLOCK
        incr count
    }
    puts "trunk: $count clock gates buffered with $cell"
}
