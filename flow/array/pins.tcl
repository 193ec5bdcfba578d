source flow/array/common.tcl
source flow/array/checks.tcl
source flow/check/stage.tcl

read_views
read_db $out_dir/2_2_pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# lane buses
# Each lane pin takes the row and layer of the tile pin that it feeds, on the west or east
# edge, at the least length that the layer's minimum area allows.
foreach inst [lane_instances] {
    lassign [$inst getLocation] x0 y0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} continue
        set bterm [lindex [$net getBTerms] 0]
        set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        set layer [$box getTechLayer]
        set width [$layer getWidth]
        set length [expr {(([$layer getArea] + $width - 1) / $width + 1) / 2 * 2}]
        set y [expr {$y0 + ([$box yMin] + [$box yMax]) / 2}]
        if {[string match ffe_* [$bterm getName]]} {
            set x [$die xMin]
        } elseif {[string match fec_* [$bterm getName]]} {
            set x [expr {[$die xMax] - $length}]
        } else {
            continue
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x [expr {$y - $width / 2}] [expr {$x + $length}] [expr {$y + $width / 2}]
        $bpin setPlacementStatus FIRM
    }
}

# other pins by wire length on their own edges, clear of the straps
set middle [expr {[$die yMax] / 2.0 / $dbu}]
set_io_pin_constraint -pin_names clk -region left:[expr {$middle - 5}]-[expr {$middle + 5}]
set south {}
set north {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match scan_out* $name]} {
        lappend north $name
    } elseif {[string match {reg_[a-z]*} $name] || [string match scan_in* $name] || $name in {core_rst_n scan_en}} {
        lappend south $name
    }
}
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $south -region bottom:*

# The placer only keeps pins off straps that reach the edge, so every column and row of a
# strap on a pin layer is shut to pins, with one track to spare on each side.
set excludes {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            set spare [$layer getPitch]
            if {[$layer getName] eq $chain_pins_layer} {
                set range [expr {double([$box xMin] - $spare) / $dbu}]-[expr {double([$box xMax] + $spare) / $dbu}]
                dict set excludes bottom:$range 1
                dict set excludes top:$range 1
            } elseif {[$layer getName] eq $clock_pin_layer} {
                dict set excludes left:[expr {double([$box yMin] - $spare) / $dbu}]-[expr {double([$box yMax] + $spare) / $dbu}] 1
            }
        }
    }
}
place_pins -hor_layers $clock_pin_layer -ver_layers $chain_pins_layer -min_distance 4 -min_distance_in_tracks \
    {*}[concat {*}[lmap range [dict keys $excludes] { list -exclude $range }]]

check_pins_clear_of_grid

write_db $out_dir/2_floorplan.odb
write_def $out_dir/2_floorplan.def
