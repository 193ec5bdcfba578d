set design dfe_lane
set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)

# libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set libraries $::env(FLOW_LIBS)
set dont_use $::env(FLOW_DONT_USE)
set constraints constraints/dfe_lane_func.sdc

# corners
# Repair times the slow and the fast corner together. The views take one corner a session.
set corner_libraries [dict create \
    ss $libraries \
    tt [string map {_SS_ _TT_} $libraries] \
    ff [string map {_SS_ _FF_} $libraries]]
set repair_corners {ss ff}
set final_corners {ss tt ff}

# floorplan
# The outline is 1146 sites by 458 rows, 2:1. The placed tile with scan fills 48% of this
# core before the clock tree and repair, which add about 4 points, so the routed tile lands
# near 52%. The core keeps 4 rows and 20 sites clear on each side for the pins' wires.
set site asap7sc7p5t
set tile_width 61.884
set tile_height 123.66
set core_margin 1.08
set utilization_target 0.52
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# pins
set side_layers {west M4 east M4 south M5 north M5}
set pin_sides {
    clk west
    ffe_* west
    fec_* east
    req_in_* south  frame_in south  rsp_out_* south  rpt_out_* south
    rst_in_n south  scan_en_in south  scan_in* south
    req_out_* north  frame_out north  rsp_in_* north  rpt_in_* north
    rst_out_n north  scan_en_out north  scan_out* north
}
set chain_pairs {
    req_in_valid req_out_valid
    req_in_write req_out_write
    req_in_hop req_out_hop
    req_in_addr req_out_addr
    req_in_wdata req_out_wdata
    frame_in frame_out
    rsp_out_valid rsp_in_valid
    rsp_out_rdata rsp_in_rdata
    rpt_out_valid rpt_in_valid
    rpt_out_lane rpt_in_lane
    rpt_out_count rpt_in_count
    rst_in_n rst_out_n
    scan_en_in scan_en_out
}
# chain pins on every fourth M5 track, none within 2 um of a corner
set chain_pin_pitch 0.192
set edge_keepout 2.0
set samples 50

# power grid
set rail_width 0.018
set rail_pitch 0.54
set vertical_straps {layer M5 width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set horizontal_straps {layer M6 width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# routing
# M1 holds the cell pins and rails, so signals start on M2.
set min_routing_layer M2
set max_routing_layer M6
# Global routing must end without overflow, and detailed routing starts only where setup
# at SS is within this much of being met.
set route_setup_floor -10
# Along each edge a band where only that edge's pin layer carries signals, so that every pin's
# wire runs straight in before it turns or changes layer. Wires along the edge beside the pins
# broke the top's spacing and end-of-line rules against the top's wires to the same pins.
set edge_band 0.5
# the abstract gives the real shapes within this distance of the edges, which is less than
# the core margin, so no cell stands there
set edge_zone 1.0
# and around each pin's wiring on its layer, where that runs further in
set pin_halo 0.3
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# placement
set place_density 0.62

# port buffers
set port_buffer BUFx2_ASAP7_75t_L

# clock tree
# The tree is estimated on M5 rather than the platform's clock value, which is close to M2.
# Every time of these settings is in ps, the libraries' time unit; the tree builder's skew
# limit too.
set clock_wire_layer M5
set clock_max_skew 40
# registers of these ports are reported as one group
set port_register_inputs {ffe_* req_in_* frame_in rsp_in_* rpt_in_* rst_in_n}
set port_register_outputs {fec_* req_out_* frame_out rsp_out_* rpt_out_* rst_out_n}

# repair
# Each stage's hold margin is the loss of hold slack at FF from that stage's estimate to the
# final extraction, at the 95th percentile over the ends that no later stage touched, on
# release 1.1's tile: 2.0 ps from the clock tree stage's placement estimates and 2.4 ps from
# the global routes (lane run 007). The ends beyond it are left to the next stage. The
# ECO times on sign-off's extraction, but with both corners in one session, which put the
# reference up to 1.6 ps off sign-off's. Placement repairs setup alone, since hold before
# the tree is measured on ideal clocks.
set setup_margin 10
set hold_margin_cts 2
set hold_margin_route 3
set hold_margin_eco 2
# Hold repair may also use the delay cells, which the bar on thin cells keeps out. The port
# buffers of the west inputs, the chain inputs and the east outputs take the delay cell that
# their hold needs, smallest first.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# The router's own options for hold repair come from the tool settings (tools/), and may be
# none.
set hold_repair_options [expr {[info exists ::env(PNR_HOLD_REPAIR_OPTIONS)] ? $::env(PNR_HOLD_REPAIR_OPTIONS) : ""}]
set hold_sized_ports {ffe_* req_in_* frame_in rsp_in_* rpt_in_* rst_in_n scan_in* fec_*}
set hold_delayed_outputs {fec_*}

# scan
set scan_chains 16
set scan_enable scan_en_in
set scan_inputs scan_in
set scan_outputs scan_out
set scan_swap {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
