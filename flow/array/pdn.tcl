source flow/array/common.tcl
source flow/array/checks.tcl
source flow/check/stage.tcl

read_views
read_db $out_dir/2_1_floorplan.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, rails up to M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
dict for {layer options} $straps {
    add_pdn_stripe -grid core -layer $layer {*}$options
}
set lower M1
foreach upper {M2 M5 M6 M7 M8 M9} {
    if {[dict exists $cut_pitches $lower]} {
        add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch [dict get $cut_pitches $lower]
    } else {
        add_pdn_connect -grid core -layers [list $lower $upper]
    }
    set lower $upper
}

# tiles, joined from their M6 pins to the M7 straps
# M6 to M7 vias need the wider cut pitch, or V6 spacing fails in the sign-off deck.
define_pdn_grid -name lanes -macro -cells $lane_master -halo $lane_halo -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch [dict get $cut_pitches M6]

pdngen

# The kit gives M8 and M9 no resistance, which stops the grid analysis.
dict for {layer resistance} $upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
}
check_supply_pins
check_grid

write_db $out_dir/2_2_pdn.odb
