# Port buffers sized for hold, shared by both levels.
#
# A port that must be held back gets its delay in the buffer that it has anyway: once the
# tree stands, each port buffer on the given ports whose worst hold slack at the hold corner
# lies under the margin takes the smallest delay cell that brings it to the margin, or the
# largest one. An input's buffer is the one that it drives, an output's the one that drives
# it. Hold repair would instead add a chain of delay cells behind the buffer, which on the
# tile's west inputs was two or three cells a bit (release 1.1).

proc port_buffer_of {port} {
    set net [[ord::get_db_block] findNet [get_full_name $port]]
    if {$net eq "NULL"} { return "" }
    set terms [$net getITerms]
    if {[llength $terms] != 1} { return "" }
    set inst [[lindex $terms 0] getInst]
    set master [[$inst getMaster] getName]
    set cells [get_lib_cells */$master]
    if {![llength $cells] || ![get_property [lindex $cells 0] is_buffer]} { return "" }
    return $inst
}

proc port_hold_slack {port corner} {
    set side [expr {[get_property $port direction] eq "output" ? "-to" : "-from"}]
    set paths [find_timing_paths $side $port -path_delay min -scenes $corner -group_path_count 1]
    if {![llength $paths]} { return "" }
    expr {[get_property [lindex $paths 0] slack] * 1.0}
}

# ports: the ports; corner: the hold corner; margin: slack aimed at, in ps; cells: the delay
# cells from the smallest delay up. Returns the count of buffers resized by cell.
proc size_port_buffers_for_hold {ports corner margin cells} {
    set resized [dict create]
    set unbuffered 0
    foreach port $ports {
        set slack [port_hold_slack $port $corner]
        if {$slack eq "" || $slack >= $margin} continue
        set inst [port_buffer_of $port]
        if {$inst eq ""} {
            incr unbuffered
            continue
        }
        foreach cell $cells {
            replace_cell [$inst getName] $cell
            set slack [port_hold_slack $port $corner]
            if {$slack >= $margin} break
        }
        dict incr resized $cell
    }
    set total [tcl::mathop::+ 0 {*}[dict values $resized]]
    puts "port hold: $total port buffers sized for hold at $corner to $margin ps ([join [dict keys $resized] {, }]: [join [dict values $resized] {, }]), $unbuffered ports under the margin without a buffer of their own"
    return $resized
}

# An output whose port buffer, at the largest delay cell, still leaves it under the margin
# gets one more delay cell in front of that buffer, beside it, sized the same way. Hold repair
# would instead pad the path where it chooses, on the tile's east outputs often on both sides
# of the inverter that drives the buffer (lane run 008). Returns the count of cells added.
proc add_port_delay_cells {ports corner margin cells} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set added 0
    foreach port $ports {
        set slack [port_hold_slack $port $corner]
        if {$slack eq "" || $slack >= $margin} continue
        set buffer [port_buffer_of $port]
        if {$buffer eq ""} continue
        set location {}
        foreach coordinate [$buffer getLocation] {
            lappend location [expr {$coordinate / double($micron)}]
        }
        set cell [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [get_pins [$buffer getName]/A] \
            -location $location -buffer_name hold]
        estimate_parasitics -placement
        foreach master $cells {
            replace_cell [$cell getName] $master
            if {[port_hold_slack $port $corner] >= $margin} break
        }
        incr added
    }
    puts "port hold: $added delay cells added in front of output port buffers at $corner to $margin ps"
    return $added
}
