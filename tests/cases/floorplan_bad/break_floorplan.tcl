# ============================================================================
# break_floorplan.tcl    One planted floorplan or scan fault
# ============================================================================

read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set fault $::env(FAULT)

proc first_inst {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    error "no instance of $pattern"
}

switch $fault {
    sram_orientation {
        # An SRAM of the middle column is mirrored, its pins then facing the east column.
        set victim ""
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} {
                set victim $inst
                break
            }
        }
        set box [$victim getBBox]
        set x   [$box xMin]
        set y   [$box yMin]
        $victim setPlacementStatus PLACED
        $victim setOrient MY
        $victim setLocation $x $y
        $victim setPlacementStatus FIRM
        puts "mirrored [$victim getName]"
    }
    north_pin {
        set bterm [$block findBTerm vox_valid]
        set bpin  [lindex [$bterm getBPins] 0]
        set box   [lindex [$bpin getBoxes] 0]
        set layer [$box getTechLayer]
        set width [expr {[$box xMax] - [$box xMin]}]
        set depth [expr {[$box yMax] - [$box yMin]}]
        set x     [$box xMin]
        set top   [[$block getDieArea] yMax]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x [expr {$top - $depth}] [expr {$x + $width}] $top
        $bpin setPlacementStatus PLACED
        puts "moved vox_valid to the north edge"
    }
    keepout {
        # A logic cell is moved to touch the west side of an SRAM.
        set macro [first_inst fakeram*]
        set cell  [first_inst NAND2*]
        set box   [$macro getBBox]
        $cell setLocation [expr {[$box xMin] - [[$cell getMaster] getWidth]}] [$box yMin]
        puts "moved [$cell getName] next to [$macro getName]"
    }
    cut_chain {
        # The scan input of one flop of chain 1 is cut.
        set net    [[$block findBTerm "scan_in\[1\]"] getNet]
        set victim ""
        set step   0
        while {$step < 100} {
            set next ""
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                    set victim [$iterm getInst]
                    set next   [[$victim findITerm QN] getNet]
                    incr step
                    break
                }
            }
            # Port and hold buffers on the chain are passed.
            if {$next eq ""} {
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                        set next [[[$iterm getInst] findITerm Y] getNet]
                        break
                    }
                }
            }
            if {$next eq ""} {
                error "chain 1 ends after $step flops"
            }
            set net $next
        }
        [$victim findITerm SI] disconnect
        puts "cut SI of [$victim getName]"
    }
    default {
        error "unknown fault $fault"
    }
}

write_db $::env(BAD_DB)
