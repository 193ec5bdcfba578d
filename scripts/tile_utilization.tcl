foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set target 52.0
set tolerance 3.0

# Fill and decap cells are CORE SPACER in the kit's LEF and stay out of the sum. Taps,
# port buffers and the clock tree count, as in the sign-off figure.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set cells 0
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
    }
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "%d cells with %d taps, %.1f um2 in a core of %.1f um2" $cells $taps $cell_area $core_area]
set verdict [expr {abs($utilization - $target) <= $tolerance ? "PASS" : "FAIL"}]
puts [format "%s tile_utilization: %.2f%% (target %.0f%%, within %.0f points)" $verdict $utilization $target $tolerance]
if {$verdict eq "FAIL"} {
    exit 1
}
