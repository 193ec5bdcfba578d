set result $::env(HANDOFF_RESULT)
file delete $result

if {[catch {
    # timing groups from output ports in the kit's Liberty, which the timer skips
    suppress_msg 1212
    foreach lib $::env(HANDOFF_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(HANDOFF_NETLIST)
    link_design $::env(HANDOFF_TOP)

    # The constraints go in before the parasitics, so that the loads that they set are
    # reduced with the extracted wires.
    read_sdc $::env(HANDOFF_SDC)
    read_spef $::env(HANDOFF_SPEF)
    puts "analysis: [sta::operating_condition_analysis_type]"

    set setup [worst_slack -max]
    set hold [worst_slack -min]

    # worst slacks from the west inputs and to the east outputs, which give the neighbours'
    # window
    set window {}
    foreach {side direction patterns} {west -from {ffe_valid* ffe_data*} east -to {fec_valid* fec_data*}} {
        set ports [get_ports -quiet $patterns]
        foreach {check delay} {setup max hold min} {
            set worst {}
            if {[llength $ports]} {
                foreach path [find_timing_paths $direction $ports -path_delay $delay -group_path_count 1 \
                    -endpoint_path_count 1] {
                    set slack [get_property $path slack]
                    if {$worst eq "" || $slack < $worst} { set worst $slack }
                }
            }
            if {$worst ne ""} { lappend window ${side}_$check $worst }
        }
    }
} message]} {
    puts "Error: $message"
    exit 1
}

set stream [open $result w]
puts $stream [format "setup %.3f\nhold %.3f" $setup $hold]
foreach {name slack} $window {
    puts $stream [format "%s %.3f" $name $slack]
}
close $stream
puts [format "read back: setup %.3f ps, hold %.3f ps" $setup $hold]
