# ============================================================================
# export_chains.tcl    Netlist and chain lengths from a placed database
# ============================================================================

source [file join [file dirname [info script]] .. scan_trace.tcl]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set out   $::env(SCAN_BUILD)

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------

# The lengths come from the database, so that the simulation measures the
# written netlist against them.
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
}
if {$chains == 0} {
    error "[$block getName] has no scan_in port"
}

set scan_flops 0
foreach inst [$block getInsts] {
    incr scan_flops [is_scan_flop $inst]
}

set file  [open $out/chains.txt w]
set total 0
for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [trace_chain $chain] flops blocks end error inverters
    if {$error eq "" && $end ne "scan_out\[$chain\]"} {
        set error "ends at $end"
    }
    if {$error ne ""} {
        close $file
        error "chain $chain: $error"
    }
    puts $file "$chain [llength $flops] $inverters"
    incr total [llength $flops]
}
close $file
if {$total != $scan_flops} {
    error "chains hold $total flops of $scan_flops"
}
puts "[$block getName]: $chains chains, $total scan flops"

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
