source flow/lane/settings.tcl
set views $::env(VIEWS_DIR)
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# abstract: pin layer and box of each pin
set lef [open $views/dfe_lane.lef]
set pin ""
foreach line [split [read $lef] \n] {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
        set size [list $width $height]
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$pin ne "" && ![info exists box($pin)] &&
              [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
        set box($pin) [list $layer $x0 $y0 $x1 $y1]
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    }
}
close $lef
lassign $size width height

# chain pins: each south pin under its north partner, on the same layer
set pairs 0
foreach {south north} [concat $chain_pairs [list $scan_inputs $scan_outputs]] {
    foreach name [array names box] {
        if {$name ne $south && ![string match "$south\\\[*" $name]} {
            continue
        }
        set partner [string replace $name 0 [expr {[string length $south] - 1}] $north]
        if {![info exists box($partner)]} {
            fail "$name has no partner $partner in the abstract"
            continue
        }
        lassign $box($name) south_layer x0 y0 x1 -
        lassign $box($partner) north_layer u0 - u1 v1
        if {$y0 != 0 || $v1 != $height} {
            fail "$name or $partner is not on its edge"
        } elseif {$x0 != $u0 || $x1 != $u1 || $south_layer ne $north_layer} {
            fail "$name at $x0 on $south_layer, $partner at $u0 on $north_layer"
        }
        incr pairs
    }
}
puts "abstract: $pairs south and north pairs checked"

# timing views: arcs of each pin, and the clock-to-output of the outputs
proc read_view {file} {
    set arcs {}
    set delays {}
    set latency ""
    set pin ""
    set type ""
    set table ""
    set in [open $file]
    foreach line [split [read $in] \n] {
        if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
            set type ""
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
            dict lappend arcs $pin $type
        } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
        } elseif {$table ne "" && [regexp {values\("\s*(-?[0-9.]+)} $line -> value]} {
            if {$type eq "rising_edge"} {
                lappend delays $value
            } elseif {$type eq "max_clock_tree_path" && $table eq "cell_rise"} {
                set latency $value
            }
            set table ""
        }
    }
    close $in
    list $arcs $delays $latency
}

foreach corner $final_corners {
    lassign [read_view $views/dfe_lane_$corner.lib] arcs delays latency
    set checked 0
    for {set i 0} {$i < $scan_chains} {incr i} {
        set name "$scan_inputs\[$i\]"
        set types [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
        foreach type {setup_rising hold_rising} {
            if {$type ni $types} {
                fail "$corner view: $name has no $type arc"
            }
        }
        incr checked
    }
    if {![llength $delays]} {
        fail "$corner view: no clock-to-output arc"
        set delays 0
    }
    set mean($corner) [expr {[tcl::mathop::+ {*}$delays] / double([llength $delays])}]
    if {$latency eq ""} {
        fail "$corner view: no clock tree latency"
    }
    puts [format "%s view: %d scan inputs with setup and hold, clock-to-output %.1f ps over %d arcs, clock latency %s ps" \
        $corner $checked $mean($corner) [llength $delays] $latency]
}

# A view written with another corner loaded takes the slow clock-to-output.
if {!($mean(ss) > $mean(tt) && $mean(tt) > $mean(ff))} {
    fail [format "clock-to-output is not ordered by corner: ss %.1f, tt %.1f, ff %.1f ps" $mean(ss) $mean(tt) $mean(ff)]
}

if {$failures} {
    puts "views check: $failures failures"
    exit 1
}
puts "views check: passed"
