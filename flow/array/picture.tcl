source flow/array/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $lane_lef
read_def $::env(PICTURE_DEF)

# Supplies, fill and the tiles' obstructions are left out, so that the cells, the trunk and
# the signal wires show.
set options {}
foreach option {"Instances/Physical/Fill cell" "Nets/Power" "Nets/Ground"} {
    lappend options -display_option [list $option false]
}

# The die is 26 times taller than wide. The south end shows the strip, the trunk's lowest
# branch and the first two tiles. The column shows the whole die at about 3 um a pixel, where
# the tiles' names would cover the tiles.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
if {$::env(PICTURE_AREA) eq "column"} {
    set area [list 0 0 $width [expr {double([$die yMax]) / $dbu}]]
    lappend options -display_option [list "Misc/Instances/Names" false]
} else {
    set tops [lsort -integer [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        [$inst getBBox] yMax
    }]]
    set area [list 0 0 $width [expr {double([lindex $tops 1]) / $dbu + 2}]]
}
save_image -area $area -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
