# Replaces each plain flop by its scan twin under the same name. CLK, D and QN keep their
# nets, and SE and SI stay open until the chains are stitched.
proc scan_swap_flops {twins {exclude {}}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $twins $master]} {
            continue
        }
        set name [$inst getName]
        if {[lsearch -glob $exclude $name] >= 0} {
            continue
        }
        set twin [$db findMaster [dict get $twins $master]]
        if {$twin eq "NULL"} {
            error "scan swap: no cell [dict get $twins $master]"
        }

        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        set status [$inst getPlacementStatus]
        set location [$inst getLocation]
        set orient [$inst getOrient]

        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        if {$status ne "NONE" && $status ne "UNPLACED"} {
            $scan setOrient $orient
            $scan setLocation {*}$location
            $scan setPlacementStatus $status
        }
        incr swapped
    }
    puts "scan swap: $swapped flops"
    return $swapped
}
