# The top's units stay modules of their own, so that the netlist counts cells by unit.
# Everything else is the synthesis script as the flow runs it.
set_keep_hierarchy top_register_port top_crossing top_chain_master top_sequencer top_error_counter sync_cell

# The constraints name cells by flat paths. A kept border is a slash in a path, so they are
# read from a copy with the dot behind each unit's instance turned into one.
set source [open $::env(SYNTH_SDC)]
set text [regsub -all {(u_[a-z_]+)\.} [read $source] {\1/}]
close $source
file mkdir $::env(SYNTH_REPORTS)
set ::env(SYNTH_SDC) [file join $::env(SYNTH_REPORTS) units.sdc]
set copy [open $::env(SYNTH_SDC) w]
puts -nonewline $copy $text
close $copy

source [file join [file dirname [info script]] synth.tcl]
