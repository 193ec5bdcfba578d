source flow/lane/common.tcl
source flow/check/stage.tcl
foreach lib $libraries {
    read_liberty $lib
}
read_db $build/3_place.odb
read_sdc tests/cases/lane_stage_checks/loose.sdc

set missed 0
proc expect_refusal {name} {
    if {[catch {uplevel #0 $name} message]} {
        puts "refused as expected: $message"
    } else {
        puts "not refused: $name"
        incr ::missed
    }
}

expect_refusal check_constrained

# two cells on one site
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [llength $cells] < 2} {
        lappend cells $inst
    }
}
lassign $cells first second
$second setLocation {*}[$first getLocation]
expect_refusal check_legal_placement

[$first findITerm VSS] disconnect
expect_refusal check_supply_pins

# a chain pin moved onto a strap of its own layer
set strap_x [expr {round(($core_margin + [dict get $vertical_straps offset]) * [$block getDbUnitsPerMicron])}]
set bpin [lindex [[$block findBTerm "$scan_inputs\[0\]"] getBPins] 0]
set box [$bpin getBBox]
set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create [$block findBTerm "$scan_inputs\[0\]"]]
odb::dbBox_create $bpin $layer [expr {$strap_x - 12}] 0 [expr {$strap_x + 12}] [$box dy]
$bpin setPlacementStatus FIRM
expect_refusal check_pins_clear_of_grid

exit $missed
