# ============================================================================
# reset_loads.tcl    Loads of each column's engine reset register
# ============================================================================

# A study, not a check: it reads the finished top and prints, for each
# column's engine_rst_n register, the cells on its output net with their
# places, to show which load sets the net's capacitance.

read_db $::env(BUILD_DIR)/7_finish.odb
set block [ord::get_db_block]
foreach engine {0 1 2 3 4 5} {
    set inst [$block findInst [format {engine_column\[%d\].engine_rst_n$_DFF_P_} $engine]]
    if {$inst eq "NULL"} {
        error "no reset register in column $engine"
    }
    set net [[$inst findITerm QN] getNet]
    lassign [$inst getLocation] x y
    puts [format "column %d: %s at (%.2f, %.2f) um, net %s" $engine [$inst getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$net getName]]
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst} {
            continue
        }
        lassign [$load getLocation] lx ly
        puts [format "    %-28s %-22s %-3s at (%.2f, %.2f) um, %.1f um away in x" [$load getName] \
            [[$load getMaster] getName] [[$iterm getMTerm] getName] \
            [ord::dbu_to_microns $lx] [ord::dbu_to_microns $ly] [ord::dbu_to_microns [expr {abs($lx - $x)}]]]
    }
}
