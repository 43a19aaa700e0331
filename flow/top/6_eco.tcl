# ============================================================================
# 6_eco.tcl    Top clk_cfg trim and repair on extracted parasitics
# ============================================================================

source flow/top/top_common.tcl
source flow/top/top_reports.tcl
source flow/top/hold_mend.tcl

exec env EXTRACT_STAGE=6_route openroad -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr

set ::clock_tree_built 1
load_stage 6_route $repair_corners

set block [ord::get_db_block]
foreach corner $repair_corners {
    read_spef -corner $corner $build_dir/6_route.spef
}
report_stage 6_eco_before $repair_corners

set balance [open $report_dir/6_eco.balance w]
puts $balance "routed, extracted"
foreach corner $repair_corners {
    report_balance $balance $corner
}

# ----------------------------------------------------------------------------
# Grid via stacks near the route stage's markers
# ----------------------------------------------------------------------------

# The grid joins every rail to each M7 strap above it by a via stack whose
# M3 pad is 0.5 um wide (flow/top/3_pdn.tcl). The route stage of run
# top_route_7 left 224 markers, 202 of them within 50 um of the south-west
# corner, where the pads of the first two straps (x 3.8 and 9.2 um) fence
# the M3 tracks among the hold buffers of the m_axi_rdata inputs; 130 were
# on M3, 92 against a supply pad. This stage's detailed route routes every
# net again (its first pass took as long as the route stage's and ended at
# 14,325 violations in run top_route_7), so taking out only the stacks that
# touch a marker moves the markers to the next stacks along the strap.
# Every stack within 3 um of any marker of the route stage loses its M2-M3
# and M3-M4 cuts, which takes its M3 pad away; the stack still joins M4 to
# M7, and each rail keeps the stacks under the straps further east, 10.8 um
# apart along it.
proc route_markers {path} {
    set markers {}
    if {![file exists $path]} {
        error "eco: no route-stage DRC report $path"
    }
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                 $line -> x0 y0 x1 y1 layer]} {
            lappend markers [list $layer $x0 $y0 $x1 $y1]
        }
    }
    close $file
    return $markers
}

set dbu [$block getDefUnits]
set reach [expr {round(3.0 * $dbu)}]
set markers [route_markers $report_dir/6_route.drc.rpt]
set cut_count 0
set stack_report [open $report_dir/6_eco.stacks w]
puts $stack_report "[llength $markers] markers in the route stage's report"
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getTechVia]
            set via_name [expr {$via ne "NULL" ? [$via getName] : [[$box getBlockVia] getName]}]
            if {![string match -nocase {via23*} $via_name] && ![string match -nocase {via34*} $via_name]} {
                continue
            }
            foreach marker $markers {
                lassign $marker layer x0 y0 x1 y1
                if {[$box xMax] < round($x0 * $dbu) - $reach || [$box xMin] > round($x1 * $dbu) + $reach ||
                    [$box yMax] < round($y0 * $dbu) - $reach || [$box yMin] > round($y1 * $dbu) + $reach} {
                    continue
                }
                puts $stack_report [format "%s %s at (%.3f, %.3f) near the %s marker at (%.3f, %.3f)" \
                    $net_name $via_name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                    $layer $x0 $y0]
                odb::dbSBox_destroy $box
                incr cut_count
                break
            }
        }
    }
}
close $stack_report
puts "eco: $cut_count grid vias taken out within 3 um of the route stage's [llength $markers] markers"

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set moved_nets [dict create]

# Every net that changes from here on is routed again by the incremental
# global route, which routes only nets changed after its start: the trim's
# delay buffers, inserted ahead of it in run top_route_6, left two nets of
# the clk_cfg chain without guides and without wires.
global_route -start_incremental

# ----------------------------------------------------------------------------
# clk_cfg trim
# ----------------------------------------------------------------------------

# The routed clock nets move the clk_cfg offset by tens of picoseconds at
# each corner. The delay buffers stand side by side and can be added or
# taken out, while the wire steps are left as routed. The count that
# brings both corners closest to zero is found from the measured effect
# of one buffer.
lassign [balance_pins [lindex $repair_corners 0]] config_pins west_pins
set west_sample [lmap pin $west_pins index [lsearch -all $west_pins *] {expr {$index % 5 ? [continue] : $pin}}]

