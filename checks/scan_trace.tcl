# ============================================================================
# scan_trace.tcl    Scan chain tracing in a placed database
# ============================================================================

proc is_scan_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

# Plain flops, such as the pipeline stages of the top's engine chains, take
# the chain on D.
proc is_plain_flop {inst} {
    return [string match DFF* [[$inst getMaster] getName]]
}

# The chain output of a flop and whether it inverts. The kit's flops mostly
# have QN only, and the few with Q do not invert.
proc flop_output {inst} {
    set output [$inst findITerm QN]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        return [list $output 1]
    }
    set output [$inst findITerm Q]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        return [list $output 0]
    }
    return [list NULL 1]
}

# Chain sinks reachable from a net through buffers and inverters, which
# placement and hold repair may insert into a chain. Each sink carries the
# number of inverters passed on the way.
proc chain_sinks {net} {
    set sinks   {}
    set pending [list [list $net 0]]
    set seen    [dict create]
    while {[llength $pending] > 0} {
        set pending [lassign $pending entry]
        lassign $entry current inverters
        if {[dict exists $seen $current]} {
            continue
        }
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend sinks [list port [$bterm getName] $inverters]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst] && $pin eq "SI"} {
                lappend sinks [list flop $inst $inverters]
            } elseif {[is_plain_flop $inst] && $pin eq "D"} {
                lappend sinks [list flop $inst $inverters]
            } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                lappend sinks [list block [list $inst $index] $inverters]
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                set step [string match INV* $master]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] [expr {$inverters + $step}]]
                    }
                }
            }
        }
    }
    return $sinks
}

# Walks chain k from scan_in[k]. Gives the flops in chain order, scan and
# plain, the blocks passed, the end port, an error text (empty for a whole
# chain) and the inverters passed. Every flop is taken to invert, as its QN
# does, so a flop with a true Q output counts one inverter more. Each block
# entry holds the instance, its chain index and the flops before it.
proc trace_chain {chain} {
    set block [ord::get_db_block]
    set start [$block findBTerm "scan_in\[$chain\]"]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
        return [list {} {} "" "scan_in\[$chain\] is missing or open" 0]
    }
    set net       [$start getNet]
    set flops     {}
    set blocks    {}
    set inverters 0
    set seen      [dict create]
    while 1 {
        set sinks [chain_sinks $net]
        if {[llength $sinks] != 1} {
            set after [expr {[llength $flops] ? "after [[lindex $flops end] getName]" : "at scan_in\[$chain\]"}]
            return [list $flops $blocks "" "[llength $sinks] chain sinks $after" $inverters]
        }
        lassign [lindex $sinks 0] kind target passed
        incr inverters $passed
        switch $kind {
            port {
                return [list $flops $blocks $target "" $inverters]
            }
            flop {
                if {[dict exists $seen $target]} {
                    return [list $flops $blocks "" "loop at [$target getName]" $inverters]
                }
                dict set seen $target 1
                lappend flops $target
                lassign [flop_output $target] output inverts
                if {$output eq "NULL"} {
                    return [list $flops $blocks "" "output of [$target getName] is open" $inverters]
                }
                incr inverters [expr {1 - $inverts}]
                set net [$output getNet]
            }
            block {
                lassign $target inst index
                lappend blocks [list $inst $index [llength $flops]]
                set output [$inst findITerm "scan_out\[$index\]"]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                    return [list $flops $blocks "" "scan_out\[$index\] of [$inst getName] is open" $inverters]
                }
                set net [$output getNet]
            }
        }
    }
}
