# ============================================================================
# 5_cts.tcl    Top clock trees, clk_cfg balance and repair
# ============================================================================

source flow/top/top_common.tcl
source flow/top/top_reports.tcl

load_stage 4_place $repair_corners

set block [ord::get_db_block]

# The top's long nets are the tile bus and result returns along the
# corridor, which route on M4 and above; the platform's average signal
# layer made them about half as fast again.
set_wire_rc -clock  -layer $clock_wire_layer
set_wire_rc -signal -layer $signal_wire_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock regions
# ----------------------------------------------------------------------------

# Each engine column is clocked from a trunk along the corridor, and only
# the west block hangs on the tree builder's main tree. With the corridor's
# taps on the main net, the builder spread that tree over the whole strip
# at about 900 ps, and gated and plain registers ended up to 580 ps apart.
set clock_master [[ord::get_db] findMaster $clock_buffer]
set clock_root   [[$block findBTerm clk] getNet]
set engines      [find_engines]

set engine_clock_pins {}
set engine_xs         {}
foreach engine $engines {
    set pin [$engine findITerm clk]
    $pin disconnect
    lappend engine_clock_pins $pin
    set box [$pin getBBox]
    lappend engine_xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Registers and clock gates east of the west block belong to the column of
# the nearest engine.
set west_sinks   {}
set column_sinks [dict create]
foreach iterm [$clock_root getITerms] {
    lassign [inst_center [$iterm getInst]] x y
    if {$x < $west_width} {
        lappend west_sinks $iterm
        continue
    }
    set column 0
    foreach engine_x $engine_xs index [lsearch -all $engine_xs *] {
        if {abs($x - $engine_x) < abs($x - [lindex $engine_xs $column])} {
            set column $index
        }
    }
    dict lappend column_sinks $column $iterm
}
puts "clock sinks: [llength $west_sinks] in the west block"
dict for {column sinks} $column_sinks {
    puts "clock sinks: [llength $sinks] in column $column"
}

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

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x   [expr {[ord::dbu_to_microns [$port_box xMax]] + 2.0}]
set port_y   [ord::dbu_to_microns [$port_box yMin]]

# West block root
set west_net [place_clock_buffer $clock_master clock_west_root $port_x $port_y $clock_root]
foreach iterm $west_sinks {
    $iterm disconnect
    $iterm connect $west_net
}

# Trunk: one clock buffer at the corner of the west block, then two for
# each engine, under the engine and half a pitch before it. At one buffer
# an engine the routed segments had 250 ps of slew, once the tree stage's
# repair had taken out the repeaters that the tree builder put on them.
set trunk_y    [expr {$corridor_top / 4.0}]
set trunk_x    [expr {$west_width - 6.0}]
set trunk_net  [place_clock_buffer $clock_master engine_clock_trunk_west $trunk_x $trunk_y $clock_root]
set column_nets  {}
set branch_nets  {}
foreach pin $engine_clock_pins engine_x $engine_xs {
    set index     [engine_index [$pin getInst]]
    if {$engine_x - $trunk_x > 100.0} {
        set trunk_net [place_clock_buffer $clock_master engine_clock_trunk_half_$index \
            [expr {($trunk_x + $engine_x) / 2.0}] $trunk_y $trunk_net]
    }
    set trunk_x   $engine_x
    set trunk_net [place_clock_buffer $clock_master engine_clock_trunk_$index $engine_x $trunk_y $trunk_net]

    set branch [place_clock_buffer $clock_master engine_clock_branch_$index $engine_x \
        [expr {$corridor_top - 2.0}] $trunk_net]
    $pin connect $branch
    lappend branch_nets $branch

    set column_net [place_clock_buffer $clock_master column_clock_root_$index [expr {$engine_x - 4.0}] \
        [expr {$corridor_top - $tap_band - 2.0}] $trunk_net]
    foreach iterm [dict get $column_sinks $index] {
        $iterm disconnect
        $iterm connect $column_net
    }
    lappend column_nets $column_net
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Behind a listed root the builder buffers only listed nets, so every gated
# net is named too.
set tree_nets [list [$west_net getName] [[[$block findBTerm clk_cfg] getNet] getName]]
foreach net $column_nets {
    lappend tree_nets [$net getName]
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
puts "clock trees on [llength $tree_nets] nets"

clock_tree_synthesis \
    -root_buf $clock_buffer \
    -buf_list $clock_buffer \
    -sink_clustering_enable \
    -repair_clock_nets \
    -clk_nets [join $tree_nets " "]

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Region balance
# ----------------------------------------------------------------------------

# Every region is brought to the latest of the west block's mean, the
# columns' register means and each engine's pin plus its own insertion
# delay, by delay buffers at the root of each region's tree. Arrivals are
# taken at the slow corner.
proc region_pins {} {
    global west_width corridor_top engine_xs
    set west    {}
    set columns [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        lassign [inst_center $inst] x y
        if {$x < $west_width} {
            lappend west $pin
            continue
        }
        set column 0
        foreach engine_x $engine_xs index [lsearch -all $engine_xs *] {
            if {abs($x - $engine_x) < abs($x - [lindex $engine_xs $column])} {
                set column $index
            }
        }
        dict lappend columns $column $pin
    }
    return [list $west $columns]
}

proc pin_mean {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / max(1, [llength $pins])}]
}

# A delay buffer adds about 27 ps at the slow corner, so the first round
# takes most of the gap at once.
set pads      0
set pad_delay 27.0
proc pad_net {net pins target location} {
    global delay_buffer balance_target pads pad_delay
    set initial [pin_mean $pins]
    set arrival $initial
    set added   0
    for {set round 0} {$round < 16 && $arrival < $target - $balance_target} {incr round} {
        set step  [expr {$added == 0 ? $pad_delay : max(($arrival - $initial) / $added, 1.0)}]
        set count [expr {max(1, int(0.8 * ($target - $arrival) / $step))}]
        for {set step 0} {$step < $count} {incr step} {
            insert_buffer -buffer_cell $delay_buffer -net $net -location $location \
                -buffer_name clock_pad_$pads -net_name clock_pad_net_$pads
            incr pads
            incr added
        }
        estimate_parasitics -placement
        set arrival [pin_mean $pins]
    }
    return [list $initial $arrival $added]
}

# Registers behind a clock gate come a gate and a subtree later than the
# plain ones, which the builder keeps on a tree of their own (NET_regs).
# That tree is delayed at its root to the mean of the gated registers.
proc gated_registers {} {
    set gated [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set nets [list [[$inst findITerm GCLK] getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[is_flop $load]} {
                    dict set gated [$load getName] 1
                } elseif {![[$load getMaster] isBlock]} {
                    foreach output [$load getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend nets [$output getNet]
                        }
                    }
                }
            }
        }
    }
    return $gated
}