proc both_offsets {} {
    global config_pins west_sample repair_corners
    sta::worst_slack_cmd max
    return [lmap corner $repair_corners {corner_offset $config_pins $west_sample $corner}]
}

# The chain is walked from the port, since the tool appends a number to
# each given buffer name: wire steps first, then delay buffers, then the
# tree. Only the delay buffers are trimmed here.
proc chain {} {
    set wires {}
    set cells {}
    set net [[[ord::get_db_block] findBTerm clk_cfg] getNet]
    while {1} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
        if {[llength $loads] != 1} {
            break
        }
        set inst [lindex $loads 0]
        if {[string match clk_cfg_wire_* [$inst getName]]} {
            lappend wires $inst
        } elseif {[string match clk_cfg_delay_* [$inst getName]]} {
            lappend cells $inst
        } else {
            break
        }
        set net [[$inst findITerm Y] getNet]
    }
    return [list $wires $cells]
}

# A buffer of the chain leaves it: its loads move to its input net.
proc remove_element {inst} {
    global moved_nets
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    dict set moved_nets [$input getName] 1
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

lassign [chain] wire_steps delay_cells
if {[llength $delay_cells] < 3} {
    error "fewer than three clk_cfg delay buffers in the routed database"
}
lassign [inst_center [lindex $delay_cells end]] cell_x cell_y
set added 0

# New delay buffers go between the last two, and a buffer is taken out of
# the middle of the run. Those nets are a few microns long, so their
# extracted parasitics hardly matter, where splitting the long net into the
# tree would drop its parasitics and make every measured step wrong (run
# top_route_5 measured 15.0 ps and then 25 ps for one buffer at the slow
# corner).
proc add_cell {} {
    global delay_buffer cell_x cell_y added
    set last [lindex [lindex [chain] 1] end]
    insert_buffer -buffer_cell $delay_buffer -net [[[$last findITerm A] getNet] getName] \
        -location [list $cell_x $cell_y] -buffer_name clk_cfg_delay_eco_$added -net_name clk_cfg_delay_eco_net_$added
    incr added
}

proc remove_cell {} {
    remove_element [lindex [lindex [chain] 1] 1]
}

lassign [both_offsets] start_slow start_fast
add_cell
add_cell
lassign [both_offsets] cell_slow cell_fast
set cell_slow [expr {($cell_slow - $start_slow) / 2.0}]
set cell_fast [expr {($cell_fast - $start_fast) / 2.0}]
puts [format "clk_cfg offset %.1f / %.1f ps; a delay buffer adds %.1f / %.1f ps" \
    $start_slow $start_fast $cell_slow $cell_fast]

for {set round 0} {$round < 3} {incr round} {
    lassign [both_offsets] slow fast
    set best [list [expr {max(abs($slow), abs($fast))}] 0]
    set delay_cells [lindex [chain] 1]
    for {set cells [expr {-[llength $delay_cells] + 3}]} {$cells <= 12} {incr cells} {
        set error [expr {max(abs($slow + $cells * $cell_slow), abs($fast + $cells * $cell_fast))}]
        if {$error < [lindex $best 0] - 1.0} {
            set best [list $error $cells]
        }
    }
    lassign $best error cells
    puts [format "clk_cfg offset %.1f / %.1f ps: %+d delay buffers, %.1f ps expected" $slow $fast $cells $error]
    if {$cells == 0} {
        break
    }
    for {set step 0} {$step < abs($cells)} {incr step} {
        if {$cells > 0} {
            add_cell
        } else {
            remove_cell
        }
    }
}
lassign [chain] wire_steps delay_cells
puts [format "clk_cfg offset %.1f / %.1f ps with %d delay buffers and %d wire steps" \
    {*}[both_offsets] [llength $delay_cells] [llength $wire_steps]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The margins, in percent and picoseconds, cover the small difference
# between this extraction and sign-off's.
set eco_margin 10
repair_design -slew_margin $eco_margin -cap_margin $eco_margin
# A quick layout pass (SKIP_REPAIR set) leaves timing as the tree gives it.
if {![info exists ::env(SKIP_REPAIR)]} {
    repair_timing -setup -hold -setup_margin 5 -hold_margin $hold_margin -repair_tns 100 -verbose
}

# ----------------------------------------------------------------------------
# Hold endpoints left by repair
# ----------------------------------------------------------------------------

# Endpoints that repair_timing left under 3 ps get delay buffers of their
# own (mend_hold, flow/top/top_reports.tcl) in rounds, without a route
# between them; the route stage has already mended hold on global routes.
set hold_target 3.0
set hold_report [open $report_dir/6_eco.hold_mend w]
for {set round 0} {$round < 12} {incr round} {
    puts $hold_report "round $round"
    set added [mend_hold $hold_target hold_eco $hold_report]
    puts "hold round $round: $added delay buffers"
    if {!$added} {
        break
    }
}
close $hold_report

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
detailed_placement -max_displacement $legal_reach
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
connect_supplies

# The nets on a new or resized cell, and every net that took the loads of
# a removed one, are counted as changed; the incremental global route
# gives them guides.
set nets [dict create]
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name value} $moved_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set nets $name $net
    }
}

