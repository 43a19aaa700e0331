# ============================================================================
# 6_route.tcl    Top global route, repair and detailed route
# ============================================================================

source flow/top/top_common.tcl
source flow/top/top_reports.tcl
source flow/top/hold_mend.tcl

set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Restart point
# ----------------------------------------------------------------------------

# Detailed routing of the top takes hours and a session can end inside it.
# The globally routed and repaired database is saved with a stamp of what
# made it: the clock tree stage's stamp, the shared scripts, the repair
# switch and this script's text up to the detailed route. A rerun whose
# stamp matches starts from that database; any other rerun routes anew.
proc grt_stamp {} {
    global build_dir
    set script [read [open flow/top/6_route.tcl]]
    set script [string range $script 0 [string first "\n# Detailed route\n" $script]]
    set files [list flow/platform.tcl flow/top/bp_top.cfg flow/top/top_common.tcl \
                   flow/top/top_reports.tcl flow/top/hold_mend.tcl $build_dir/5_cts.hash]
    set digest [exec sha256sum {*}$files]
    append digest $script [info exists ::env(SKIP_REPAIR)]
    return [lindex [exec sha256sum << $digest] 0]
}
set grt_stamp_file $build_dir/6_route_grt.stamp
set resume [expr {[file exists $build_dir/6_route_grt.odb] && [file exists $grt_stamp_file]
                  && [string trim [read [open $grt_stamp_file]]] eq [grt_stamp]}]

