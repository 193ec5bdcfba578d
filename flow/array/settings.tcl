set out_dir $::env(ARRAY_BUILD)
set platform $::env(PLATFORM_DIR)

# libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set libraries $::env(ARRAY_LIBS)
set lane_lef $::env(LANE_LEF)
set lane_lib $::env(LANE_LIB)
set lane_master dfe_lane
set constraints constraints/dfe_array_func.sdc

# floorplan
set site_name asap7sc7p5t
set west_margin 12.0
set east_margin 8.0
set strip_height 40.0
set lane_channel 5.0
set lane_halo 1.0
set chain_pins_layer M5
set clock_pin_layer M6
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set rail_width 0.018
set straps {
    M5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0}
    M6 {-width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0}
    M7 {-width 0.544 -spacing 0.2 -pitch 10.8 -offset 3.0}
    M8 {-width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0}
    M9 {-width 1.6 -spacing 1.0 -pitch 21.6 -offset 6.0}
}
set cut_pitches {M6 0.078 M8 0.114}
set upper_layer_rc {M8 8.4e-3 M9 8.9e-3}

# placement
set place_density 0.6
set port_buffer BUFx2_ASAP7_75t_L
set dont_use $::env(ARRAY_DONT_USE)
set signal_layers M2-M7

# scan
set scan_swap {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set lockup_master DLLx1_ASAP7_75t_L
