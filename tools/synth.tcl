set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports [file dirname $netlist]

set_thread_count $::env(SYNTH_THREADS)

# libraries
# The first library sets the units and the threshold voltage of the flops. Faster flavours,
# where timing needs them, follow it.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# registers stay one to one with the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# the clock_gate wrapper cells stay, also one whose enable turns out constant
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -effort high -stages $::env(SYNTH_STAGES)

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 10 > $reports/synth_paths.txt
report_estimate > $reports/synth_estimate.txt
write_netlist $netlist