if {$resume} {
    puts "restarting from 6_route_grt.odb (stamp [grt_stamp])"
    load_stage 6_route_grt $repair_corners
    set_wire_rc -clock -layer $clock_wire_layer
} else {
    load_stage 5_cts $repair_corners
    set_wire_rc -clock -layer $clock_wire_layer

    # ------------------------------------------------------------------------
    # Global route
    # ------------------------------------------------------------------------

    # Congestion reports of an earlier run are removed, so that only this
    # run's overflows are counted.
    file delete {*}[glob -nocomplain $report_dir/6_route.congestion*.rpt]
    proc overflow_count {file} {
        if {![file exists $file]} {
            return 0
        }
        return [regexp -all -line {^violation type:} [read [open $file]]]
    }

    # The gcells along the engines' south edge are half over the engine, where
    # M2 has no horizontal track, and one tile-bus net there kept an overflow
    # of 1 through 100 iterations. The router now takes 30, goes on past such
    # gcells, and the stage stops here if more than a few are left, and
    # before detailed routing if any is.
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    # Critical-net layer assignment with resistance awareness puts the long
    # tile-bus and result nets on the upper layers: in a trial on tree B it
    # took setup at global route from -285.6 to -233.3 ps and fast-corner hold
    # from -118.2 to -46.8 ps (runs/top_route_2).
    set grt_flags {-critical_nets_percentage 10 -resistance_aware}
    global_route -congestion_iterations 30 -allow_congestion -verbose {*}$grt_flags \
        -congestion_report_file $report_dir/6_route.congestion.rpt

    set overflow_cells [overflow_count $report_dir/6_route.congestion.rpt]
    puts "global route: $overflow_cells gcells over capacity"
    if {$overflow_cells > 4} {
        error "global route left $overflow_cells gcells over capacity"
    }

    estimate_parasitics -global_routing
    report_stage 6_route_grt $repair_corners

    # ------------------------------------------------------------------------
    # Repair on global routes
    # ------------------------------------------------------------------------

    repair_design

    global_route -start_incremental
    detailed_placement -max_displacement $legal_reach
    global_route -end_incremental -congestion_iterations 30 -allow_congestion {*}$grt_flags \
        -congestion_report_file $report_dir/6_route.congestion_design.rpt

    estimate_parasitics -global_routing
    # A quick layout pass (SKIP_REPAIR set) leaves timing as the tree gives it.
    # Hold is left to the ECO stage. On global routes every hold buffer waits
    # for an incremental route, and in run top_route_4 repair mended about 7
    # of 953 endpoints a minute (-47.2 to -9.7 ps in 17 minutes), where the
    # tree stage had mended 7,600 on placement estimates in 20.
    if {![info exists ::env(SKIP_REPAIR)]} {
        repair_timing -setup \
            -setup_margin $setup_margin \
            -repair_tns   100 \
            -verbose

        global_route -start_incremental
        detailed_placement -max_displacement $legal_reach
        global_route -end_incremental -congestion_iterations 30 -allow_congestion {*}$grt_flags \
            -congestion_report_file $report_dir/6_route.congestion_timing.rpt
    }

    # ------------------------------------------------------------------------
    # Hold on global routes
    # ------------------------------------------------------------------------

    # The tree stage mends hold to 5 ps on placement estimates, and the
    # routed top of run top_route_5 then missed hold by up to 59.9 ps at
    # 1,448 endpoints. The ECO stage's 2,454 hold buffers made its route a
    # second detailed route of the top, which ended with 1,515 markers and
    # moved hold and clk_cfg again (run top_route_6). Hold is therefore
    # mended here, on global routes, before the detailed route places and
    # routes the buffers once. The mend of the ECO stage (mend_hold) needs no
    # route between its insertions, where repair_timing mended about 7
    # endpoints a minute on global routes (run top_route_4). Its target adds
    # to the hold margin the loss from global route to extraction at the
    # worst endpoint, 8 to 13 ps (fast hold -47.2 ps at global route in run
    # top_route_4, -48.1 ps on the global-route estimate of the detailed
    # route and -56.2 ps extracted in run top_route_5). Each round routes
    # its buffers incrementally before the next one measures. On
    # global-route parasitics each insert_buffer took about 0.7 s (50 in
    # 34.9 s on the tree of run top_route_7, against 0.12 s on placement
    # parasitics), so the slacks are read on global routes and the buffers
    # go in on placement estimates, which the next estimate replaces.
    #
    # Only the round's new buffers are legalized, and every other cell is held
    # where it stands. With the whole block free to move, legalizing the 7,441
    # buffers of a first round pulled apart the hold chains that the tree
    # stage had put on the m_axi_rdata inputs, which then drove 8 to 16 fF
    # between their BUFx2s and lost over 200 ps of setup (-210.0 ps at
    # loader.read_data[94], run top_route_10).
    set route_hold_loss 10.0
    if {![info exists ::env(SKIP_REPAIR)]} {
        set route_hold_target [expr {$hold_margin + $route_hold_loss}]
        set hold_report [open $report_dir/6_route.hold_mend w]
        for {set round 0} {$round < 4} {incr round} {
            puts $hold_report "round $round"
            global_route -start_incremental
            set held {}
            foreach inst [[ord::get_db_block] getInsts] {
                if {[$inst getPlacementStatus] eq "PLACED"} {
                    $inst setPlacementStatus LOCKED
                    lappend held $inst
                }
            }
            set added [mend_hold $route_hold_target hold_route $hold_report {estimate_parasitics -placement}]
            detailed_placement -max_displacement $legal_reach
            foreach inst $held {
                $inst setPlacementStatus PLACED
            }
            global_route -end_incremental -congestion_iterations 30 -allow_congestion {*}$grt_flags \
                -congestion_report_file $report_dir/6_route.congestion_hold.rpt
            estimate_parasitics -global_routing
            puts "route stage hold round $round: $added delay buffers"
            if {!$added} {
                break
            }
        }
        close $hold_report
    }

    check_placement -verbose
    connect_supplies

    estimate_parasitics -global_routing
    report_stage 6_route_repaired $repair_corners

    # ------------------------------------------------------------------------
    # Gate before detailed routing
    # ------------------------------------------------------------------------

    # Detailed routing of the top takes about two hours, and one that started
    # from an overflow and a missed clock left 19 violations and -233 ps behind
    # it (run top_route_3). It starts only from a clean global route with
    # setup within route_setup_gate of met at the slow corner.
    set route_setup_gate 50.0
    set last_report $report_dir/6_route.congestion_[expr {[info exists ::env(SKIP_REPAIR)] ? "design" : "hold"}].rpt
    set overflow_cells [overflow_count $last_report]
    set setup_wns [worst_slack -max -corner [lindex $repair_corners 0]]
    set west_util [west_utilization]
    set report [open $report_dir/6_route_repaired.summary a]
    puts $report [format "west_utilization_percent  %.1f" $west_util]
    puts $report [format "overflow_gcells  %d" $overflow_cells]
    close $report
    puts [format "before detailed route: %d gcells over capacity, setup %.1f ps, west block %.1f%%" \
        $overflow_cells $setup_wns $west_util]
    if {$overflow_cells > 0 || $setup_wns < -$route_setup_gate} {
        error "detailed routing not started: $overflow_cells gcells over capacity, setup [format %.1f $setup_wns] ps"
    }

    # The globally routed database is kept, with its stamp, for a restart
    # of the detailed route alone.
    save_stage 6_route_grt
    set stamp_out [open $grt_stamp_file w]
    puts $stamp_out [grt_stamp]
    close $stamp_out
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The layout pass of tree A fell from 20,866 to 28 violations in its first
# six passes (0 to 5) and then grew from 24 to 49 GB in the stubborn-tile
# pass and was ended out of memory. Passes stop after DROUTE_END_ITER (6
# by default); what is left stands in the route's DRC report and in the
# sign-off run's drc check.
set droute_end_iter 6
if {[info exists ::env(DROUTE_END_ITER)]} {
    set droute_end_iter $::env(DROUTE_END_ITER)
}
detailed_route -output_drc $report_dir/6_route.drc.rpt -verbose 1 \
    -droute_end_iter $droute_end_iter

# The kit's technology LEF has no antenna rules, so this only confirms that
# none apply.
check_antennas -report_file $report_dir/6_route.antenna.rpt

# ----------------------------------------------------------------------------
# Save and report
# ----------------------------------------------------------------------------

save_stage 6_route

estimate_parasitics -global_routing
report_stage 6_route $repair_corners

set violations 0
if {[file exists $report_dir/6_route.drc.rpt]} {
    set violations [regexp -all -line {^\s*violation type:} [read [open $report_dir/6_route.drc.rpt]]]
}
set report [open $report_dir/6_route.summary a]
puts $report [format "drc_violations  %d" $violations]
close $report
