proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops of a synchronizer form one unit, first stage ahead, so that no chain splits the pair.
proc scan_units {flops} {
    set seconds {}
    foreach inst $flops {
        if {[string first second_stage [$inst getName]] >= 0} { dict set seconds [$inst getName] $inst }
    }
    set units {}
    foreach inst $flops {
        set name [$inst getName]
        if {[dict exists $seconds $name]} continue
        set at [string first first_stage $name]
        if {$at < 0} {
            lappend units [list $inst]
            continue
        }
        set partner [string replace $name $at [expr {$at + 10}] second_stage]
        if {![dict exists $seconds $partner]} { error "scan: $name has no second stage" }
        lappend units [list $inst [dict get $seconds $partner]]
    }
    if {[llength [concat {*}$units]] != [llength $flops]} { error "scan: a second stage has no first" }
    return $units
}

# Split units into count groups of about equal flops, in x order.
proc split_by_x {units count} {
    set units [lsort -integer -index 0 [lmap unit $units { list [lindex [centre [lindex $unit 0]] 0] $unit }]]
    set total 0
    foreach entry $units { incr total [llength [lindex $entry 1]] }
    set groups [lrepeat $count {}]
    set done 0
    foreach entry $units {
        set group [expr {min($count - 1, $done * $count / max($total, 1))}]
        lset groups $group [concat [lindex $groups $group] [list [lindex $entry 1]]]
        incr done [llength [lindex $entry 1]]
    }
    return $groups
}

proc by_height {units} {
    lmap entry [lsort -integer -index 0 [lmap unit $units { list [lindex [centre [lindex $unit 0]] 1] $unit }]] {
        lindex $entry 1
    }
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_net_[$inst getName]"]
        $iterm connect $net
    }
    return $net
}

# Each chain runs from its scan_in port through reg_clk flops, a lockup latch and clk flops
# into the first tile. The latch is transparent while reg_clk is low, so it holds the last
# reg_clk bit across the rising edge that the clk flops capture on.
proc stitch_strip_chains {first_tile lockup_master} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]
    set domains {reg_clk {} clk {}}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        dict lappend domains [flop_clock $inst] $inst
    }

    set ports {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
            lassign [$bterm getFirstPinLocation] found x y
            lappend ports [list $x $bterm]
        }
    }
    set ports [lmap entry [lsort -integer -index 0 $ports] { lindex $entry 1 }]
    set count [llength $ports]
    set slow [split_by_x [scan_units [dict get $domains reg_clk]] $count]
    set fast [split_by_x [scan_units [dict get $domains clk]] $count]
    set lockup_cell [[ord::get_db] findMaster $lockup_master]
    set lockup_clock [[$block findBTerm reg_clk] getNet]

    foreach bterm $ports slow_units $slow fast_units $fast {
        regexp {\[(\d+)\]} [$bterm getName] -> index
        set port_net [$bterm getNet]
        set tile_pin [$first_tile findITerm "scan_in\[$index\]"]
        $tile_pin disconnect
        set net $port_net
        set length 0

        foreach unit [by_height $slow_units] {
            foreach inst $unit {
                [$inst findITerm SE] connect $enable
                [$inst findITerm SI] connect $net
                set net [output_net $block $inst QN]
                incr length
            }
        }

        set fast_order [by_height $fast_units]
        if {[llength $slow_units] && [llength $fast_units]} {
            set latch [odb::dbInst_create $block $lockup_cell "scan_lockup_$index"]
            [$latch findITerm CLK] connect $lockup_clock
            [$latch findITerm D] connect $net
            set net [output_net $block $latch Q]
            $latch setLocation {*}[centre [lindex $fast_order 0 0]]
            $latch setPlacementStatus PLACED
        }

        foreach unit $fast_order {
            foreach inst $unit {
                [$inst findITerm SE] connect $enable
                [$inst findITerm SI] connect $net
                set net [output_net $block $inst QN]
                incr length
            }
        }

        $tile_pin connect $net
        puts "scan: chain $index holds $length strip flops"
    }
}
