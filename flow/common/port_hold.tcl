# Port buffers sized for hold, shared by both levels.
#
# A port that must be held back gets its delay in the buffer that it has anyway: once the
# tree stands, each port buffer on the given ports whose worst hold slack at the hold corner
# lies under the margin takes the smallest delay cell that brings it to the margin, or the
# largest one. Hold repair would instead add a chain of delay cells behind the buffer, which
# on the tile's west inputs was two or three cells a bit (release 1.1).

proc port_buffer_of {port} {
    set net [[ord::get_db_block] findNet [get_full_name $port]]
    if {$net eq "NULL"} { return "" }
    set loads [$net getITerms]
    if {[llength $loads] != 1} { return "" }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    set cells [get_lib_cells */$master]
    if {![llength $cells] || ![get_property [lindex $cells 0] is_buffer]} { return "" }
    return $inst
}

proc port_hold_slack {port corner} {
    set paths [find_timing_paths -from $port -path_delay min -scenes $corner -group_path_count 1]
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
