source flow/lane/common.tcl
source flow/lane/timing.tcl
source flow/check/stage.tcl
open_corners 5_route $repair_corners
source $platform/setRC.tcl
set_dont_use $dont_use
unset_dont_use $hold_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set reports $build/reports
file mkdir $reports
lassign $repair_corners setup_corner hold_corner

# parasitics of the routed wires, read back per corner, then the constraints on the tree
# (ECO_HOLD_UNCERTAINTY, unset in the flow, tightens hold for a test of the repair)
proc extract_and_time {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    foreach corner $::repair_corners {
        write_spef $::build/5_eco_$corner.spef
    }
    foreach corner $::repair_corners {
        read_spef -corner $corner $::build/5_eco_$corner.spef
    }
    read_constraints_on_tree
    if {[info exists ::env(ECO_HOLD_UNCERTAINTY)]} {
        set_clock_uncertainty -hold $::env(ECO_HOLD_UNCERTAINTY) [all_clocks]
    }
}

# worst slack, total negative slack and violating endpoints of one check at one corner
proc check_slack {delay corner} {
    set ends 0
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 \
        -group_path_count 1000000 -endpoint_path_count 1] {
        if {[get_property $path slack] < 0} { incr ends }
    }
    list [worst_slack -$delay -scene $corner] [total_negative_slack -$delay -scene $corner] $ends
}

proc measure {} {
    dict create setup [check_slack max $::setup_corner] hold [check_slack min $::hold_corner] \
        electrical [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
            [sta::max_fanout_violation_count]]
}

# master and placement of each cell, and the pins of each signal net
proc cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $found
}

proc net_pins {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set pins [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
        }]
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

proc destroy_wire {net} {
    if {[set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

proc report_row {name args} {
    join [concat [list [format %-10s $name]] [lmap slack $args { format "%9.1f %9.1f %5d" {*}$slack }]] "  "
}

extract_and_time
set before [measure]
set broken [expr {[lindex [dict get $before setup] 0] < 0 || [lindex [dict get $before hold] 0] < 0 ||
    [tcl::mathop::+ {*}[dict get $before electrical]] > 0}]
set out [open $reports/5_eco.txt w]

if {!$broken} {
    # nothing to fix: the routed database passes through, its copy dated now for make
    foreach ext {odb def} {
        file copy -force $build/5_route.$ext $build/5_eco.$ext
        file mtime $build/5_eco.$ext [clock seconds]
    }
    puts $out "eco: nothing needed fixing; 5_eco.odb is 5_route.odb passed through unchanged (bit-identical)"
    puts $out [format "%-10s  %9s %9s %5s" check wns tns ends]
    puts $out [report_row "$setup_corner setup" [dict get $before setup]]
    puts $out [report_row "$hold_corner hold" [dict get $before hold]]
    puts $out "electrical violators (slew, capacitance, fanout): [dict get $before electrical]"
    close $out
    exit
}

# repair on the routed database
remove_fillers
set old_cells [cells]
set old_nets [net_pins]
global_route -start_incremental
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -skip_cell_moves

# delay cells ahead of the hold ends that repair left
for {set round 0} {$round < 3} {incr round} {
    set missed [find_timing_paths -path_delay min -scenes $hold_corner -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
    set pins {}
    foreach path $missed {
        set pin [get_property $path endpoint]
        if {[get_property $path slack] < 0 && ![$pin is_top_level_port]} { lappend pins $pin }
    }
    if {![llength $pins]} break
    foreach pin $pins {
        insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins $pin -buffer_name eco_hold -net_name eco_hold
    }
    puts "eco: [llength $pins] delay cells ahead of hold ends in round [expr {$round + 1}]"
}

# only new, resized and moved cells move
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_cells $name] &&
        [dict get $old_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# the wires of every net whose pins changed or moved go
set rerouted {}
dict for {name pins} [net_pins] {
    if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne $pins} {
        destroy_wire [[ord::get_db_block] findNet $name]
        lappend rerouted $name
    }
}
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt

# a pin that the router finds no access to: its cell's nets are routed anew too
set access_nets {}
for {set try 0} {1} {incr try} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/5_eco_drc.rpt -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set blocked [lmap {- pin} [regexp -all -inline {No access point for (\S+?)\.(?:\s|$)} $log] { set pin }]
    if {$message ne "DRT-1231" || ![llength $blocked] || $try >= 3} { error $message }
    foreach pin $blocked {
        set iterm [[ord::get_db_block] findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: DRT-1231 names $pin, which is no instance pin" }
        foreach other [[$iterm getInst] getITerms] {
            set net [$other getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                destroy_wire $net
                lappend access_nets [$net getName]
            }
        }
    }
}
set drc [drt::detailed_route_num_drvs]

# fill and the routing stage's checks
filler_placement $fill_cells
global_connect
check_legal_placement
check_supply_pins
check_port_buffers
save_stage 5_eco

# cells inserted and resized, and timing again on the new wires
set new_cells [cells]
set inserted [llength [lmap name [dict keys $new_cells] {
    if {[dict exists $old_cells $name] || [lindex [dict get $new_cells $name] 0] in $fill_cells} continue
    set name
}]]
set removed [llength [lmap name [dict keys $old_cells] { if {[dict exists $new_cells $name]} continue; set name }]]
set resized [llength [lmap name [dict keys $old_cells] {
    if {![dict exists $new_cells $name] || [lindex [dict get $new_cells $name] 0] eq [lindex [dict get $old_cells $name] 0]} continue
    set name
}]]
extract_and_time
set after [measure]

puts $out "eco: repaired on the routed database"
puts $out "cells inserted $inserted, resized $resized, removed $removed"
puts $out "nets rerouted [llength [lsort -unique [concat $rerouted $access_nets]]] ([llength [lsort -unique $access_nets]] of them for pin access), router violations $drc"
puts $out [format "%-10s  %-25s  %-25s" "" before after]
puts $out [format "%-10s  %9s %9s %5s  %9s %9s %5s" check wns tns ends wns tns ends]
puts $out [report_row "$setup_corner setup" [dict get $before setup] [dict get $after setup]]
puts $out [report_row "$hold_corner hold" [dict get $before hold] [dict get $after hold]]
puts $out "electrical violators (slew, capacitance, fanout): before [dict get $before electrical], after [dict get $after electrical]"
close $out
