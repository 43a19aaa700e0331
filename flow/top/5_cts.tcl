# ============================================================================
# 5_cts.tcl    Top clock trees, clk_cfg balance and repair
# ============================================================================

source flow/top/top_common.tcl
source flow/top/top_reports.tcl

load_stage 4_place $repair_corners

set block [ord::get_db_block]

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The engines' clock pins are sinks with the insertion delay of their own
# trees, from the timing model, so the builder drives them early by that
# much against the taps.
clock_tree_synthesis \
    -root_buf $clock_buffer \
    -buf_list $clock_buffer \
    -sink_clustering_enable \
    -repair_clock_nets

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set balance [open $report_dir/5_cts.balance w]
puts $balance "after the tree"
foreach corner $repair_corners {
    report_balance $balance $corner
}

# ----------------------------------------------------------------------------
# clk_cfg against clk
# ----------------------------------------------------------------------------

# The configuration clock is the main clock divided by two and synchronous
# to it, and its registers trade data with the west block's. Its tree is
# shorter, so delay buffers at its root bring its mean arrival to that of
# the west block's clk registers.
set port_box [[lindex [[$block findBTerm clk_cfg] getBPins] 0] getBBox]
set delay_x  [ord::dbu_to_microns [expr {[$port_box xMax] + [ord::microns_to_dbu 2.0]}]]
set delay_y  [ord::dbu_to_microns [$port_box yMin]]
set delays   0

proc add_delays {count} {
    global block delays delay_buffer delay_x delay_y
    for {set index 0} {$index < $count} {incr index} {
        set root [[$block findBTerm clk_cfg] getNet]
        insert_buffer -buffer_cell $delay_buffer -net [$root getName] \
            -location [list $delay_x $delay_y] \
            -buffer_name clk_cfg_delay_$delays -net_name clk_cfg_delay_net_$delays
        incr delays
    }
    estimate_parasitics -placement
}

# Each round adds 60% of the buffers that the mean delay of those so far
# asks for, so the count closes in from below.
lassign [balance_pins [lindex $repair_corners 0]] config_pins west_pins
set initial [pin_offset $config_pins $west_pins]
set offset  $initial
puts [format "clk_cfg offset %.1f ps, %d clk_cfg and %d west clk registers" $offset \
    [llength $config_pins] [llength $west_pins]]
for {set round 0} {$round < 12 && $offset < -$balance_target} {incr round} {
    if {$delays == 0} {
        set count 1
    } else {
        set step  [expr {($offset - $initial) / $delays}]
        set count [expr {max(1, int(0.6 * -$offset / max($step, 1.0)))}]
    }
    add_delays $count
    set offset [pin_offset $config_pins $west_pins]
    puts [format "clk_cfg offset %.1f ps with %d delay buffers" $offset $delays]
}
puts "clk_cfg delay buffers: $delays"

detailed_placement
estimate_parasitics -placement

puts $balance "\nafter $delays delay buffers on clk_cfg"
foreach corner $repair_corners {
    report_balance $balance $corner
}
close $balance

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

read_constraints
skip_scan_ports
estimate_parasitics -placement
report_clock_skew -setup -digits 1 > $report_dir/5_cts_tree.skew.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing -setup -hold \
    -setup_margin $setup_margin \
    -hold_margin  $hold_margin \
    -repair_tns   100 \
    -verbose

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Save and report
# ----------------------------------------------------------------------------

save_stage 5_cts

estimate_parasitics -placement
report_stage 5_cts $repair_corners
