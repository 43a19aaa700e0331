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

# The builder puts the engines on one macro tree with the clock gates and
# pads the register tree by the engines' insertion delay, which left gated
# and plain registers up to 580 ps apart. The engines' clock pins therefore
# leave the net, the tree is built for the top's own registers, and the
# engines get a trunk of their own below.
set engine_clock_pins {}
foreach engine [find_engines] {
    set pin [$engine findITerm clk]
    lappend engine_clock_pins $pin
    $pin disconnect
}

clock_tree_synthesis \
    -root_buf $clock_buffer \
    -buf_list $clock_buffer \
    -sink_clustering_enable \
    -repair_clock_nets

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Engine clock trunk
# ----------------------------------------------------------------------------

# A chain of clock buffers runs east along the south half of the corridor
# from the clk port. Each engine's pin is driven by a buffer of its own
# beside it, fed from the last trunk buffer west of it, and delay buffers
# ahead of that bring the pin to the mean arrival of the engine's taps less
# the engine's own insertion delay, so that taps and engine registers meet.
set clock_master [[ord::get_db] findMaster $clock_buffer]
set clock_root   [[$block findBTerm clk] getNet]

proc place_clock_buffer {master name x y input} {
    set block  [ord::get_db_block]
    set inst   [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $output
}

set trunk_start 10.0
set trunk_step  80.0
set trunk_y     [expr {$corridor_top / 4.0}]
set pin_xs      {}
foreach pin $engine_clock_pins {
    set box [$pin getBBox]
    lappend pin_xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

set trunk_x    {}
set trunk_nets {}
set input      $clock_root
for {set x $trunk_start} {$x < [tcl::mathfunc::max {*}$pin_xs]} {set x [expr {$x + $trunk_step}]} {
    set input [place_clock_buffer $clock_master engine_clock_trunk_[llength $trunk_x] $x $trunk_y $input]
    lappend trunk_x    $x
    lappend trunk_nets $input
}

set branch_nets {}
foreach pin $engine_clock_pins pin_x $pin_xs {
    set node 0
    foreach x $trunk_x {
        if {$x <= $pin_x} {
            set node [lsearch $trunk_x $x]
        }
    }
    set index  [engine_index [$pin getInst]]
    set branch [place_clock_buffer $clock_master engine_clock_branch_$index $pin_x \
        [expr {$corridor_top - 2.0}] [lindex $trunk_nets $node]]
    $pin connect $branch
    lappend branch_nets $branch
}
estimate_parasitics -placement

# Targets at the slow corner, then delay buffers in rounds as for clk_cfg
set corner    [lindex $repair_corners 0]
set insertion [engine_insertion $corner]
set arrivals  [register_arrivals $corner]
set sta_pins  [dict create]
foreach sta_pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$sta_pin instance]]
    if {[[$inst getMaster] isBlock]} {
        dict set sta_pins [$inst getName] $sta_pin
    }
}
set pads      0
foreach pin $engine_clock_pins branch $branch_nets pin_x $pin_xs {
    set engine [$pin getInst]
    set taps   {}
    foreach tap [find_taps $engine] {
        if {[is_flop $tap]} {
            lappend taps [$tap getName]
        }
    }
    set times {}
    foreach entry $arrivals {
        if {[lindex $entry 2] eq "clk" && [lindex $entry 0] in $taps} {
            lappend times [lindex $entry 3]
        }
    }
    set target  [expr {[mean $times] - $insertion}]
    set sta_pin [dict get $sta_pins [$engine getName]]
    set initial [get_property $sta_pin arrival_max_rise]
    set arrival $initial
    set added   0
    for {set round 0} {$round < 12 && $arrival < $target - $balance_target} {incr round} {
        set count [expr {$added == 0 ? 1 : max(1, int(0.6 * ($target - $arrival) / max(($arrival - $initial) / $added, 1.0)))}]
        for {set step 0} {$step < $count} {incr step} {
            insert_buffer -buffer_cell $delay_buffer -net [$branch getName] \
                -location [list $pin_x [expr {$corridor_top - 4.0}]] \
                -buffer_name engine_clock_pad_$pads -net_name engine_clock_pad_net_$pads
            incr pads
            incr added
        }
        estimate_parasitics -placement
        set arrival [get_property $sta_pin arrival_max_rise]
    }
    puts [format "%s taps %.1f ps, pin target %.1f ps, pin %.1f ps with %d delay buffers" \
        [$engine getName] [mean $times] $target $arrival $added]
}

set balance [open $report_dir/5_cts.balance w]
puts $balance "after the tree and the engine trunk"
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
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/5_cts_tree.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/5_cts_tree.hold.rpt
report_tns > $report_dir/5_cts_tree.tns.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# A quick layout pass (SKIP_REPAIR set) leaves timing as the tree gives it.
if {![info exists ::env(SKIP_REPAIR)]} {
    repair_timing -setup -hold \
        -setup_margin $setup_margin \
        -hold_margin  $hold_margin \
        -repair_tns   100 \
        -verbose
}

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
