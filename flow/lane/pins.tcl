set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc track_list {layer low high} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$::block findTrackGrid $tech_layer]
    if {[$tech_layer getDirection] eq "HORIZONTAL"} {
        set coords [$grid getGridY]
    } else {
        set coords [$grid getGridX]
    }
    set tracks {}
    foreach coord $coords {
        set coord [expr {double($coord) / $::dbu}]
        if {$coord >= $low && $coord <= $high} {
            lappend tracks $coord
        }
    }
    lsort -real $tracks
}

# port names of a bus, lowest bit first
proc port_bits {name} {
    if {[$::block findBTerm $name] ne "NULL"} {
        return [list $name]
    }
    set bits {}
    foreach bterm [$::block getBTerms] {
        set port [$bterm getName]
        if {[string first "$name\[" $port] == 0 && [regexp {\[(\d+)\]$} $port -> index]} {
            lappend bits [list $index $port]
        }
    }
    if {![llength $bits]} {
        error "pins: no port $name"
    }
    lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

# The nearest free track, or with "up" the first at or above the wanted coordinate.
proc take_track {edge wanted {direction near}} {
    global free
    set best -1
    set best_distance 1e9
    set index 0
    foreach coord $free($edge) {
        set distance [expr {abs($coord - $wanted)}]
        if {($direction ne "up" || $coord >= $wanted - 1e-6) && $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    if {$best < 0} {
        error "pins: no free track near $wanted on the $edge side"
    }
    set coord [lindex $free($edge) $best]
    set free($edge) [lreplace $free($edge) $best $best]
    return $coord
}

proc block_tracks {edge low high} {
    global free
    set kept {}
    foreach coord $free($edge) {
        if {$coord < $low || $coord > $high} {
            lappend kept $coord
        }
    }
    set free($edge) $kept
}

proc place_edge_pin {name edge coord} {
    switch $edge {
        west  { set location [list 0 $coord] }
        east  { set location [list $::tile_width $coord] }
        south { set location [list $coord 0] }
        north { set location [list $coord $::tile_height] }
    }
    place_pin -pin_name $name -layer [dict get $::side_layers $edge] -location $location -force_to_die_boundary
}

# free tracks clear of the corners
set free(west) [track_list [dict get $side_layers west] $edge_keepout [expr {$tile_height - $edge_keepout}]]
set free(chain) [track_list [dict get $side_layers south] $edge_keepout [expr {$tile_width - $edge_keepout}]]

# south and north pins stay out of line with the vertical straps, so that each has a
# clear track inward
set width [dict get $vertical_straps width]
set span [expr {2 * $width + [dict get $vertical_straps spacing]}]
set clearance 0.1
for {set x [expr {$core_margin + [dict get $vertical_straps offset]}]} {$x < $tile_width} \
    {set x [expr {$x + [dict get $vertical_straps pitch]}]} {
    block_tracks chain [expr {$x - $width / 2 - $clearance}] [expr {$x - $width / 2 + $span + $clearance}]
}

# west samples and east decisions, sample 0 at the south, with a middle slot for the clock
set slots [expr {$samples + 1}]
set slot_height [expr {($tile_height - 2 * $edge_keepout) / $slots}]
set middle [expr {$samples / 2}]
set ffe_data [port_bits ffe_data]
set fec_data [port_bits fec_data]
set sample_bits [expr {[llength $ffe_data] / $samples}]
set decision_bits [expr {[llength $fec_data] / $samples}]
set first_row [expr {($sample_bits - $decision_bits) / 2}]

for {set i 0} {$i < $samples} {incr i} {
    set slot [expr {$i < $middle ? $i : $i + 1}]
    set base [expr {$edge_keepout + $slot * $slot_height}]
    for {set b 0} {$b < $sample_bits} {incr b} {
        set y [take_track west [expr {$base + ($b + 0.5) * $slot_height / $sample_bits}]]
        place_edge_pin [lindex $ffe_data [expr {$i * $sample_bits + $b}]] west $y
        set row($b) $y
    }
    for {set d 0} {$d < $decision_bits} {incr d} {
        place_edge_pin [lindex $fec_data [expr {$i * $decision_bits + $d}]] east $row([expr {$first_row + $d}])
    }
}

set y [take_track west [expr {$tile_height / 2}]]
place_edge_pin clk west $y
set y [take_track west [expr {$edge_keepout + ($middle + 0.75) * $slot_height}]]
place_edge_pin ffe_valid west $y
place_edge_pin fec_valid east $y

# scan pins spread evenly over the width, one over each chain's strip of flops
set scan_in_bits [port_bits $scan_inputs]
set scan_out_bits [port_bits $scan_outputs]
set strip [expr {$tile_width / [llength $scan_in_bits]}]
set chain 0
foreach scan_in $scan_in_bits scan_out $scan_out_bits {
    set x [take_track chain [expr {($chain + 0.5) * $strip}]]
    incr chain
    place_edge_pin $scan_in south $x
    place_edge_pin $scan_out north $x
    block_tracks chain [expr {$x - $chain_pin_pitch + 0.001}] [expr {$x + $chain_pin_pitch - 0.001}]
}

# chain column at mid-width, each south pin under its north partner
set column {}
foreach {south north} $chain_pairs {
    foreach south_bit [port_bits $south] north_bit [port_bits $north] {
        lappend column $south_bit $north_bit
    }
}
set x [expr {($tile_width - [llength $column] / 2 * $chain_pin_pitch) / 2}]
foreach {south_bit north_bit} $column {
    set x [take_track chain $x up]
    place_edge_pin $south_bit south $x
    place_edge_pin $north_bit north $x
    set x [expr {$x + $chain_pin_pitch}]
}
