# ============================================================================
# flat_budget.tcl    Flat slack and engine port budgets from flat timing
# ============================================================================

lassign $argv out budget_dir modes corners

proc fail {message} {
    puts "FAIL $message"
    set ::failed 1
}

# Engine budget of one mode, from the engine's own SDC
proc engine_budget {file} {
    set text [read [open $file]]
    set budget {}
    foreach {key pattern} {
        in_max  {set_input_delay\s+\{\*\}\$outside\s+-max\s+(\S+)}
        in_min  {set_input_delay\s+\{\*\}\$outside\s+-min\s+(\S+)}
        out_max {set_output_delay\s+\{\*\}\$outside\s+-max\s+(\S+)}
        out_min {set_output_delay\s+\{\*\}\$outside\s+-min\s+(\S+)}
    } {
        if {![regexp $pattern $text -> value]} {
            error "no $key budget in $file"
        }
        dict set budget $key $value
    }
    return $budget
}

set failed 0
set budget_misses 0
foreach mode $modes {
    set budget [engine_budget $budget_dir/bp_engine_$mode.sdc]
    foreach corner $corners {
        set file $out/$mode/$corner/summary.txt
        if {![file exists $file]} {
            fail "flat_timing: no summary $file"
            continue
        }
        set lines [split [string trim [read [open $file]]] "\n"]
        if {![regexp {engines (\d+)} [lindex $lines 0] -> count]
            || ![regexp {setup_wns_ps (\S+) setup_tns_ps (\S+)} [lindex $lines 1] -> setup_wns setup_tns]
            || ![regexp {hold_wns_ps (\S+) hold_tns_ps (\S+)} [lindex $lines 2] -> hold_wns hold_tns]} {
            fail "flat_timing: $file is not read"
            continue
        }
        puts [format "FLAT %-5s %-4s setup %8.1f ps (TNS %.1f)  hold %8.1f ps (TNS %.1f)" \
            $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
        if {$setup_wns < 0 || $hold_wns < 0} {
            fail "flat_timing: $mode $corner setup $setup_wns ps, hold $hold_wns ps"
        }

        set engines [lrange $lines 4 end]
        if {$count < 1 || [llength $engines] != $count} {
            fail "flat_timing: $file lists [llength $engines] engines of $count"
            continue
        }
        foreach line $engines {
            lassign $line name latency in_max in_min out_max out_min
            foreach {key value limit side} [list \
                in_max  $in_max  [dict get $budget in_max]  max \
                in_min  $in_min  [dict get $budget in_min]  min \
                out_max $out_max [dict get $budget out_max] max \
                out_min $out_min [expr {-[dict get $budget out_min]}] max] {
                if {![string is double -strict $value]} {
                    fail "engine_port_budget: $name $mode $corner $key has no figure"
                    incr budget_misses
                } elseif {($side eq "max" && $value > $limit) || ($side eq "min" && $value < $limit)} {
                    fail "engine_port_budget: $name $mode $corner $key $value ps against $limit ps"
                    incr budget_misses
                }
            }
            puts [format "BUDGET %-5s %-4s %-28s in %7s / %7s  out %7s / %7s" \
                $mode $corner $name $in_max $in_min $out_max $out_min]
        }
    }
}

if {$budget_misses == 0 && !$failed} {
    puts "PASS engine_port_budget"
}
if {!$failed} {
    puts "PASS flat_timing"
}
exit $failed