# The detailed route then routes every signal net again from its guides.
# Kept wires did not serve: with only the changed nets and their
# neighbours' nets (2,495) destroyed, the router's first pass took as long
# as a whole route and its passes stopped at 3,048 violations in run
# top_route_7 (1,515 in run top_route_6), 880 of them at the clock's
# padding buffers and along the south edge of the strip, which the route
# stage had left clean; later passes found nothing to rip up (4 s each).
# A route of every wire from the guides is what the route stage does, and
# it ended at 224.
set destroyed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts [format "eco: %d cells new or resized, %d nets changed, wires of %d signal nets destroyed" \
    [llength $touched] [dict size $nets] $destroyed]

global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/6_eco.congestion.rpt
# With nothing changed the router is not run. It can stop on a pin of an
# untouched net that has lost its access point (DRT-1231); that net's wires
# are destroyed too and the route is run again.
# The 2,454 hold buffers of run top_route_5 left 10,024 violations after
# the first pass, so the passes are bounded as in the route stage, whose
# stubborn-tile pass once ran out of memory.
set droute_end_iter 6
if {[info exists ::env(DROUTE_END_ITER)]} {
    set droute_end_iter $::env(DROUTE_END_ITER)
}
if {[dict size $nets]} {
    for {set attempt 0} {1} {incr attempt} {
        if {![catch {detailed_route -output_drc $report_dir/6_eco.drc.rpt -verbose 1 \
                         -droute_end_iter $droute_end_iter} message]} {
            break
        }
        # The error carries only its code, so the pin is read from the log.
        set log [open $build_dir/logs/6_eco.log]
        set text [read $log]
        close $log
        set found [regexp -all -inline {Pin (\S+) does not have access point} $text]
        if {$attempt >= 8 || ![llength $found]} {
            error $message
        }
        # The log gives the database's own name, escapes included.
        set pin_name  [lindex $found end]
        set slash     [string last / $pin_name]
        set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
        set inst      [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ ""} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "eco: no instance $inst_name for the pin without access"
        }
        set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
        puts "eco: rerouting [$net getName] for $pin_name"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# ----------------------------------------------------------------------------
# Save and report
# ----------------------------------------------------------------------------

save_stage 6_eco

# A signal net with a driver and a load but no wire is open in the layout.
set open_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2} {
        lappend open_nets [$net getName]
    }
}

set violations 0
if {[file exists $report_dir/6_eco.drc.rpt]} {
    set violations [regexp -all -line {^\s*violation type:} [read [open $report_dir/6_eco.drc.rpt]]]
}
set report [open $report_dir/6_eco.summary w]
puts $report [format "cells_touched   %d" [llength $touched]]
puts $report [format "nets_rerouted   %d" [dict size $nets]]
puts $report [format "drc_violations  %d" $violations]
puts $report [format "unrouted_nets   %d %s" [llength $open_nets] [lrange $open_nets 0 9]]
close $report

puts $balance "\nafter the trim and repair, estimated on changed nets"
foreach corner $repair_corners {
    report_balance $balance $corner
}
close $balance

if {[llength $open_nets]} {
    error "eco: [llength $open_nets] signal nets have no wire: [lrange $open_nets 0 9]"
}
