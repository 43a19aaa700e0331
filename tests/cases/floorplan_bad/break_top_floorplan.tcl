# ============================================================================
# break_top_floorplan.tcl    One planted scan stage or station fault
# ============================================================================

read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set fault $::env(FAULT)

proc engine_named {index} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp {^engine_column\\?\[(\d+)\\?\]} [$inst getName] -> column]
            && $column == $index} {
            return $inst
        }
    }
    error "no engine in column $index"
}

proc move_west {inst distance} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$box xMin] - $distance}] [$box yMin]
    puts [format "moved %s %.2f um west" [$inst getName] [ord::dbu_to_microns $distance]]
}

switch $fault {
    stage_column {
        # The last inbound stage of chain 1 of engine 3 goes one engine
        # pitch west, into the band of column 2.
        set engine [engine_named 3]
        set net    [[$engine findITerm "scan_in\[1\]"] getNet]
        set victim ""
        while {$victim eq ""} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                error "scan_in\[1\] of [$engine getName] has no driving flop"
            }
            set master [[$driver getMaster] getName]
            if {[string match DFF* $master]} {
                set victim $driver
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                set net [[$driver findITerm A] getNet]
            } else {
                error "scan_in\[1\] of [$engine getName] comes from $master [$driver getName]"
            }
        }
        set pitch [expr {[[$engine getBBox] xMin] - [[[engine_named 2] getBBox] xMin]}]
        move_west $victim $pitch
    }
    station_cell {
        # One station register leaves its fence, 100 um to the west.
        set victim ""
        foreach inst [$block getInsts] {
            if {[string match station.* [$inst getName]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
                set victim $inst
                break
            }
        }
        if {$victim eq ""} {
            error "no station register"
        }
        move_west $victim [ord::microns_to_dbu 100]
    }
    default {
        error "unknown fault $fault"
    }
}

write_db $::env(BAD_DB)
