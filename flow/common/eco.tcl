# Procedures of the ECO stage that both levels share: extraction and timing of the routed
# database, slack per check, snapshots of cells and nets, the legalization and rerouting of
# what changed, and the stage's report. Each level's script sets what differs before it
# calls them:
#   ::eco_dir             folder of the stage's databases and parasitics
#   ::eco_lefs            technology, cell and macro LEFs, for the extraction
#   eco_read_constraints  a procedure that reads the level's constraints on the built tree
# and the level's settings give ::platform, ::repair_corners, ::hold_cells and ::fill_cells.

source flow/common/extraction.tcl

# parasitics of the routed wires as sign-off extracts them, from a DEF of the database as it
# stands, read back per corner, then the constraints
# (ECO_HOLD_UNCERTAINTY, unset in the flow, tightens hold for a test of the repair)
proc eco_extract_and_time {} {
    write_def $::eco_dir/5_eco_extract.def
    extract_wires $::eco_dir/5_eco_extract.def $::eco_lefs \
        [lmap corner $::repair_corners { string cat $::eco_dir/5_eco_$corner.spef }]
    foreach corner $::repair_corners {
        read_spef -corner $corner $::eco_dir/5_eco_$corner.spef
    }
    eco_read_constraints
    if {[info exists ::env(ECO_HOLD_UNCERTAINTY)]} {
        set_clock_uncertainty -hold $::env(ECO_HOLD_UNCERTAINTY) [all_clocks]
    }
}

# worst slack, total negative slack and violating endpoints of one check at one corner
proc eco_check_slack {delay corner} {
    set ends 0
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 \
        -group_path_count 1000000 -endpoint_path_count 1] {
        if {[get_property $path slack] < 0} { incr ends }
    }
    list [worst_slack -$delay -scene $corner] [total_negative_slack -$delay -scene $corner] $ends
}

# setup at the first repair corner, hold at the last, and the electrical violators
proc eco_measure {} {
    lassign $::repair_corners setup_corner hold_corner
    dict create setup [eco_check_slack max $setup_corner] hold [eco_check_slack min $hold_corner] \
        electrical [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
            [sta::max_fanout_violation_count]]
}

# Whether one kind of check fails: setup, hold or electrical. Hold fails under the ECO's
# hold margin (::eco_hold_margin, 0 if unset), which covers what the session's timing may
# differ from sign-off's, so that a layout that passes here by less is still repaired.
proc eco_fails {measured kind} {
    if {$kind eq "electrical"} {
        return [expr {[tcl::mathop::+ {*}[dict get $measured electrical]] > 0}]
    }
    set floor [expr {$kind eq "hold" && [info exists ::eco_hold_margin] ? $::eco_hold_margin : 0}]
    expr {[lindex [dict get $measured $kind] 0] < $floor}
}

proc eco_broken {measured} {
    expr {[eco_fails $measured setup] || [eco_fails $measured hold] || [eco_fails $measured electrical]}
}

# Repairs on the routed database only the kinds of check that fail, so that a pass
# elsewhere is left as it is: repair_design on a layout without electrical violators once
# buffered long wires by its own estimates and cost a register-port path 170 ps of setup.
# hold_first is a command that runs ahead of the hold repair, and hold_args go to the
# hold repair.
proc eco_repair {before margins hold_first hold_args} {
    lassign $margins setup_margin hold_margin
    if {[eco_fails $before electrical]} {
        puts "eco: repairing slew, capacitance and fanout"
        repair_design
    }
    if {[eco_fails $before setup]} {
        puts "eco: repairing setup"
        repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
    }
    if {[eco_fails $before hold]} {
        puts "eco: repairing hold"
        {*}$hold_first
        repair_timing -hold -hold_margin $hold_margin -skip_cell_moves {*}$hold_args
        eco_hold_delay_cells
    }
}

# master and placement of each cell
proc eco_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $found
}

