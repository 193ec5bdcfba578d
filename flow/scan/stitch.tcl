proc scan_terminal {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        return $bterm
    }
    set iterm [$block findITerm $name]
    if {$iterm ne "NULL"} {
        return $iterm
    }
    error "scan stitch: no port or pin $name"
}

proc scan_terminal_x {terminal} {
    if {[string match *dbBTerm* $terminal]} {
        set box [[lindex [$terminal getBPins] 0] getBBox]
    } else {
        set box [[$terminal getInst] getBBox]
    }
    expr {([$box xMin] + [$box xMax]) / 2}
}

# The port or root net that clocks a flop, through buffers, inverters and clock gates.
proc scan_clock_root {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL"} {
            set net [$clock_pin getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            break
        }
    }
    return [$net getName]
}

proc scan_output_net {flop} {
    set pin [$flop findITerm QN]
    if {[$pin getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
        $pin connect $net
    }
    $pin getNet
}

# Removes a net that drives nothing, with the tie cells and buffers that fed only it.
proc scan_drop_unloaded {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set drivers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                return
            }
            lappend drivers $iterm
        }
        if {[llength $drivers] != 1} {
            return
        }
        set inst [[lindex $drivers 0] getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] > 1} {
            return
        }
        set upstream [expr {[llength $inputs] ? [[lindex $inputs 0] getNet] : "NULL"}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
    }
}

proc scan_connect_exit {terminal net} {
    set old [$terminal getNet]
    if {$old ne "NULL"} {
        $terminal disconnect
        scan_drop_unloaded $old
    }
    $terminal connect $net
}

# Stitches every open scan flop into chains by location: the core is cut into as many
# vertical strips of equal flop count as there are chains, the strips go to the chains in
# the order of their entry terminals along x, and each chain runs south to north through
# its strip, row by row in alternating direction. Where the clock root changes along a
# chain, a lockup latch on the earlier clock holds the data for half a cycle.
proc scan_stitch {args} {
    array set option {-no_end {} -lockup DLLx1_ASAP7_75t_L}
    array set option $args
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

    set enable_terminal [scan_terminal $option(-enable)]
    set enable [$enable_terminal getNet]
    if {$enable eq "NULL"} {
        set enable [odb::dbNet_create $block "$option(-enable)_scan"]
        $enable_terminal connect $enable
    }
    set flops {}
    set roots {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $option(-masters)} {
            continue
        }
        set scan_in [$inst findITerm SI]
        if {[$scan_in getNet] ne "NULL"} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set root [scan_clock_root $inst]
        dict set roots $inst $root
        lappend flops [list $x $y $inst $root]
    }

    set chains {}
    foreach entry $option(-inputs) exit $option(-outputs) {
        set terminal [scan_terminal $entry]
        lappend chains [list [scan_terminal_x $terminal] $terminal [scan_terminal $exit]]
    }
    set chains [lsort -real -index 0 $chains]
    set count [llength $flops]
    set flops [lsort -real -index 0 $flops]

    set lengths {}
    set latches 0
    set index 0
    foreach chain $chains {
        lassign $chain x entry exit
        set first [expr {$index * $count / [llength $chains]}]
        set last [expr {($index + 1) * $count / [llength $chains] - 1}]
        incr index

        # south to north, alternating direction in each row
        set keyed {}
        foreach flop [lrange $flops $first $last] {
            lassign $flop x y inst root
            set row [expr {int($y / $row_height)}]
            lappend keyed [list $root $row [expr {$row % 2 ? -$x : $x}] $inst]
        }
        set order [lmap item [lsort -index 0 [lsort -integer -index 1 [lsort -real -index 2 $keyed]]] { lindex $item 3 }]

        # no chain ends on a flop that must not be observed last
        for {set k [expr {[llength $order] - 1}]} {$k >= 0} {incr k -1} {
            if {[lsearch -glob $option(-no_end) [[lindex $order $k] getName]] < 0} {
                break
            }
        }
        if {$k >= 0 && $k < [llength $order] - 1} {
            set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]
        }

        set net [$entry getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$entry getName]_scan"]
            $entry connect $net
        }
        set previous ""
        foreach inst $order {
            if {$previous ne "" && [dict get $roots $previous] ne [dict get $roots $inst]} {
                set latch [odb::dbInst_create $block [[ord::get_db] findMaster $option(-lockup)] "[$previous getName]_lockup"]
                [$latch findITerm D] connect $net
                [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
                set net [odb::dbNet_create $block "[$previous getName]_lockup_q"]
                [$latch findITerm Q] connect $net
                $latch setLocation {*}[$previous getLocation]
                $latch setPlacementStatus PLACED
                incr latches
            }
            [$inst findITerm SE] connect $enable
            [$inst findITerm SI] connect $net
            set net [scan_output_net $inst]
            set previous $inst
        }
        scan_connect_exit $exit $net
        lappend lengths [llength $order]
    }

    puts "scan stitch: $count flops in [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $latches lockup latches"
    return $lengths
}
