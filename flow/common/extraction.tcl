# Extraction of the routed wires, shared by both levels: the ECO and final stages, whose
# parasitics the views, the hand-off set and the project's timing checks read.
#
# Sign-off extracts again with OpenROAD's extractor, the kit's rules and its own resistance
# of each cut layer, and judges on those parasitics. The router's own extraction of the same
# layout, with the same rules, gave other figures: on the top's trunk arm
# clk_trunk_4_7_1 620 ohm and 24.2 fF against sign-off's 1922 ohm and 12.9 fF, and every one
# of the top's 243 clock nets and the tile's 185 more than 1% apart (array run 005).
# So every stage extracts as sign-off does: the stage writes its DEF, the open extractor
# (EXTRACT_EXE) reads it in a session of its own with the cells' and macros' LEFs, sets the
# cut layers' resistance, extracts with the kit's rules and writes the SPEF, which the stage
# then reads.
#
# The kit's technology LEF gives its cut layers no resistance, and the rules hold none for
# vias, so the cut layers get the kit's resistance of one cut before extraction: the figures
# that the platform's RC settings give the placement and global-route estimates
# (set_layer_rc -via, in kohm), converted to the database's ohms. The platform names no figure
# for V9, the cut to the bump layer, which only the power grid uses; it takes V8's.

proc platform_cut_resistance {platform} {
    set source [open $platform/setRC.tcl]
    set text [read $source]
    close $source
    set ohms {}
    foreach {-> layer kohm} [regexp -all -inline -line \
        {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $text] {
        dict set ohms $layer [expr {1000.0 * $kohm}]
    }
    foreach layer {V1 V2 V3 V4 V5 V6 V7 V8} {
        if {![dict exists $ohms $layer]} {
            error "extraction: the platform's RC settings give no resistance for $layer"
        }
    }
    if {![dict exists $ohms V9]} {
        dict set ohms V9 [dict get $ohms V8]
    }
    return $ohms
}

# Sets each cut layer's resistance in the database and prints the figures, so that the log
# of every extraction shows what it counted.
proc set_cut_resistance {platform} {
    set tech [ord::get_db_tech]
    set shown {}
    dict for {layer ohms} [platform_cut_resistance $platform] {
        set found [$tech findLayer $layer]
        if {$found eq "NULL" || [$found getType] ne "CUT"} {
            error "extraction: $layer is no cut layer of the technology"
        }
        $found setResistance $ohms
        lappend shown "$layer [format %.1f $ohms]"
    }
    puts "extraction: cut resistance in ohms, [join $shown {, }]"
}

# Extracts the layout in def (written by the caller from its database) into each of spefs,
# whose corners the kit's one set of rules serves alike. lefs: technology LEF first.
proc extract_wires {def lefs spefs} {
    set first [lindex $spefs 0]
    set log [file rootname $first].extract.log
    set ::env(EXTRACT_LEFS) $lefs
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $first
    file delete -force $first
    if {[catch {exec $::env(EXTRACT_EXE) -exit -no_splash -log $log flow/common/extract_def.tcl >& /dev/null} message]} {
        error "extraction: the extractor failed on $def ($message), see $log"
    }
    set stream [open $log]
    set text [read $stream]
    close $stream
    if {![string match "*extraction: [file tail $def] to [file tail $first]*" $text] ||
        ![file exists $first] || [file size $first] == 0} {
        error "extraction: no parasitics from $def, see $log"
    }
    foreach spef [lrange $spefs 1 end] {
        file copy -force $first $spef
    }
    puts "extraction: [file tail $def] extracted into [join [lmap spef $spefs { file tail $spef }] {, }]"
}
