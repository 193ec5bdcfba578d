proc check_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                if {$open < 10} {
                    puts "open supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
                }
                incr open
            }
        }
    }
    if {$open} {
        error "check: $open supply pins are unconnected"
    }
    puts "check: every supply pin is connected"
}

proc check_constrained {} {
    with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
    if {[string trim $text] ne ""} {
        puts $text
        error "check: unconstrained endpoints"
    }
    puts "check: every endpoint is constrained"
}

proc check_legal_placement {} {
    if {[catch {check_placement -verbose} message]} {
        error "check: illegal placement: $message"
    }
    puts "check: placement is legal"
}

# Every pin has a clear track inward: no strap of the pin's layer lies in line with it.
proc check_pins_clear_of_grid {} {
    set block [ord::get_db_block]
    set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    set hits 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net isSpecial]} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
                foreach strap $straps {
                    lassign $strap strap_layer x0 y0 x1 y1
                    if {$strap_layer ne $layer} {
                        continue
                    }
                    if {($vertical && [$box xMin] < $x1 && [$box xMax] > $x0) ||
                        (!$vertical && [$box yMin] < $y1 && [$box yMax] > $y0)} {
                        puts "pin in line with a strap: [$bterm getName] ([$layer getName])"
                        incr hits
                        break
                    }
                }
            }
        }
    }
    if {$hits} {
        error "check: $hits pins lie in line with a strap"
    }
    puts "check: every pin has a clear track inward"
}
