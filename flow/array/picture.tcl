source flow/array/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $lane_lef
read_def $::env(PICTURE_DEF)

# The die is 26 times taller than wide, so the picture shows its south end: the strip, the
# trunk's lowest branch and the first two tiles.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tops [lsort -integer [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    [$inst getBBox] yMax
}]]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([lindex $tops 1]) / $dbu + 2}]]
# Supplies, fill and the tiles' obstructions are left out, so that the cells, the trunk and
# the signal wires show.
set options {}
foreach option {"Instances/Physical/Fill cell" "Nets/Power" "Nets/Ground"} {
    lappend options -display_option [list $option false]
}
save_image -area $area -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
