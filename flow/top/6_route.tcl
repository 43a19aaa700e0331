# ============================================================================
# 6_route.tcl    Top global route, repair and detailed route
# ============================================================================

source flow/top/top_common.tcl
source flow/top/top_reports.tcl

set ::clock_tree_built 1
load_stage 5_cts $repair_corners
skip_scan_ports

set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Without -allow_congestion the router stops on any overflow, so detailed
# routing never starts from a congested plan.
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $report_dir/6_route.congestion.rpt

estimate_parasitics -global_routing
report_stage 6_route_grt $repair_corners

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

repair_design

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_route.congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -hold \
    -setup_margin $setup_margin \
    -hold_margin  $hold_margin \
    -repair_tns   100 \
    -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_route.congestion_timing.rpt

check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage 6_route_repaired $repair_corners

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $report_dir/6_route.drc.rpt -verbose 1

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
