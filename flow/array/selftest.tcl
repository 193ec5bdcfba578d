source flow/array/common.tcl
source flow/array/checks.tcl
source flow/check/stage.tcl

read_views
read_db $out_dir/3_place.odb
set ::flow_scan_free 1
read_sdc_strictly $constraints
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]

proc expect_failure {name script} {
    if {![catch {uplevel 1 $script} message]} {
        error "selftest: the $name check passed a faulty design"
    }
    puts "selftest: the $name check failed as it should ($message)"
}

# each check passes on the placed design first
check_legal_placement
check_tiles [lane_instances] [$site getWidth] [$site getHeight]
check_strip_chains [lindex [lane_instances] 0]
check_supply_pins
check_grid
check_endpoints

# an illegal placement: one buffer moved onto another
set buffers [lmap inst [$block getInsts] { if {[string match BUF* [[$inst getMaster] getName]]} { set inst } else continue }]
set moved [lindex $buffers 0]
set home [$moved getLocation]
$moved setLocation {*}[[lindex $buffers 1] getLocation]
expect_failure placement { check_legal_placement }
$moved setLocation {*}$home

# a tile half a site off the grid
set tile [lindex [lane_instances] 3]
set home [$tile getLocation]
$tile setPlacementStatus PLACED
$tile setLocation [expr {[lindex $home 0] + [$site getWidth] / 2}] [lindex $home 1]
$tile setPlacementStatus FIRM
expect_failure tile { check_tiles [lane_instances] [$site getWidth] [$site getHeight] }
$tile setPlacementStatus PLACED
$tile setLocation {*}$home
$tile setPlacementStatus FIRM

# a synchronizer's second stage taken off its chain
set stage {}
foreach inst [$block getInsts] {
    if {[string match {*u_crossing.u_xreq_sync.second_stage*} [$inst getName]]} { set stage $inst }
}
set scan_in [$stage findITerm SI]
set net [$scan_in getNet]
$scan_in disconnect
expect_failure chain { check_strip_chains [lindex [lane_instances] 0] }
$scan_in connect $net

# an open supply pin
set supply [[lindex $buffers 2] findITerm VDD]
set net [$supply getNet]
$supply disconnect
expect_failure supply { check_supply_pins }
$supply connect $net

# a strap that reaches nothing
set wire [odb::dbSWire_create $net ROUTED]
set x [expr {[lindex [[lindex [lane_instances] 0] getLocation] 0] + 20000}]
odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M9] $x 100000 [expr {$x + 400}] 110000 STRIPE
expect_failure grid { check_grid }
odb::dbSWire_destroy $wire

# an unconstrained output
unset_output_delay -clock reg_clk [get_ports reg_ack]
expect_failure endpoint { check_endpoints }

# a constraint that names a missing register
set faulty $out_dir/selftest.sdc
file copy -force $constraints $faulty
set stream [open $faulty a]
puts $stream {set_false_path -hold -to [get_pins *u_crossing.u_missing_sync.first_stage*/D]}
close $stream
expect_failure constraints { read_sdc_strictly $faulty }

puts "selftest: every check failed on its faulty design"