# the pins of each signal net, with their cells' masters and placement
proc eco_net_pins {} {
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

proc eco_destroy_wire {net} {
    if {[set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

proc eco_row {name args} {
    join [concat [list [format %-10s $name]] [lmap slack $args { format "%9.1f %9.1f %5d" {*}$slack }]] "  "
}

# nothing to fix: the routed database passes through, its copy dated now for make
proc eco_pass_through {out before} {
    lassign $::repair_corners setup_corner hold_corner
    foreach ext {odb def} {
        file copy -force $::eco_dir/5_route.$ext $::eco_dir/5_eco.$ext
        file mtime $::eco_dir/5_eco.$ext [clock seconds]
    }
    puts $out "eco: nothing needed fixing; 5_eco.odb is 5_route.odb passed through unchanged (bit-identical)"
    puts $out [format "%-10s  %9s %9s %5s" check wns tns ends]
    puts $out [eco_row "$setup_corner setup" [dict get $before setup]]
    puts $out [eco_row "$hold_corner hold" [dict get $before hold]]
    puts $out "electrical violators (slew, capacitance, fanout): [dict get $before electrical]"
}

# delay cells ahead of the hold ends that repair left
proc eco_hold_delay_cells {} {
    set hold_corner [lindex $::repair_corners end]
    for {set round 0} {$round < 3} {incr round} {
        set missed [find_timing_paths -path_delay min -scenes $hold_corner -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
        set pins {}
        foreach path $missed {
            set pin [get_property $path endpoint]
            if {[get_property $path slack] < 0 && ![$pin is_top_level_port]} { lappend pins $pin }
        }
        if {![llength $pins]} break
        foreach pin $pins {
            insert_buffer -buffer_cell [lindex $::hold_cells 0] -load_pins $pin -buffer_name eco_hold -net_name eco_hold
        }
        puts "eco: [llength $pins] delay cells ahead of hold ends in round [expr {$round + 1}]"
    }
}

# only new, resized and moved cells move
proc eco_legalize {old_cells} {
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
}

# The wires of every net whose pins changed or moved go, and the router lays them again. A
# pin that the router finds no access to has its cell's nets routed anew too. Returns the
# rerouted nets, those of them for pin access, and the router's violations.
proc eco_reroute {old_nets reports} {
    set rerouted {}
    dict for {name pins} [eco_net_pins] {
        if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne $pins} {
            eco_destroy_wire [[ord::get_db_block] findNet $name]
            lappend rerouted $name
        }
    }
    global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt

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
                    eco_destroy_wire $net
                    lappend access_nets [$net getName]
                }
            }
        }
    }
    list [lsort -unique [concat $rerouted $access_nets]] [lsort -unique $access_nets] [drt::detailed_route_num_drvs]
}

# cells inserted, resized and removed between two snapshots, fill left out
proc eco_cell_changes {old_cells new_cells} {
    set inserted [llength [lmap name [dict keys $new_cells] {
        if {[dict exists $old_cells $name] || [lindex [dict get $new_cells $name] 0] in $::fill_cells} continue
        set name
    }]]
    set removed [llength [lmap name [dict keys $old_cells] { if {[dict exists $new_cells $name]} continue; set name }]]
    set resized [llength [lmap name [dict keys $old_cells] {
        if {![dict exists $new_cells $name] || [lindex [dict get $new_cells $name] 0] eq [lindex [dict get $old_cells $name] 0]} continue
        set name
    }]]
    list $inserted $resized $removed
}

proc eco_report {out before after changes routes} {
    lassign $::repair_corners setup_corner hold_corner
    lassign $changes inserted resized removed
    lassign $routes rerouted access_nets drc
    puts $out "eco: repaired on the routed database"
    puts $out "cells inserted $inserted, resized $resized, removed $removed"
    puts $out "nets rerouted [llength $rerouted] ([llength $access_nets] of them for pin access), router violations $drc"
    puts $out [format "%-10s  %-25s  %-25s" "" before after]
    puts $out [format "%-10s  %9s %9s %5s  %9s %9s %5s" check wns tns ends wns tns ends]
    puts $out [eco_row "$setup_corner setup" [dict get $before setup] [dict get $after setup]]
    puts $out [eco_row "$hold_corner hold" [dict get $before hold] [dict get $after hold]]
    puts $out "electrical violators (slew, capacitance, fanout): before [dict get $before electrical], after [dict get $after electrical]"
}
