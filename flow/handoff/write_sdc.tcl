set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set source_sdc $::env(HANDOFF_SOURCE_SDC)
set def $::env(HANDOFF_DEF)
set spef $::env(HANDOFF_SPEF)
set out $::env(HANDOFF_OUT)

# the final layout, one corner, as sign-off reads it
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_def $def
read_spef $spef

# Each command of the constraints is run in this session as sign-off runs it, and written out
# with its words resolved. Variables holding a plain query keep the query's text; any other
# value is written as names and numbers.
set ::clock_tree_built 1
set sdc_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_clock_sense set_sense set_timing_derate set_case_analysis
    set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing set_load
    set_driving_cell set_input_transition set_input_delay set_output_delay set_max_transition
    set_max_capacitance set_max_fanout group_path set_units
}
set queries {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks
    all_registers
}
set lines {}
set references {}
set pending {}
set blank 0

proc fail {message} {
    puts "Error: $message"
    exit 1
}

proc emit {text} {
    global lines pending blank
    foreach line [concat [expr {$blank ? {{}} : {}}] $pending [list $text]] {
        if {$line ne "" || ([llength $lines] && [lindex $lines end] ne "")} {
            lappend lines $line
        }
    }
    set blank 0
    set pending {}
}

proc split_words {text} {
    set words {}
    set word ""
    foreach {- space piece} [regexp -all -inline {(\s*)(\S+)} [regsub -all {\\\n\s*} $text " "]] {
        set word [expr {$word eq "" ? $piece : "$word$space$piece"}]
        if {[info complete $word] && $word ne "\{*\}"} {
            lappend words $word
            set word ""
        }
    }
    if {$word ne ""} {
        fail "$::source_sdc: cannot split '$text'"
    }
    return $words
}

# a query whose words are all literal, which is written as it stands
proc plain_query {word} {
    if {![regexp {^\[(\w+)(.*)\]$} $word -> command arguments] || $command ni $::queries} {
        return 0
    }
    regsub -all {\{[^\}]*\}} $arguments "" bare
    expr {![regexp {[\$\[]} $bare]}
}

proc sta_type {value} {
    if {[regexp {^_[0-9a-f]+_p_(\w+)$} $value -> type]} {
        return $type
    }
    return ""
}

proc number {value} {
    if {[string is integer -strict $value]} {
        return $value
    }
    set text [format %.3f $value]
    regsub {\.?0+$} $text "" text
    return $text
}

