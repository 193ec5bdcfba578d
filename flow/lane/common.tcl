source flow/lane/settings.tcl

proc read_libraries {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    foreach lib $::libraries {
        read_liberty $lib
    }
}

proc open_stage {name} {
    foreach lib $::libraries {
        read_liberty $lib
    }
    read_db $::build/$name.odb
}

# The flow reads the mission constraints with the scan enable left free, so that repair
# also sees the shift paths.
proc read_constraints {} {
    set ::flow_scan_free 1
    read_sdc $::constraints
    source $::platform/setRC.tcl
    set_dont_use $::dont_use
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}
