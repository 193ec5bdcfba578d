# The abstract's writer merges nearby shapes into wide obstructions, which near the edges
# covered whole rows of pins and left the top's router too little room. Near the edges the
# abstract therefore takes the real shapes instead: a pin's own straight wire through the edge
# band becomes part of that pin, and every other shape there an obstruction on its own layer.
# Further in, the writer's obstructions stand, cut back to the interior.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set zone [expr {round($edge_zone * $dbu)}]
set die [$block getDieArea]
set inner [list [expr {[$die xMin] + $zone}] [expr {[$die yMin] + $zone}] \
    [expr {[$die xMax] - $zone}] [expr {[$die yMax] - $zone}]]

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

proc inside {box area} {
    lassign $box - x0 y0 x1 y1
    lassign $area u0 v0 u1 v1
    expr {$x0 >= $u0 && $y0 >= $v0 && $x1 <= $u1 && $y1 <= $v1}
}

proc touches {box other} {
    lassign $box - x0 y0 x1 y1
    lassign $other - u0 v0 u1 v1
    expr {$x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1}
}

# the part of a wire between the pin's edge and the interior, where the writer's obstructions
# take over
proc edge_part {shape port} {
    lassign $shape layer x0 y0 x1 y1
    lassign $port - u0 v0 u1 v1
    lassign $::inner i0 j0 i1 j1
    set die [$::block getDieArea]
    if {$u0 == [$die xMin]} {
        set x1 [expr {min($x1, $i0)}]
    } elseif {$u1 == [$die xMax]} {
        set x0 [expr {max($x0, $i1)}]
    } elseif {$v0 == [$die yMin]} {
        set y1 [expr {min($y1, $j0)}]
    } elseif {$v1 == [$die yMax]} {
        set y0 [expr {max($y0, $j1)}]
    }
    list $layer $x0 $y0 $x1 $y1
}

# shapes near the edges, by net
set pin_shapes [dict create]
set obstructions {}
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
    set shapes [lsearch -all -inline -not -exact [lmap box $shapes {
        expr {[inside $box $inner] ? "" : $box}
    }] ""]

    # a pin grows by its net's wires on its layer that overlap it, which near the edge run
    # straight in
    set ports {}
    if {![$net isSpecial]} {
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    lappend ports [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
                        [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach shape $shapes {
        set grown 0
        foreach port $ports {
            if {[lindex $shape 0] eq [lindex $port 0] && [touches $shape $port]} {
                dict lappend pin_shapes [$net getName] [edge_part $shape $port]
                set grown 1
                break
            }
        }
        if {!$grown} {
            lappend obstructions $shape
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

set scale [expr {double($dbu)}]
proc microns {box} {
    lassign $box - x0 y0 x1 y1
    format "%.3f %.3f %.3f %.3f" [expr {$x0 / $::scale}] [expr {$y0 / $::scale}] \
        [expr {$x1 / $::scale}] [expr {$y1 / $::scale}]
}

set abstract [open $views/dfe_lane.lef w]
set section ""
set pin ""
set kept 0
set clipped 0
foreach line $lines {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
        set section pin
    } elseif {[regexp {^  OBS$} $line]} {
        set section obstruction
    } elseif {$section eq "pin" && [regexp {^    END$} $line] && [dict exists $pin_shapes $pin]} {
        # the extra port shapes close the pin's PORT
        set layer ""
        foreach shape [dict get $pin_shapes $pin] {
            if {[lindex $shape 0] ne $layer} {
                set layer [lindex $shape 0]
                puts $abstract "      LAYER $layer ;"
            }
            puts $abstract "        RECT  [microns $shape] ;"
        }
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
    } elseif {$section eq "obstruction" &&
              [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$} $line -> head x0 y0 x1 y1 tail]} {
        lassign $inner u0 v0 u1 v1
        set x0 [expr {max(round($x0 * $dbu), $u0)}]
        set y0 [expr {max(round($y0 * $dbu), $v0)}]
        set x1 [expr {min(round($x1 * $dbu), $u1)}]
        set y1 [expr {min(round($y1 * $dbu), $v1)}]
        if {$x1 <= $x0 || $y1 <= $y0} {
            incr clipped
            continue
        }
        incr kept
        set line "$head[microns [list - $x0 $y0 $x1 $y1]]$tail"
    }
    puts $abstract $line
}
close $abstract
puts "abstract: [dict size $pin_shapes] pins grown by their wires, [llength $obstructions] edge shapes,\
    $kept merged obstructions kept in the interior and $clipped dropped"
