# ============================================================================
# 6_eco.tcl    Electrical repair on extracted parasitics, rerouted
# ============================================================================

source flow/common.tcl

# Global-route estimates left a few long nets just over the slew limit once
# extracted. They are repaired here on the routed layout, each corner with
# its own annotation of the routed stage's parasitics.
exec env EXTRACT_STAGE=6_route openroad -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr

set ::clock_tree_built 1
load_stage 6_route $repair_corners

set block [ord::get_db_block]
foreach corner $repair_corners {
    read_spef -corner $corner $build_dir/6_route.spef
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_eco_before.electrical.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# The margin, in percent, covers the small difference between this
# extraction and sign-off's.
set eco_margin 10
repair_design -slew_margin $eco_margin -cap_margin $eco_margin

# Only new and resized cells move.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend touched $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
global_connect

# The wires of every net on a new or resized cell are routed again.
set nets {}
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts [format "eco: %d cells new or resized, %d nets rerouted" [llength $touched] [dict size $nets]]

global_route -end_incremental -congestion_report_file $report_dir/6_eco.congestion.rpt
# With nothing changed the router is not run. It can stop on a pin of an
# untouched net that has lost its access point (DRT-1231); that net's wires
# are destroyed too and the route is run again.
if {[dict size $nets]} {
    for {set attempt 0} {1} {incr attempt} {
        if {![catch {detailed_route -output_drc $report_dir/6_eco.drc.rpt -verbose 1} message]} {
            break
        }
        # The error carries only its code, so the pin is read from the log.
        set log [open $build_dir/logs/6_eco.log]
        set text [read $log]
        close $log
        set found [regexp -all -inline {Pin (\S+) does not have access point} $text]
        if {$attempt >= 4 || ![llength $found]} {
            error $message
        }
        set pin_name [lindex $found end]
        set slash [string last / $pin_name]
        set inst  [$block findInst [string map {\\ ""} [string range $pin_name 0 [expr {$slash - 1}]]]]
        set net   [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
        puts "eco: rerouting [$net getName] for $pin_name"
        odb::dbWire_destroy [$net getWire]
    }
}

# ----------------------------------------------------------------------------
# Save and report
# ----------------------------------------------------------------------------

save_stage 6_eco

set violations 0
if {[file exists $report_dir/6_eco.drc.rpt]} {
    set violations [regexp -all -line {^\s*violation type:} [read [open $report_dir/6_eco.drc.rpt]]]
}
set report [open $report_dir/6_eco.summary w]
puts $report [format "cells_touched   %d" [llength $touched]]
puts $report [format "nets_rerouted   %d" [dict size $nets]]
puts $report [format "drc_violations  %d" $violations]
close $report