proc balance_gated {root pins gated} {
    set regs_net [[ord::get_db_block] findNet [$root getName]_regs]
    if {$regs_net eq "NULL"} {
        return
    }
    set plain {}
    set behind {}
    foreach pin $pins {
        if {[dict exists $gated [[sta::sta_to_db_inst [$pin instance]] getName]]} {
            lappend behind $pin
        } else {
            lappend plain $pin
        }
    }
    if {![llength $plain] || ![llength $behind]} {
        return
    }
    lassign [inst_center [net_driver $regs_net]] x y
    lassign [pad_net [$regs_net getName] $plain [pin_mean $behind] [list $x $y]] initial arrival added
    puts [format "%s: plain registers %.1f ps, now %.1f ps with %d delay buffers, gated %.1f ps" \
        [$regs_net getName] $initial $arrival $added [pin_mean $behind]]
}

set insertion [engine_insertion [lindex $repair_corners 0]]
sta::worst_slack_cmd max
lassign [region_pins] west_pins column_pins

set gated [gated_registers]
balance_gated $west_net $west_pins $gated
foreach column_net $column_nets index [lsearch -all $column_nets *] {
    balance_gated $column_net [dict get $column_pins $index] $gated
}
set sta_engine_pins {}
foreach engine $engines {
    lappend sta_engine_pins [sta::find_pin [$engine getName]/clk]
}

set target [pin_mean $west_pins]
dict for {column pins} $column_pins {
    set target [expr {max($target, [pin_mean $pins])}]
}
foreach sta_pin $sta_engine_pins {
    set target [expr {max($target, [pin_mean [list $sta_pin]] + $insertion)}]
}
puts [format "region target %.1f ps at the slow corner" $target]

lassign [pad_net [$west_net getName] $west_pins $target [list $port_x $port_y]] initial arrival added
puts [format "west block %.1f ps, now %.1f ps with %d delay buffers" $initial $arrival $added]
foreach column_net $column_nets branch $branch_nets engine_x $engine_xs sta_pin $sta_engine_pins index [lsearch -all $column_nets *] {
    lassign [pad_net [$column_net getName] [dict get $column_pins $index] $target \
        [list [expr {$engine_x - 6.0}] [expr {$corridor_top - $tap_band - 2.0}]]] initial arrival added
    puts [format "column %d registers %.1f ps, now %.1f ps with %d delay buffers" $index $initial $arrival $added]
    lassign [pad_net [$branch getName] [list $sta_pin] [expr {$target - $insertion}] \
        [list $engine_x [expr {$corridor_top - 4.0}]]] initial arrival added
    puts [format "engine %d pin %.1f ps, now %.1f ps with %d delay buffers" $index $initial $arrival $added]
}

set balance [open $report_dir/5_cts.balance w]
puts $balance "after the trees and the region balance"
foreach corner $repair_corners {
    report_balance $balance $corner
}

# ----------------------------------------------------------------------------
# clk_cfg against clk
# ----------------------------------------------------------------------------

