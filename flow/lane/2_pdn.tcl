source flow/lane/common.tcl
source flow/check/stage.tcl
open_stage 2_floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6, pins on the top straps
define_pdn_grid -name core -voltage_domains CORE -pins [dict get $horizontal_straps layer]
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach straps [list $vertical_straps $horizontal_straps] {
    add_pdn_stripe -grid core -layer [dict get $straps layer] -width [dict get $straps width] \
        -spacing [dict get $straps spacing] -pitch [dict get $straps pitch] -offset [dict get $straps offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 [dict get $vertical_straps layer]]
add_pdn_connect -grid core -layers [list [dict get $vertical_straps layer] [dict get $horizontal_straps layer]]
pdngen

check_supply_pins
check_pins_clear_of_grid
save_stage 2_pdn
