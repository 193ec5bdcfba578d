source flow/array/common.tcl
source flow/array/checks.tcl
source flow/scan/swap.tcl

read_views
read_verilog $out_dir/1_synth.v
link_design $top_module
scan_swap_flops $scan_swap
set ::flow_scan_free 1
read_sdc_strictly $constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc dbu {microns} { expr {round($microns * $::dbu)} }
proc microns {value} { expr {double($value) / $::dbu} }
proc ceil_to {value step} { expr {(($value + $step - 1) / $step) * $step} }
proc lcm {a b} {
    set x $a
    set y $b
    while {$y} { lassign [list $y [expr {$x % $y}]] x y }
    expr {$a / $x * $b}
}

# tiles
set lane_cell [[ord::get_db] findMaster $lane_master]
set lane_width [$lane_cell getWidth]
set lane_height [$lane_cell getHeight]
set lanes [lane_instances]
set lane_count [llength $lanes]

# placement grid of the tiles
# A tile moves in steps that keep it on the site grid and its pins on the top's tracks.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set x_step [$site getWidth]
set y_step [$site getHeight]
foreach mterm [$lane_cell getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {[$layer getType] ne "ROUTING"} continue
            if {[$layer getDirection] eq "VERTICAL"} {
                set x_step [lcm $x_step [$layer getPitchX]]
            } else {
                set y_step [lcm $y_step [$layer getPitchY]]
            }
        }
    }
}

# die and core
set row_height [$site getHeight]
set lane_x [ceil_to [dbu $west_margin] $x_step]
set die_width [expr {$lane_x + $lane_width + [ceil_to [dbu $east_margin] [$site getWidth]]}]
set lane_y0 [ceil_to [dbu $strip_height] $y_step]
set lane_pitch [ceil_to [expr {$lane_height + [dbu $lane_channel]}] $y_step]
set die_height [expr {$lane_y0 + $lane_count * $lane_pitch}]
puts "floorplan: die [microns $die_width] x [microns $die_height] um, lane pitch [microns $lane_pitch] um,\
      tile at x [microns $lane_x], strip [microns $lane_y0] um, placement step [microns $x_step] x [microns $y_step] um"

initialize_floorplan -site $site_name \
    -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
    -core_area [list 0 [microns $row_height] [microns $die_width] [microns [expr {$die_height - $row_height}]]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# tiles
foreach inst $lanes {
    set index [lsearch -exact $lanes $inst]
    place_macro -macro_name [$inst getName] -orientation R0 -exact \
        -location [list [microns $lane_x] [microns [expr {$lane_y0 + $index * $lane_pitch}]]]
    $inst setPlacementStatus FIRM
}

# blockages around tiles and in the channels
# The channel above the last tile stays open for the tie cells and buffers of the north pins.
set halo [dbu $lane_halo]
set channels {}
foreach inst $lanes {
    set index [lsearch -exact $lanes $inst]
    set bottom [expr {$lane_y0 + $index * $lane_pitch}]
    set top [expr {$bottom + $lane_height}]
    odb::dbBlockage_create $block [expr {$lane_x - $halo}] [expr {$bottom - $halo}] \
        [expr {$lane_x + $lane_width + $halo}] [expr {$top + $halo}]
    if {$index < $lane_count - 1} {
        odb::dbBlockage_create $block 0 $top $die_width [expr {$bottom + $lane_pitch}]
        lappend channels [list $top [expr {$bottom + $lane_pitch}]]
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach channel $channels {
        if {[$box yMin] >= [lindex $channel 0] && [$box yMax] <= [lindex $channel 1]} {
            odb::dbRow_destroy $row
            break
        }
    }
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $lane_halo -halo_width_y $lane_halo

# The margin rows beside the tiles can be too short for the tap pattern and be left without
# taps. Every other such row then gets one at its tile end, which covers the shared wells of
# the rows between.
set tap_cell [[ord::get_db] findMaster $tap_master]
set tapped {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_cell} { dict lappend tapped [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0] }
}
set core_y0 [[$block getCoreArea] yMin]
set count 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {(([$box yMin] - $core_y0) / $row_height) % 2} continue
    set inside 0
    if {[dict exists $tapped [$box yMin]]} {
        foreach x [dict get $tapped [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} { set inside 1 }
        }
    }
    if {$inside} continue
    set x [expr {[$box xMax] <= $lane_x ? [$box xMax] - [$tap_cell getWidth] : [$box xMin]}]
    set tap [odb::dbInst_create $block $tap_cell "TAP_margin_$count"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus FIRM
    incr count
}
puts "floorplan: $count taps added in the margins"

check_tiles $lanes $x_step $y_step

write_db $out_dir/2_1_floorplan.odb