# The configuration clock is the main clock divided by two and synchronous
# to it, and its registers trade data with the west block's. Its own tree is
# shallow, so delay is added at its root. Delay buffers side by side scale
# between the corners like cells, while the main tree also holds wire, so
# the delay is made of two elements, buffers at the port and clock buffers
# 150 um apart along the corridor, in the mix that meets both corners.
proc both_offsets {} {
    global config_pins west_sample repair_corners
    sta::worst_slack_cmd max
    return [lmap corner $repair_corners {corner_offset $config_pins $west_sample $corner}]
}

set config_root [[$block findBTerm clk_cfg] getNet]
set wire_y      [expr {$trunk_y + 5.0}]
set wire_step   150.0
set wire_x      [expr {$west_width + 4.0}]

lassign [balance_pins [lindex $repair_corners 0]] config_pins west_pins
set west_sample [lmap pin $west_pins index [lsearch -all $west_pins *] {expr {$index % 5 ? [continue] : $pin}}]
set cells 0
set wires 0

# Delay buffers stand at the near end of the wire steps and are added on
# the tree side, wire steps on the port side, so each kind stays in one run.
set tree_input [lindex [$config_root getITerms] 0]
proc add_cell {} {
    global tree_input delay_buffer wire_x wire_y cells
    insert_buffer -buffer_cell $delay_buffer -net [[$tree_input getNet] getName] -location [list $wire_x $wire_y] \
        -buffer_name clk_cfg_delay_$cells -net_name clk_cfg_delay_net_$cells
    incr cells
}

# Wire steps alternate between two points 150 um apart, so that each hop
# is one full step.
proc add_wire {} {
    global config_root clock_buffer wire_x wire_y wire_step wires
    set x [expr {$wire_x + ($wires % 2 == 0 ? $wire_step : 0.0)}]
    insert_buffer -buffer_cell $clock_buffer -net [$config_root getName] -location [list $x $wire_y] \
        -buffer_name clk_cfg_wire_$wires -net_name clk_cfg_wire_net_$wires
    incr wires
}

# The first buffer at the port also changes the port's load, so each
# element's delay is measured on later ones.
add_cell
add_wire
estimate_parasitics -placement
set start [both_offsets]
for {set step 0} {$step < 4} {incr step} {
    add_cell
}
estimate_parasitics -placement
set after_cell [both_offsets]
add_wire
add_wire
estimate_parasitics -placement
set after_wire [both_offsets]
lassign [lmap a $after_cell b $start {expr {($a - $b) / 4.0}}] cell_slow cell_fast
lassign [lmap a $after_wire b $after_cell {expr {($a - $b) / 2.0}}] wire_slow wire_fast
puts [format "clk_cfg offset %.1f / %.1f ps; a delay buffer adds %.1f / %.1f, a wire step %.1f / %.1f" \
    {*}$start $cell_slow $cell_fast $wire_slow $wire_fast]

# Solve for both counts, then close in from below in rounds.
for {set round 0} {$round < 4} {incr round} {
    lassign [both_offsets] slow fast
    set need_slow [expr {-$slow}]
    set need_fast [expr {-$fast}]
    set det [expr {$cell_slow * $wire_fast - $cell_fast * $wire_slow}]
    set more_wires [expr {abs($det) < 1e-6 ? 0 : ($cell_slow * $need_fast - $cell_fast * $need_slow) / $det}]
    set more_wires [expr {max(0, int(round(($round < 3 ? 0.8 : 1.0) * $more_wires)))}]
    set more_cells [expr {max(0, int(round(($round < 3 ? 0.8 : 1.0) * ($need_slow - $more_wires * $wire_slow) / $cell_slow)))}]
    puts [format "clk_cfg offset %.1f / %.1f ps: %d more delay buffers, %d more wire steps" $slow $fast $more_cells $more_wires]
    if {$more_cells == 0 && $more_wires == 0} {
        break
    }
    for {set step 0} {$step < $more_wires} {incr step} {
        add_wire
    }
    for {set step 0} {$step < $more_cells} {incr step} {
        add_cell
    }
    estimate_parasitics -placement
}
puts [format "clk_cfg offset %.1f / %.1f ps with %d delay buffers and %d wire steps" {*}[both_offsets] $cells $wires]

detailed_placement -max_displacement $legal_reach
estimate_parasitics -placement

puts $balance "\nafter $cells delay buffers and $wires wire steps on clk_cfg"
foreach corner $repair_corners {
    report_balance $balance $corner
}
close $balance

# The region buffers and their nets are kept from repair, which took the
# trunk's repeaters out in run top_route_2. The clk_cfg chain stays free
# for the trim of the ECO stage.
foreach inst [$block getInsts] {
    if {[regexp {^(engine_clock_|column_clock_root_|clock_west_root|clock_pad_)} [$inst getName]]} {
        $inst setDoNotTouch 1
        [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

read_constraints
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

detailed_placement -max_displacement $legal_reach
optimize_mirroring
check_placement -verbose
connect_supplies

# ----------------------------------------------------------------------------
# Save and report
# ----------------------------------------------------------------------------

save_stage 5_cts

estimate_parasitics -placement
report_stage 5_cts $repair_corners
