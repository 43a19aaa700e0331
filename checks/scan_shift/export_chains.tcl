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

set scan_flops  0
set plain_flops 0
foreach inst [$block getInsts] {
    incr scan_flops  [is_scan_flop $inst]
    incr plain_flops [is_plain_flop $inst]
}

# Top chain ENGINE_CHAINS * e + k passes chain k of engine e and e + 1
# plain stage flops on each side of it, one in every column from the west
# block to the engine. Its length is the engine chain's and 2 (e + 1), and
# it holds no scan flop of the top. The top's own chains follow.
set engine_lengths   {}
set engine_inverters {}
set engine_traced    {}
set engines          {}
set depths           {}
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

        # Engines in the order of the index in their names, which is their
        # column
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $engine_master} {
                if {![regexp {(\d+)} [$inst getName] -> column]} {
                    error "no column index in [$inst getName]"
                }
                lappend engines [list $column $inst]
            }
        }
        if {[llength $engines] == 0} {
            error "no instance of $engine_master"
        }
        set engines [lmap entry [lsort -integer -index 0 $engines] {lindex $entry 1}]

        set expected {}
        for {set engine 0} {$engine < [llength $engines]} {incr engine} {
            foreach length $engine_lengths {
                lappend expected [expr {$length + 2 * ($engine + 1)}]
                lappend depths   [expr {$engine + 1}]
            }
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
proc chain_error {chain flops blocks} {
    global engines engine_chains engine_traced depths
    set plain 0
    foreach inst $flops {
        if {[is_plain_flop $inst]} {
            incr plain
        }
    }
    if {$chain >= [llength $depths]} {
        if {[llength $blocks]} {
            return "passes an engine, but is one of the top's own chains"
        }
        if {$plain} {
            return "holds $plain plain flops"
        }
        return ""
    }

    set engine [expr {$chain / $engine_chains}]
    set index  [expr {$chain % $engine_chains}]
    set depth  [lindex $depths $chain]
    if {[llength $blocks] != 1} {
        return "passes [llength $blocks] engine chains, 1 expected"
    }
    lassign [lindex $blocks 0] inst passed position
    if {$inst ne [lindex $engines $engine] || $passed != $index} {
        return "passes [$inst getName] chain $passed, [[lindex $engines $engine] getName] chain $index expected"
    }
    if {[lindex $engine_traced $index] != 1} {
        return "passes engine chain $index, which is broken"
    }
    if {[llength $flops] - $plain > 0} {
        return "holds [expr {[llength $flops] - $plain}] scan flops of the top"
    }
    set outbound [expr {[llength $flops] - $position}]
    if {$position != $depth || $outbound != $depth} {
        return "$position inbound and $outbound outbound stages, $depth each expected"
    }
    return ""
}

set file [open $out/chains.txt w]
set staged 0
set engine_traces [dict create]
for {set chain 0} {$chain < [llength $expected]} {incr chain} {
    set length [lindex $expected $chain]
    lassign [trace_chain $chain] flops blocks end error inverters
    set traced [llength $flops]
    foreach inst $flops {
        incr staged [is_plain_flop $inst]
    }
    foreach entry $blocks {
        set index [lindex $entry 1]
        incr traced    [lindex $engine_lengths $index]
        incr inverters [lindex $engine_inverters $index]
    }
    if {$error eq "" && $end ne "scan_out\[$chain\]"} {
        set error "ends at $end"
    }
    if {$error eq ""} {
        set error [chain_error $chain $flops $blocks]
    }
    if {$error eq "" && $traced != $length} {
        set error "$traced flops, $length expected"
    }
    if {$error ne ""} {
        puts "SCAN trace of chain $chain: $error"
        puts $file "$chain $length 0 0"
    } else {
        puts $file "$chain $length $inverters 1"
        if {$chain < [llength $depths]} {
            dict lappend engine_traces [expr {$chain / $engine_chains}] "$chain $length"
        }
    }
}
close $file

# Stages and lengths of the engine chains that trace whole
for {set engine 0} {$engine < [llength $engines]} {incr engine} {
    if {[dict exists $engine_traces $engine]} {
        set depth [expr {$engine + 1}]
        puts "SCAN engine $engine, $depth inbound and $depth outbound stages: chain and flops [join [dict get $engine_traces $engine] {, }]"
    }
}
puts "$level: [llength $expected] chains expected, $scan_flops scan flops, $plain_flops plain flops, $staged of them on chains"

# Every plain flop must be a stage of a chain, since nothing else would
# shift it. The simulation still runs, and the run script fails on this line.
if {$staged != $plain_flops} {
    puts "SCAN FAIL [expr {$plain_flops - $staged}] plain flops on no chain"
}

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
