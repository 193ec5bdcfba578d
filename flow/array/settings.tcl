set out_dir $::env(ARRAY_BUILD)
set platform $::env(PLATFORM_DIR)

# libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set libraries $::env(ARRAY_LIBS)
set lane_lef $::env(LANE_LEF)
set lane_lib $::env(LANE_LIB)
set lane_master dfe_lane
# The 8-lane part holds the same top logic one level down, so its objects are found by query.
set top_module [expr {[info exists ::env(ARRAY_TOP)] ? $::env(ARRAY_TOP) : "dfe_array"}]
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
# The M7 pairs at the two ends of the row stand clear of the tiles and their halos. A pair over
# a tile's edge drew the core grid's M6 straps into the tile to reach it, and the two grids'
# vias there broke the V6 cut spacing.
set straps {
    M5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0}
    M6 {-width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0}
    M7 {-width 0.544 -spacing 0.2 -pitch 10.944 -offset 9.6}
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

# corners
# Repair times the slow and the fast corner together, and the final reports add the typical
# one. The trunk's SLVT buffers and the tile's views come in at every corner.
set repair_corners {ss ff}
set final_corners {ss tt ff}
set trunk_library $platform/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz

# clock tree
# The trunk buffers stand in a column of the west margin. A branch point lies in the channel
# between two tiles, where there are no rows, so each buffer steps out of the channel toward
# its own arm.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set lane_pin_buffer BUFx12f_ASAP7_75t_SL
set lane_pin_x 10.5
set trunk_x 8.0
set trunk_offset 3.24
# The trunk keeps the default width. Sign-off's extraction gives an M7 wire the same
# resistance per micron at 160 nm as at the default width, while the flow's estimates halved
# it, so that the tree and the repairs ahead of routing saw the trunk 40 ps faster at FF than
# sign-off did (array run 005). The wide spacing on M2 to M5 keeps the global router on
# M6 and M7: without it, it took 9 of the 57 arms down to M3 or M5.
set trunk_rule {-spacing {M2:M5 0.3 M7 0.096}}
# The strip's arm leaves the trunk at the branch of lanes 0 to 7 and has a repeater for every
# lane pitch that it spans but one, since the tap at its end costs a stage that a tile's pin
# buffer, next to its last repeater, does not (array run 005). With one repeater fewer the
# strip's flops came later, not earlier: 47 ps after the tiles' registers at FF on the clock
# tree stage's global routes, against 30 ps (array run 006).
set strip_branch_lanes 8
set strip_arm_extra -1
set clock_layers M6-M7
# The tree builder takes its limits in the libraries' time unit, ps, as every time of these
# settings is. Its skew limit of 20 ps leaves it no skew on purpose, so it builds balanced
# trees. The strip's rows leave the tree no room, so its leaf buffers stand in the margins
# beside the strip, up to 70 um from their flops. With the sink slew limit alone (75 ps) the
# leaves took up to 37 flops each and reached 74 ps at TT, over sign-off's 60 ps; with at most
# 8 flops a leaf and a limit of 40 ps at SS, every register clock pin of the top is within the
# limit on the clock tree stage's global routes and within 30 ps at TT once extracted (array
# run 008). The clock tree stage checks the limit.
set tree_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set strip_max_skew 20
set clock_sink_slew 40
set clock_leaf_fanout 8
set strip_delay_buffer BUFx4_ASAP7_75t_L
# A delay buffer goes in only where the strip is short by more than this, about half the
# buffer's delay at FF.
set strip_balance_step 6
set gate_buffer BUFx12f_ASAP7_75t_L

# repair
# Hold repair may also use the delay cells, which the bar on thin cells keeps out. It pads
# only the ends that miss the margin: left to itself it also pads those that meet it, which
# took over 5,000 delay cells in the east margin.
# Each stage's hold margin is the loss of hold slack at FF from that stage's estimate to the
# final extraction, at the 95th percentile over the ends that no later stage touched, on
# release 1.1's top: 1.5 ps from the clock tree stage's global routes and 1.7 ps from the
# routing stage's (array run 006). The ends beyond it are left to the next stage. The
# ECO times on sign-off's extraction with both corners in one session, which put the
# reference up to 1.1 ps off sign-off's.
# The top's views count its port budgets from the strip's flops, while flat timing counts them
# from every flop and so from the tiles' registers. Repair and the ECO's hold check take the
# east outputs' hold earlier where flat timing is the stricter: by the strip's offset from
# the tiles' registers at the hold corner, measured on the built tree, and by the views'
# error on a tile boundary path, 3.2 ps in array run 005, rounded up. The tile takes the
# west inputs' whole requirement (the specification's timing budgets), so only the ECO, on
# sign-off's extraction, holds the west inputs to the same rule, as a guard against a tree
# that asks more of them than the tile's 34 ps.
set views_error 4
# The tile takes the east outputs' whole hold requirement too. The top's estimates before the
# final extraction put the strip's flops, which the east outputs' budget counts from, too
# late, and so read the east outputs' hold worse than it ends. On release 1.4's tops at FF,
# 95% of the east ends gained at least 5.4 ps (16 lanes) and 8.0 ps (8 lanes) from the clock
# tree stage's estimate to the final extraction, and 9.8 and 13.6 ps from the routing stage's,
# and no end gained less than 4.6 and 8.9 ps. Those stages take the lesser figure off the
# east outputs' hold, so that they pad fewer ends that meet it once extracted; an end that
# gains less is left to the ECO, which times on the final extraction, takes nothing off and
# repairs what remains under its margin.
set east_credit_cts 5
set east_credit_route 9
set setup_margin 10
set hold_margin_cts 2
set hold_margin_route 2
set hold_margin_eco 2
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# The router's own options for hold repair come from the tool settings (tools/), and may be
# none.
set hold_repair_options [expr {[info exists ::env(PNR_HOLD_REPAIR_OPTIONS)] ? $::env(PNR_HOLD_REPAIR_OPTIONS) : ""}]

# routing
# Detailed routing starts only with no overflow and with setup at SS within this much of
# being met.
set route_setup_floor -10
# The SLVT fill goes beside the trunk's SLVT buffers.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