proc quoted {text} {
    if {$text eq "" || [regexp {[\s\[\]\$\\\{\}";]} $text]} {
        return "{$text}"
    }
    return $text
}

# a value of the session as one word of the output
proc render_value {value} {
    if {[string is double -strict $value]} {
        return [number $value]
    }
    set types [lsort -unique [lmap item $value { sta_type $item }]]
    if {$types eq [list ""] || ![llength $value]} {
        return [quoted $value]
    }
    if {[llength $types] > 1} {
        fail "$::source_sdc: a value mixes objects and words: $value"
    }
    set type [lindex $types 0]
    set query [dict get {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks
        LibertyCell get_lib_cells} $type]
    set names [lmap item $value { expr {$type eq "Clock" ? [get_name $item] : [get_full_name $item]} }]
    return "\[$query [quoted [join $names]]\]"
}

# the words of one written command for one word of the source
proc render_word {word} {
    set expand [regsub {^\{\*\}} $word "" word]
    if {[string index $word 0] eq "\{"} {
        return [list $word]
    }
    if {[string index $word 0] eq "\""} {
        set value [uplevel #0 [list subst [string range $word 1 end-1]]]
        if {![regexp {[\$\[]} $word]} {
            return [list $word]
        }
    } else {
        set value [uplevel #0 [list subst $word]]
    }
    if {[regexp {^\$(?:::)?(\w+)$} $word -> name] && [info exists ::texts($name)]} {
        return [list $::texts($name)]
    }
    if {[plain_query $word]} {
        return [list $word]
    }
    if {$word eq $value && !$expand} {
        return [list $word]
    }
    if {$expand} {
        return [lmap item $value { render_value $item }]
    }
    list [render_value $value]
}

proc run_script {text} {
    set command ""
    foreach line [split [string trim $text \n] \n] {
        if {$command eq ""} {
            set trimmed [string trim $line]
            if {$trimmed eq ""} {
                set ::blank 1
                continue
            }
            if {[string index $trimmed 0] eq "#"} {
                if {$::blank} {
                    lappend ::pending ""
                    set ::blank 0
                }
                lappend ::pending $trimmed
                continue
            }
        }
        append command $line \n
        if {[info complete $command]} {
            run_command [string trim $command]
            set command ""
        }
    }
    if {$command ne ""} {
        fail "$::source_sdc: unfinished command '$command'"
    }
}

proc run_command {text} {
    set words [split_words $text]
    set name [lindex $words 0]
    if {$name eq "if"} {
        run_if [unbraced [lrange $words 1 end]]
    } elseif {$name eq "set"} {
        set clocks [propagated_clocks]
        uplevel #0 $text
        note_propagation $clocks
        set variable [lindex $words 1]
        set word [lindex $words 2]
        if {[plain_query $word]} {
            set ::texts($variable) $word
        } else {
            unset -nocomplain ::texts($variable)
        }
    } elseif {$name eq "source"} {
        set clocks [propagated_clocks]
        uplevel #0 $text
        note_propagation $clocks
    } elseif {$name in $::sdc_commands} {
        set clocks [propagated_clocks]
        set resolved [list $name]
        foreach word [lrange $words 1 end] {
            lappend resolved {*}[render_word $word]
        }
        uplevel #0 $text
        note_propagation $clocks
        emit [join $resolved]
        set clock [lsearch -exact $resolved -clock]
        set pin [lsearch -exact $resolved -reference_pin]
        if {$clock >= 0 && $pin >= 0} {
            dict set ::references [lindex $resolved $clock+1] [lindex $resolved $pin+1]
        }
    } else {
        fail "$::source_sdc: no rule for '$name' in '$text'"
    }
}

# The timer reads each calling command as a list, to find where a warning came from, so
# this one is kept apart.
proc unbraced {words} {
    lmap word $words { regsub {^\{(.*)\}$} $word {\1} }
}

proc run_if {words} {
    while {[llength $words]} {
        set condition [lindex $words 0]
        set body [lindex $words 1]
        if {$body eq "then"} {
            set words [lreplace $words 1 1]
            set body [lindex $words 1]
        }
        set clocks [propagated_clocks]
        set taken [uplevel #0 [list expr $condition]]
        note_propagation $clocks
        if {$taken} {
            run_script $body
            return
        }
        set words [lrange $words 2 end]
        if {[lindex $words 0] eq "else"} {
            run_script [lindex $words 1]
            return
        }
        if {[lindex $words 0] eq "elseif"} {
            set words [lrange $words 1 end]
        } elseif {[llength $words]} {
            fail "$::source_sdc: cannot read the branches '$words'"
        }
    }
    # the labels above a branch that was not taken go with it
    set ::pending {}
}

# The helper sets the clocks propagated once the tree is built, at its first question.
proc propagated_clocks {} {
    lsort [lmap clock [all_clocks] { expr {[$clock is_propagated] ? [get_name $clock] : [continue]} }]
}

proc note_propagation {before} {
    set now [propagated_clocks]
    set added [lmap clock $now { expr {$clock in $before ? [continue] : $clock} }]
    if {[llength $added]} {
        set saved $::pending
        set ::pending [list "" "# clocks through the built tree"]
        emit "set_propagated_clock \[get_clocks [quoted [join $added]]\]"
        set ::pending [concat [list ""] $saved]
    }
}

set stream [open $source_sdc]
run_script [read $stream]
close $stream

# Sign-off sets every clock propagated and the analysis on-chip after the constraints, and
# the written file says so itself.
proc close_with {label command} {
    set ::pending [list "" $label]
    uplevel #0 $command
    emit $command
}

set idle [lmap clock [all_clocks] { expr {[$clock is_propagated] ? [continue] : [get_name $clock]} }]
if {[llength $idle]} {
    close_with "# clocks through the built tree" "set_propagated_clock \[get_clocks [quoted [join $idle]]\]"
}
close_with "# on-chip variation analysis" "set_operating_conditions -analysis_type on_chip_variation"

# Names in braces may hold a dollar sign (the registers' names do), so the search leaves them out.
foreach line $lines {
    regsub -all {\{[^\}]*\}} $line "" bare
    foreach {pattern what} {{\$} "a variable" {^\s*source\M} "a sourced file" {::flow_} "a flow variable"
            {/opt/} "an installed path"} {
        if {![string match #* $line] && [regexp $pattern $bare]} {
            fail "$out: $what is left in '$line'"
        }
    }
}
set body [join $lines \n]

set stream [open $out w]
puts $stream "# $design, mode $mode, corner [string toupper $corner]: $source_sdc with every value"
puts $stream "# resolved, written by flow/handoff/write_sdc.tcl on $def with the parasitics of"
puts $stream "# $spef, as sign-off reads the constraints at this corner."
puts $stream "# Times are in ps and loads in fF, the units of the kit's Liberty. Port budgets count from the"
puts $stream "# register nearest the mean clock arrival at this corner:"
dict for {clock pin} $references {
    puts $stream "# $clock: -reference_pin $pin, mean arrival [number [mean_clock_arrival $clock]] ps"
}
puts $stream ""
puts $stream $body
close $stream
puts "handoff sdc: $out, [llength [lsearch -all -not -regexp $lines {^(#|$)}]] commands"
