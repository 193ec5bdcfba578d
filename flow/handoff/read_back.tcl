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
} message]} {
    puts "Error: $message"
    exit 1
}

set stream [open $result w]
puts $stream [format "setup %.3f\nhold %.3f" $setup $hold]
close $stream
puts [format "read back: setup %.3f ps, hold %.3f ps" $setup $hold]
