# ============================================================================
# export_chains.tcl    Netlist and expected chains from a placed database
# ============================================================================

source [file join [file dirname [info script]] .. scan_trace.tcl]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set level [$block getName]
set out   $::env(SCAN_EXPORT)

# ----------------------------------------------------------------------------
# Expected chains
# ----------------------------------------------------------------------------

# The flow cuts its ordered scan flops into chains of equal length, rounded
# up, so only the last chain can be shorter.
proc split_lengths {flops chains} {
    set per_chain [expr {int(ceil($flops / double($chains)))}]
    set lengths   {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend lengths [expr {max(0, min($per_chain, $flops - $chain * $per_chain))}]
    }
    return $lengths
}

set scan_flops 0
foreach inst [$block getInsts] {
    incr scan_flops [is_scan_flop $inst]
}

# Top chains below the engines' count pass one engine chain each and hold no
# top flop, so they take that engine chain's length and inverters.
set engine_lengths   {}
set engine_inverters {}
set engine_traced    {}
switch $level {
    bp_engine {
        source flow/bp_engine.cfg
        set expected [split_lengths $scan_flops $scan_chains]
    }
    bp_top {
        source flow/top/bp_top.cfg
        set file [open $::env(ENGINE_CHAINS)]
        foreach line [split [string trim [read $file]] \n] {
            lassign $line chain length inverters traced
            lappend engine_lengths   $length
            lappend engine_inverters $inverters
            lappend engine_traced    $traced
        }
        close $file
        if {[llength $engine_lengths] != $engine_chains} {
            error "the engine has [llength $engine_lengths] chains, engine_chains is $engine_chains"
        }

        set engines 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $engine_master} {
                incr engines
            }
        }
        if {$engines == 0} {
            error "no instance of $engine_master"
        }
        set expected {}
        for {set engine 0} {$engine < $engines} {incr engine} {
            set expected [concat $expected $engine_lengths]
        }
        set expected [concat $expected [split_lengths $scan_flops $top_chains]]
    }
    default {
        error "block $level is neither bp_engine nor bp_top"
    }
}

set ports 0
while {[$block findBTerm "scan_in\[$ports\]"] ne "NULL"} {
    incr ports
}
if {$ports > [llength $expected]} {
    error "$ports scan_in ports, [llength $expected] chains expected"
}

# ----------------------------------------------------------------------------
# Chains in the database
# ----------------------------------------------------------------------------

# A chain that is not whole in the database is still shifted, at its
# expected length, and fails.
set file [open $out/chains.txt w]
for {set chain 0} {$chain < [llength $expected]} {incr chain} {
    set length [lindex $expected $chain]
    lassign [trace_chain $chain] flops blocks end error inverters
    set traced [llength $flops]
    foreach entry $blocks {
        set index [lindex $entry 1]
        if {$error eq "" && [lindex $engine_traced $index] != 1} {
            set error "passes engine chain $index, which is broken"
        }
        incr traced    [lindex $engine_lengths $index]
        incr inverters [lindex $engine_inverters $index]
    }
    if {$error eq "" && $end ne "scan_out\[$chain\]"} {
        set error "ends at $end"
    }
    if {$error eq "" && $traced != $length} {
        set error "$traced flops, $length expected"
    }
    if {$error ne ""} {
        puts "SCAN trace of chain $chain: $error"
        puts $file "$chain $length 0 0"
    } else {
        puts $file "$chain $length $inverters 1"
    }
}
close $file
puts "$level: [llength $expected] chains expected, $scan_flops scan flops"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Taps and other cells without signal pins have no simulation model. They
# leave this session only, never the database.
foreach inst [$block getInsts] {
    set signals 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals == 0} {
        odb::dbInst_destroy $inst
    }
}
write_verilog $out/netlist.v
