source flow/array/common.tcl
source flow/array/checks.tcl
source flow/array/scan.tcl

read_views
read_db $out_dir/2_floorplan.odb
set ::flow_scan_free 1
read_sdc_strictly $constraints
source $platform/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set lanes [lane_instances]
set first_tile [lindex $lanes 0]

# strip region
# The synthesized logic is held below the first tile. Port, tie and repair buffers added
# later join no group and settle by their pins in the margins and the north channel.
set strip_top [expr {[lindex [$first_tile getLocation] 1] - round($lane_halo * [$block getDbUnitsPerMicron])}]
set region [odb::dbRegion_create $block strip]
$region setRegionType INCLUSIVE
odb::dbBox_create $region 0 0 [[$block getDieArea] xMax] $strip_top
set group [odb::dbGroup_create $region strip]
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    $group addInst $inst
}

# global placement
# The placer's own repair is held off: it buffered the tile to tile hops into the shut
# channels and doubled the port buffers. Repair follows once the ports are buffered.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# scan chains of the strip, ahead of the first tile
stitch_strip_chains $first_tile $lockup_master

write_db $out_dir/3_1_place_global.odb
