# ============================================================================
# break_placement.tcl    One planted macro or supply fault
# ============================================================================

read_db $::env(GOOD_DB)
set block [ord::get_db_block]

proc um {value} {
    return [ord::microns_to_dbu $value]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [$inst getName] $inst]
    }
}
set macros [lsort -dictionary -index 0 $macros]

proc move_macro {index dx dy} {
    set inst   [lindex $::macros $index 1]
    set status [$inst getPlacementStatus]
    set box    [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$box xMin] + [um $dx]}] [expr {[$box yMin] + [um $dy]}]
    $inst setPlacementStatus $status
    puts "moved [$inst getName] by $dx $dy um"
}

switch $::env(FAULT) {
    macro_overlap {
        # The second SRAM of the west column moves up into the first.
        move_macro 1 0 2.16
    }
    macro_off_grid {
        move_macro 4 0.010 0
    }
    macro_outside {
        # An SRAM of the east column moves past the core's east edge.
        move_macro 6 2.16 0
    }
    macro_unplaced {
        set inst [lindex $macros 8 1]
        $inst setPlacementStatus UNPLACED
        puts "unplaced [$inst getName]"
    }
    supply_open {
        foreach inst [$block getInsts] {
            if {[string match NAND2* [[$inst getMaster] getName]]} {
                [$inst findITerm VDD] disconnect
                puts "disconnected [$inst getName]/VDD"
                break
            }
        }
    }
    default {
        error "unknown fault $::env(FAULT)"
    }
}

write_db $::env(BAD_DB)
