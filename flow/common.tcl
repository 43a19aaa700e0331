# ============================================================================
# common.tcl    Shared OpenROAD session setup
# ============================================================================

source flow/platform.tcl
source flow/$::env(LEVEL).cfg

set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells come first, so that the session keeps their ps and fF units.
proc read_libraries {corners} {
    global flow_vts macro_master
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach file [concat [cell_liberty $corner $flow_vts] [macro_liberty $macro_master]] {
            read_liberty {*}$option $file
        }
    }
}

proc read_physical_views {} {
    global tech_lef flow_vts macro_master
    read_lef $tech_lef
    foreach file [cell_lefs $flow_vts] {
        read_lef $file
    }
    read_lef [macro_lef $macro_master]
}

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------

proc load_stage {stage corners} {
    global build_dir rc_tcl dont_use_cells min_route_layer max_route_layer min_clock_layer
    read_libraries $corners
    read_db $build_dir/$stage.odb
    read_constraints

    source $rc_tcl
    set_dont_use $dont_use_cells
    set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
}

# Once ::clock_tree_built is set, the SDC measures its port budgets from the
# built tree.
proc read_constraints {} {
    global design_sdc
    read_sdc $design_sdc

    # The flow leaves the scan enable free, so that its tree is buffered for
    # slew and the shift paths are repaired too. Its own paths are timed only
    # in sign-off's shift mode, at 10 ns, so the flow does not time them.
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}

proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc report_stage {stage} {
    global report_dir
    set slack  [worst_slack -max]
    set report [open $report_dir/$stage.summary w]
    puts $report [format "wns_ps          %.1f" [expr {min(0.0, $slack)}]]
    puts $report [format "tns_ps          %.1f" [total_negative_slack -max]]
    puts $report [format "worst_slack_ps  %.1f" $slack]
    puts $report [format "utilization     %.1f" [expr {100.0 * [utilization]}]]
    dict for {flavor count} [flavor_counts] {
        puts $report [format "cells_%-9s %s" $flavor $count]
    }
    close $report

    if {[llength [sta::scenes]] > 1} {
        report_corners $stage
    }

    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $report_dir/$stage.setup.rpt

    report_checks -path_delay max -group_path_count 200 -format end > $report_dir/$stage.endpoints.rpt
    report_cell_usage -verbose -file $report_dir/$stage.cells.rpt
}

# Setup and hold at each corner, and the clock tree once it is built
proc report_corners {stage} {
    global report_dir
    set report [open $report_dir/$stage.corners w]
    puts $report [format "%-8s %10s %12s %10s %12s %10s %10s %10s" \
        corner setup_wns setup_tns hold_wns hold_tns latency spread sram_offset]
    foreach scene [sta::scenes] {
        set name $scene
        set slacks [list \
            [worst_slack -max -corner $name] [total_negative_slack -max -corner $name] \
            [worst_slack -min -corner $name] [total_negative_slack -min -corner $name]]
        puts $report [format "%-8s %10.1f %12.1f %10.1f %12.1f %10s %10s %10s" $name \
            {*}$slacks {*}[clock_figures $name]]
    }
    close $report

    foreach scene [sta::scenes] {
        set name $scene
        report_checks -path_delay min -scenes $name -group_path_count 10 -format full_clock_expanded \
            -fields {slew cap input_pins fanout} -digits 1 > $report_dir/$stage.hold_$name.rpt
        report_checks -path_delay max -scenes $name -group_path_count 10 -format full_clock_expanded \
            -fields {slew cap input_pins fanout} -digits 1 > $report_dir/$stage.setup_$name.rpt
        report_clock_skew -setup -scenes $name -digits 1 > $report_dir/$stage.skew_$name.rpt
    }
}

# Mean register clock latency, its spread, and the view SRAMs' mean arrival
# against it, in ps at one corner; dashes while the clock is ideal.
proc clock_figures {corner} {
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return {- - -}
    }
    set flops {}
    set srams {}
    foreach pin [sta::all_registers -clock_pins] {
        set inst [$pin instance]
        set arrival [clock_arrival $pin $corner]
        if {$arrival eq ""} {
            continue
        }
        if {[[$inst cell] name] eq $::macro_master} {
            lappend srams $arrival
        } else {
            lappend flops $arrival
        }
    }
    if {![llength $flops]} {
        return {- - -}
    }
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    set spread [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}]
    set offset [expr {[llength $srams] ? ([tcl::mathop::+ {*}$srams] / [llength $srams] - $mean) : 0.0}]
    return [list [format %.1f $mean] [format %.1f $spread] [format %.1f $offset]]
}

# Late rising arrival of the clock at a register pin, in ps
proc clock_arrival {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set worst ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ $corner " [$path tag]]} {
            set time [sta::time_sta_ui [$path arrival]]
            set worst [expr {$worst eq "" ? $time : max($worst, $time)}]
        }
    }
    $paths finish
    return $worst
}

# Logic cells by threshold flavor, taps and macros aside
proc flavor_counts {} {
    set counts [dict create L 0 SL 0 R 0]
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor]} {
            dict incr counts $flavor
            incr total
        }
    }
    foreach flavor [dict keys $counts] {
        dict set counts ${flavor}_pct [format %.1f [expr {100.0 * [dict get $counts $flavor] / max(1, $total)}]]
    }
    dict set counts total $total
    return $counts
}

# Cell, tap and macro area over the core area
proc utilization {} {
    set block [ord::get_db_block]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER}} {
            continue
        }
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    set core [$block getCoreArea]
    return [expr {$area / ([$core dx] * double([$core dy]))}]
}
