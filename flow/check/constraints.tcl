source flow/check/stage.tcl
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
if {$::env(CHECK_SCAN_FREE)} {
    set ::flow_scan_free 1
}
read_sdc $::env(CHECK_SDC)
check_constrained
