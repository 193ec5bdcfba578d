source flow/array/settings.tcl

proc read_views {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    read_lef $::lane_lef
    foreach lib $::libraries { read_liberty $lib }
    read_liberty $::lane_lib
}

# tiles in lane order, lane 0 first
proc lane_instances {} {
    set lanes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::lane_master} continue
        if {![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
            error "tile [$inst getName] has no lane index"
        }
        lappend lanes [list $index $inst]
    }
    lmap entry [lsort -integer -index 0 $lanes] { lindex $entry 1 }
}

# the one clock that reaches a flop
proc flop_clock {inst} {
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {[llength $clocks] != 1} { error "scan: [$inst getName] is clocked by [llength $clocks] clocks" }
    get_name [lindex $clocks 0]
}

# cell, trunk and tile libraries of one corner
proc corner_libraries {corner} {
    set kit [string map [list _SS_ _[string toupper $corner]_] [concat $::libraries [list $::trunk_library]]]
    concat $kit [list [string map [list _ss.lib _$corner.lib] $::lane_lib]]
}

proc open_corners {stage corners} {
    define_corners {*}$corners
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    read_lef $::lane_lef
    foreach corner $corners {
        foreach lib [corner_libraries $corner] { read_liberty -corner $corner $lib }
    }
    read_db $::out_dir/$stage.odb
}

proc save_stage {stage} {
    write_db $::out_dir/$stage.odb
    write_def $::out_dir/$stage.def
}
