# The abstract's writer merges nearby shapes into wide obstructions, which near the edges
# covered whole rows of pins and left the top's router too little room. Near the edges, and
# around each pin's own wiring on its layer, the abstract therefore takes the real shapes: the
# pin grows by its net's wires on that layer that connect to it, and every other shape there
# is an obstruction on its own layer. Elsewhere the writer's obstructions stand, cut back to
# leave those places. M1 and the implant layers keep the writer's shapes, since the top routes
# from M2.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set zone [expr {round($edge_zone * $dbu)}]
set halo [expr {round($pin_halo * $dbu)}]
set die [$block getDieArea]
set inner [list [expr {[$die xMin] + $zone}] [expr {[$die yMin] + $zone}] \
    [expr {[$die xMax] - $zone}] [expr {[$die yMax] - $zone}]]
set exact_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni {M1 V0}} {
        lappend exact_layers [$layer getName]
    }
}

proc boxes_of {shape} {
    if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        lassign [$shape getViaXY] x y
        return [lmap box [$via getBoxes] {
            list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
        }]
    }
    list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc touches {box other} {
    lassign $box - x0 y0 x1 y1
    lassign $other - u0 v0 u1 v1
    expr {$x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1}
}

# a rectangle less another, as up to four rectangles
proc subtract {box cut} {
    lassign $box layer x0 y0 x1 y1
    lassign $cut - u0 v0 u1 v1
    if {$u0 >= $x1 || $u1 <= $x0 || $v0 >= $y1 || $v1 <= $y0} {
        return [list $box]
    }
    set pieces {}
    if {$v0 > $y0} { lappend pieces [list $layer $x0 $y0 $x1 $v0] }
    if {$v1 < $y1} { lappend pieces [list $layer $x0 $v1 $x1 $y1] }
    set low [expr {max($y0, $v0)}]
    set high [expr {min($y1, $v1)}]
    if {$u0 > $x0} { lappend pieces [list $layer $x0 $low $u0 $high] }
    if {$u1 < $x1} { lappend pieces [list $layer $u1 $low $x1 $high] }
    return $pieces
}

# every net's shapes on the exact layers
set net_shapes [dict create]
foreach net [$block getNets] {
    set shapes {}
    if {[$net getWire] ne "NULL"} {
        set iterator [odb::dbWireShapeItr]
        $iterator begin [$net getWire]
        set shape [odb::dbShape]
        while {[$iterator next $shape]} {
            lappend shapes {*}[boxes_of $shape]
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            lappend shapes {*}[boxes_of $sbox]
        }
    }
    dict set net_shapes $net [lsearch -all -inline -index 0 -regexp $shapes "^([join $exact_layers |])\$"]
}

# each pin with the wires on its layer that connect to it
set pin_shapes [dict create]
set exact_areas {}
dict for {net shapes} $net_shapes {
    if {[$net isSpecial] || ![llength [$net getBTerms]]} {
        continue
    }
    set grown {}
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend grown [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
                    [$box xMax] [$box yMax]]
            }
        }
    }
    set layer [lindex $grown 0 0]
    set rest [lsearch -all -inline -index 0 -exact $shapes $layer]
    set added 1
    while {$added} {
        set added 0
        set left {}
        foreach shape $rest {
            if {[lsearch -exact $grown $shape] < 0 &&
                [llength [lsearch -all -inline -not -exact [lmap part $grown {touches $shape $part}] 0]]} {
                lappend grown $shape
                set added 1
            } else {
                lappend left $shape
            }
        }
        set rest $left
    }
    set grown [lrange $grown 1 end]
    dict set pin_shapes [$net getName] $grown
    foreach shape $grown {
        lassign $shape - x0 y0 x1 y1
        lappend exact_areas [list $layer [expr {$x0 - $halo}] [expr {$y0 - $halo}] \
            [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    }
}

# places given exactly: the edge ring on every layer, and the pins' wiring with its halo on
# the pin's layer
set ring [list \
    [list * [$die xMin] [$die yMin] [lindex $inner 0] [$die yMax]] \
    [list * [lindex $inner 2] [$die yMin] [$die xMax] [$die yMax]] \
    [list * [$die xMin] [$die yMin] [$die xMax] [lindex $inner 1]] \
    [list * [$die xMin] [lindex $inner 3] [$die xMax] [$die yMax]]]
set deep_areas [lsearch -all -inline -not -exact [lmap area $exact_areas {
    expr {[touches $area [list - {*}$inner]] ? $area : ""}
}] ""]
set exact_areas [concat $ring $deep_areas]

# real shapes there, other than the grown pins
set obstructions {}
dict for {net shapes} $net_shapes {
    set grown [expr {[dict exists $pin_shapes [$net getName]] ? [dict get $pin_shapes [$net getName]] : {}}]
    foreach shape $shapes {
        if {[lsearch -exact $grown $shape] >= 0} {
            continue
        }
        foreach area $exact_areas {
            if {[lindex $area 0] in [list * [lindex $shape 0]] && [touches $shape $area]} {
                lappend obstructions $shape
                break
            }
        }
    }
}

# the writer's abstract, rewritten
set merged $views/dfe_lane.merged.lef
write_abstract_lef $merged
set source [open $merged]
set lines [split [read $source] \n]
close $source
file delete $merged

proc microns {box} {
    lassign $box - x0 y0 x1 y1
    format "%.3f %.3f %.3f %.3f" [expr {$x0 / double($::dbu)}] [expr {$y0 / double($::dbu)}] \
        [expr {$x1 / double($::dbu)}] [expr {$y1 / double($::dbu)}]
}

set abstract [open $views/dfe_lane.lef w]
set section ""
set pin ""
set layer ""
set kept 0
foreach line $lines {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
        set section pin
    } elseif {[regexp {^  OBS$} $line]} {
        set section obstruction
    } elseif {$section eq "pin" && [regexp {^    END$} $line] && [dict exists $pin_shapes $pin]} {
        # the grown shapes close the pin's PORT
        foreach shape [dict get $pin_shapes $pin] {
            puts $abstract "      LAYER [lindex $shape 0] ;"
            puts $abstract "        RECT  [microns $shape] ;"
        }
    } elseif {$section eq "obstruction" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$section eq "obstruction" && [regexp {^  END$} $line]} {
        set layer ""
        foreach shape [lsort -index 0 $obstructions] {
            if {[lindex $shape 0] ne $layer} {
                set layer [lindex $shape 0]
                puts $abstract "    LAYER $layer ;"
            }
            puts $abstract "      RECT  [microns $shape] ;"
        }
        set section ""
    } elseif {$section eq "obstruction" && $layer in $exact_layers &&
              [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$} $line -> head x0 y0 x1 y1 tail]} {
        set pieces [list [list $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]]
        foreach area $exact_areas {
            if {[lindex $area 0] in [list * $layer]} {
                set pieces [concat {*}[lmap piece $pieces { subtract $piece $area }]]
            }
        }
        foreach piece $pieces {
            puts $abstract "$head[microns $piece]$tail"
            incr kept
        }
        continue
    }
    puts $abstract $line
}
close $abstract
puts "abstract: [dict size $pin_shapes] pins grown by their wires, [llength $deep_areas] of them\
    beyond the edge zone, [llength $obstructions] exact shapes, $kept obstruction pieces kept"
