source flow/lane/common.tcl
open_stage 3_place

# The chains exist only in the layout, so the scan outputs leave the netlist that is
# compared with the source.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match "$scan_outputs\\\[*" [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells [list $tap_cell] $::env(EQUIV_NETLIST)
