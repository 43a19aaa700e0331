# ============================================================================
# scan_chains.tcl    Scan flop insertion and chain stitching
# ============================================================================

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------

# The kit's scan flop has a different pin set, so each flop is rebuilt under
# its own name and connected again. The scan twin has only QN, as the plain
# flop had.
proc insert_scan_flops {enable_port} {
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set count  0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
        dict for {pin net} $nets {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $enable
        incr count
    }
    return $count
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# The scan flops are split by x into equal chains. Each chain runs through
# an even number of vertical strips, up one strip and down the next, so that
# it starts and ends near the south edge where its ports are.
proc stitch_scan_chains {chain_count strip_target} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            set x   [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y   [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            lappend flops [list $x $y $inst]
        }
    }
    set flops     [lsort -real -index 0 $flops]
    set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]
    set lengths   {}

    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        set west    [lindex $members 0 0]
        set width   [expr {max(1e-3, [lindex $members end 0] - $west)}]
        set strips  [expr {2 * max(1, int(round($width / (2.0 * $strip_target))))}]

        set ordered {}
        foreach flop $members {
            lassign $flop x y inst
            set strip [expr {min($strips - 1, int(($x - $west) / $width * $strips))}]
            set key   [expr {$strip % 2 == 0 ? $y : -$y}]
            lappend ordered [list $strip $key $inst]
        }
        set ordered [lsort -integer -index 0 [lsort -real -index 1 $ordered]]

        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach entry $ordered {
            set inst [lindex $entry 2]
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "scan_chain_${chain}_[llength $lengths]_[$inst getId]"]
            }
            set previous [$output getNet]
        }
        move_output_port "scan_out\[$chain\]" $previous
        lappend lengths [llength $ordered]
    }
    return $lengths
}

# The RTL ties the scan outputs low. The port leaves the tie net, and a tie
# cell left without loads goes with it.
proc move_output_port {port net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set old   [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {[llength [$old getBTerms]] > 0} {
        return
    }
    set loads 0
    set ties  {}
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old
    }
}
