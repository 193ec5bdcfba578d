source flow/lane/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# utilization
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$cell_area / $core_area}]
if {$utilization > $utilization_target} {
    fail [format "utilization %.3f is above the target %.2f" $utilization $utilization_target]
} else {
    puts [format "utilization %.3f, target %.2f" $utilization $utilization_target]
}

# pin sides and layers
set die [$block getDieArea]
proc pin_place {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    set die $::die
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } else {
        set side inside
    }
    list $side [$layer getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set planned ""
    foreach {pattern side} $pin_sides {
        if {[string match $pattern $name]} {
            set planned $side
            break
        }
    }
    if {[llength [$bterm getBPins]] == 0} {
        fail "$name is not placed"
        continue
    }
    lassign [pin_place $bterm] side layer x y
    set place($name) [list $side $layer $x $y]
    if {$planned eq ""} {
        fail "$name has no planned side"
    } elseif {$side ne $planned || $layer ne [dict get $side_layers $side]} {
        fail "$name is on the $side side on $layer, planned $planned on [dict get $side_layers $planned]"
    }
    incr pins
}
puts "$pins signal pins checked for side and layer"

# south and north partners
set partners {}
foreach {south north} [concat $chain_pairs [list $scan_inputs $scan_outputs]] {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $south || [string match "$south\\\[*" $name]} {
            lappend partners $name [string replace $name 0 [expr {[string length $south] - 1}] $north]
        }
    }
}
foreach {south north} $partners {
    if {![info exists place($north)]} {
        fail "$south has no partner $north"
        continue
    }
    lassign $place($south) - south_layer south_x
    lassign $place($north) - north_layer north_x
    if {$south_x != $north_x || $south_layer ne $north_layer} {
        fail [format "%s at x %.3f on %s, %s at x %.3f on %s" $south [expr {double($south_x) / $dbu}] $south_layer \
            $north [expr {double($north_x) / $dbu}] $north_layer]
    }
}
puts "[expr {[llength $partners] / 2}] south and north pairs checked"

# scan chains
# A chain passes from each scan input to one scan flop after another, through buffers,
# inverters and lockup latches alone, and ends at the scan output of the same index.
set scan_masters [dict values $scan_swap]
proc pass_through {inst} {
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    expr {$outputs == 1 && ($inputs == 1 || [string match DLL* [[$inst getMaster] getName]])}
}

proc chain_reach {net} {
    set scan_pins {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match "$::scan_outputs\\\[*" [$bterm getName]]} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] in $::scan_masters} {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend scan_pins $inst
                }
            } elseif {[pass_through $inst] && [[$iterm getMTerm] getName] ne "CLK"} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    list $scan_pins $ports
}

set chained 0
set longest 0
set shortest 1e9
for {set i 0} {$i < $scan_chains} {incr i} {
    set entry [$block findBTerm "$scan_inputs\[$i\]"]
    set exit "$scan_outputs\[$i\]"
    if {$entry eq "NULL" || [$entry getNet] eq "NULL"} {
        fail "chain $i has no connected $scan_inputs\[$i\]"
        continue
    }
    set net [$entry getNet]
    set length 0
    while 1 {
        lassign [chain_reach $net] scan_pins ports
        if {[llength $scan_pins] == 0 && $ports eq [list $exit]} {
            break
        }
        if {[llength $scan_pins] != 1 || [llength $ports]} {
            fail "chain $i forks or breaks after $length flops (scan inputs [llength $scan_pins], ports $ports)"
            set length -1
            break
        }
        set flop [lindex $scan_pins 0]
        if {[info exists on_chain($flop)]} {
            fail "[$flop getName] is on chains $on_chain($flop) and $i"
            set length -1
            break
        }
        set on_chain($flop) $i
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    if {$length >= 0} {
        set longest [expr {max($longest, $length)}]
        set shortest [expr {min($shortest, $length)}]
        incr chained $length
    }
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        incr scan_flops
        if {![info exists on_chain($inst)]} {
            fail "[$inst getName] is on no chain"
        }
        if {[[$inst findITerm SE] getNet] eq "NULL"} {
            fail "[$inst getName] has no scan enable"
        }
    }
}
puts "$scan_chains chains of $shortest to $longest hold $chained of $scan_flops scan flops"

# routing layers
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
if {$max_routing_layer ne "M6"} {
    fail "routing ends at $max_routing_layer, not M6"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                fail "[$bterm getName] has a shape on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
                fail "[$net getName] has a wire on [[$box getTechLayer] getName]"
            }
        }
    }
}
puts "routing layers end at $max_routing_layer"

if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: passed"
