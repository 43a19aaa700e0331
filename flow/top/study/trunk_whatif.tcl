# ============================================================================
# trunk_whatif.tcl    Clock trunk delays as built, and with a faster trunk
# ============================================================================

# A study, not a stage: it reads the clock tree stage's database, prints the
# slow-corner arrival at the output of every trunk and branch buffer and at
# each engine's clock pin, then changes the trunk in memory only (the
# half-pitch buffers bypassed, the buffers at each engine and at the west
# block made BUFx24) and prints the arrivals again with the clock wires
# estimated on M5, as the flow does, and on M7. Nothing is written back.

source flow/top/top_common.tcl
source flow/top/top_reports.tcl

load_stage 5_cts slow
set block [ord::get_db_block]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

proc show {label} {
    puts "== $label"
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^engine_clock_(trunk|branch)} [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    foreach name [lsort -dictionary $names] {
        set pin    [get_pins $name/Y]
        set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
        puts [format "  %-28s %-20s Y %7.1f ps  slew %5.1f ps" $name $master \
            [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
    }
    foreach engine [find_engines] {
        puts [format "  %-28s clk pin %7.1f ps" [$engine getName] \
            [get_property [get_pins [$engine getName]/clk] arrival_max_rise]]
    }
}

set_wire_rc -clock  -layer $clock_wire_layer
set_wire_rc -signal -layer $signal_wire_layer
estimate_parasitics -placement
show "as built: BUFx12 at each half pitch, clock wires estimated on $clock_wire_layer"

# The tree stage keeps its region buffers and their nets from repair.
foreach inst [$block getInsts] {
    if {[string match engine_clock_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
foreach net [$block getNets] {
    if {[string match engine_clock_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}
foreach inst [$block getInsts] {
    if {[string match engine_clock_trunk_half_* [$inst getName]]} {
        set input  [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $inst
    }
}
set big [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
foreach inst [$block getInsts] {
    if {[string match engine_clock_trunk_* [$inst getName]]} {
        $inst swapMaster $big
    }
}
estimate_parasitics -placement
show "what-if: no half-pitch buffers, BUFx24 trunk, clock wires estimated on $clock_wire_layer"
set_wire_rc -clock -layer M7
estimate_parasitics -placement
show "what-if: no half-pitch buffers, BUFx24 trunk, clock wires estimated on M7"
