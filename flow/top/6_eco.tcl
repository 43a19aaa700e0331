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
# Registers far from their leaf buffer
# ----------------------------------------------------------------------------

# The tree builder put one scan stage of engine column 3,
# engine_column[3].scan_column[5].outbound_in[2], on a leaf net whose
# buffer stands 93 um away, while the stage's other three bits share a
# sibling leaf net whose buffer stands 37 um from them; its clock slew was
# 70.2 ps at the typical corner against 60 ps (run top_signoff_7). A
# clock buffer of its own beside it made it late and its slew worse (run
# top_route_8, first ECO). A register whose leaf buffer lies more than
# 80 um away moves to the sibling leaf net, fed by the same parent net and
# so at the same depth of the tree, whose buffer is nearest, where that is
# at least 30 um nearer. Setup and hold repair follow.
set far_sink  80.0
set far_gain  30.0
set far_moves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        continue
    }
    set parent [[$driver findITerm A] getNet]
    if {$parent eq "NULL"} {
        continue
    }
    set siblings {}
    foreach iterm [$parent getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $driver || ![$iterm isInputSignal] || [$inst findITerm Y] eq "NULL"} {
            continue
        }
        set leaf [[$inst findITerm Y] getNet]
        if {$leaf ne "NULL" && [$leaf getSigType] eq "CLOCK"} {
            lappend siblings [list $inst $leaf]
        }
    }
    lassign [inst_center $driver] driver_x driver_y
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "CLK" || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [inst_center $inst] x y
        set reach [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$reach <= $far_sink} {
            continue
        }
        set best ""
        set best_reach $reach
        foreach sibling $siblings {
            lassign $sibling buffer leaf
            lassign [inst_center $buffer] buffer_x buffer_y
            set sibling_reach [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
            if {$sibling_reach < $best_reach} {
                set best $leaf
                set best_reach $sibling_reach
            }
        }
        if {$best ne "" && $best_reach < $reach - $far_gain} {
            lappend far_moves [list $iterm $net $best $reach $best_reach]
        }
    }
}
foreach move $far_moves {
    lassign $move iterm from to reach new_reach
    puts [format "far clock sink %s: leaf %s at %.1f um, moved to %s at %.1f um" \
        [[$iterm getInst] getName] [$from getName] $reach [$to getName] $new_reach]
    $iterm disconnect
    $iterm connect $to
    dict set moved_nets [$from getName] 1
    dict set moved_nets [$to getName] 1
}
puts "far clock sinks: [llength $far_moves] registers moved to a nearer sibling leaf net"

# ----------------------------------------------------------------------------
# Port registers clocked early
# ----------------------------------------------------------------------------

# A collector lane's chain end, which drives a scan_out port, was clocked
# 51.7 ps before the mean of the 678 port registers against 46.9 ps (run
# top_signoff_4). Every port register whose late arrival at the slow
# corner is more than 40 ps before their mean gets a clock buffer of its
# own beside it; setup and hold repair follow. The same buffer on the
# registers far out on a leaf net, tried for the clock slew of a scan
# stage 93 um from its leaf buffer, made them up to 89 ps late for the
# port mean and raised the slew to 102 ps (run top_route_8, first ECO),
# so those are left as the tree built them.
set port_early 40.0
set sinks      {}

# Port registers are those at the ends of paths from and to the ports
# that have budgets in func, with scan shift off.
set slow_corner [lindex $repair_corners 0]
set_case_analysis 0 [get_ports scan_en]
set port_names [dict create]
foreach path [find_timing_paths -to [get_ports -filter "direction == output" {m_axi_* s_axil_* irq scan_*}] \
                  -scenes $slow_corner -path_delay max -group_path_count 100000 -endpoint_path_count 50 \
                  -unique_paths_to_endpoint] {
    set pin [get_property [lindex [get_property $path points] 0] pin]
    if {![$pin is_top_level_port]} {
        dict set port_names [get_full_name [$pin instance]] 1
    }
}
foreach path [find_timing_paths -from [get_ports -filter "direction == input" {m_axi_* s_axil_* scan_in*}] \
                  -scenes $slow_corner -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property [lindex [get_property $path points] end] pin]
    if {![$pin is_top_level_port]} {
        dict set port_names [get_full_name [$pin instance]] 1
    }
}
set port_times {}
foreach entry [register_arrivals $slow_corner] {
    lassign $entry name master clock time
    if {$clock eq "clk" && [dict exists $port_names [string map {\\ ""} $name]]} {
        lappend port_times [list $name $time]
    }
}
unset_case_analysis [get_ports scan_en]
set port_mean [mean [lmap entry $port_times {lindex $entry 1}]]
foreach entry $port_times {
    lassign $entry name time
    if {$time < $port_mean - $port_early} {
        lappend sinks [$block findInst $name]
        puts [format "clock sink %s: %.1f ps before the mean of %d port registers" $name \
            [expr {$port_mean - $time}] [llength $port_times]]
    }
}

set sink_count 0
foreach inst [lsort -unique $sinks] {
    set clock_pin [get_pins [string map {\\ ""} [$inst getName]]/CLK]
    insert_buffer -buffer_cell $delay_buffer -load_pins $clock_pin -location [inst_center $inst] \
        -buffer_name clock_sink_eco_$sink_count -net_name clock_sink_eco_net_$sink_count
    incr sink_count
}
puts "clock sinks: $sink_count registers get a clock buffer"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The margins, in percent and picoseconds, cover the small difference
# between this extraction and sign-off's.
set eco_margin 10
set eco_slew_margin 25
# Slew keeps the wider margin: nets that this repair buffered on the tile
# bus to engine 5 reached 370.9 ps once routed, against the 320 ps limit
# (run top_signoff_4).
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_margin

# A quick layout pass (SKIP_REPAIR set) leaves timing as the tree gives it.
if {![info exists ::env(SKIP_REPAIR)]} {
    repair_timing -setup -hold -setup_margin 5 -hold_margin $hold_margin -repair_tns 100 -verbose
}

# ----------------------------------------------------------------------------
# Input paths padded beyond their hold
# ----------------------------------------------------------------------------

# The tree and route stages put up to nine hold buffers on each
# m_axi_rdata input, and on extracted parasitics most of those paths keep
# far more hold than they need: m_axi_rdata[105] had 124 ps at the fast
# corner and missed setup by 58 ps at the slow one (run top_signoff_4).
# The 470 hold buffers of the 12 by 8 um south-west corner, at 84%
# utilization, also left this stage's route with signal shorts there (run
# top_route_8). On every path from an input port, the hold buffer nearest
# the port is taken out, one a path and a round, where it drives one pin
# and the endpoint keeps the hold floor after losing that buffer's delay.
set input_hold_floor 40.0
set input_removed    {}
set input_ports [get_ports -filter "direction == input" {m_axi_* s_axil_*}]
for {set round 0} {$round < 10} {incr round} {
    set candidates {}
    foreach path [find_timing_paths -from $input_ports -path_delay min -group_path_count 20000 \
                      -endpoint_path_count 1 -slack_min $input_hold_floor] {
        set slack    [get_property $path slack]
        set previous ""
        foreach point [get_property $path points] {
            set pin     [get_property $point pin]
            set arrival [get_property $point arrival]
            set iterm   [sta::sta_to_db_pin $pin]
            if {$previous ne "" && [string match *dbITerm* $iterm] && [get_property $pin direction] eq "output"} {
                set inst [$iterm getInst]
                if {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
                    lappend candidates [list $inst [expr {$slack - ($arrival - $previous)}]]
                    break
                }
            }
            set previous $arrival
        }
    }
    set chosen [dict create]
    foreach candidate $candidates {
        lassign $candidate inst left
        set loads [llength [net_loads [[$inst findITerm Y] getNet]]]
        if {$left > $input_hold_floor && $loads == 1} {
            dict set chosen [$inst getName] $inst
        }
    }
    puts "input paths, round $round: [llength $candidates] over $input_hold_floor ps of hold with a hold buffer, [dict size $chosen] taken out"
    if {![dict size $chosen]} {
        break
    }
    # remove_buffers breaks the incremental global route here (GRT-0703),
    # so each buffer's loads move to its input net as in the trim above.
    dict for {name inst} $chosen {
        remove_element $inst
    }
    lappend input_removed {*}[dict keys $chosen]
}
puts "input paths: [llength $input_removed] hold buffers taken out"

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

# ----------------------------------------------------------------------------
# Engine port minimum budgets
# ----------------------------------------------------------------------------

# An engine output must stay put until the engine's mean clock arrival, and
# an input must not change before it (Baroque-BP Specification, section
# 8.5). Flat timing meets hold through the engine's own clock-to-output, but
# the top's register after each engine's scan_out was clocked up to 83 ps
# after that time (run top_signoff_4). A pin under the target at a repair
# corner gets one delay buffer on the top's side a round, for up to eight
# rounds, while its paths keep the setup reserve and its 300 ps maximum
# keeps the budget reserve at the slow corner.
set budget_target  5.0
set budget_reserve 40.0
set budget_max     300.0
set budget_period  937.5
set budget_keep    30.0

proc clock_pin_arrival {pin corner min_max} {
    set vertex [lindex [$pin vertices] 0]
    set found  ""
    set paths  [$vertex path_iterator rise $min_max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner clock]} {
            continue
        }
        if {$path_corner eq $corner && $clock eq "clk"} {
            set found [sta::time_sta_ui [$path arrival]]
        }
    }
    $paths finish
    return $found
}

proc engine_tree_path {corner kind} {
    set text  [read [open [engine_liberty $corner]]]
    set start [string first "${kind}_clock_tree_path" $text]
    if {$start < 0 || ![regexp -start $start {values\("([^",]*)} $text -> value]} {
        error "no ${kind}_clock_tree_path in [engine_liberty $corner]"
    }
    return [expr {$value * [engine_time_unit $text]}]
}

# Mean register clock arrival of every engine at one corner, in ps
proc engine_means {corner} {
    set insertion [expr {([engine_tree_path $corner min] + [engine_tree_path $corner max]) / 2.0}]
    set means [dict create]
    sta::worst_slack_cmd max
    foreach engine [find_engines] {
        set name  [string map {\\ ""} [$engine getName]]
        set pin   [get_pins $name/clk]
        set early [clock_pin_arrival $pin $corner min]
        set late  [clock_pin_arrival $pin $corner max]
        if {$early eq "" || $late eq ""} {
            error "eco: no clock arrival at [$engine getName]/clk at the $corner corner"
        }
        dict set means $name [expr {($early + $late) / 2.0 + $insertion}]
    }
    return $means
}

# Budget slack of every engine signal pin under the target at one corner:
# a list of {pin direction slack}
proc budget_misses {corner target} {
    set misses {}
    set means  [engine_means $corner]
    foreach engine [find_engines] {
        set name [string map {\\ ""} [$engine getName]]
        set mean [dict get $means $name]
        foreach iterm [$engine getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} {
                continue
            }
            set pin [get_pins $name/[[$iterm getMTerm] getName]]
            if {[$iterm isInputSignal]} {
                set paths [find_timing_paths -to $pin -path_delay min -scenes $corner -group_path_count 1]
                if {![llength $paths]} {
                    continue
                }
                set arrival [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
                set slack   [expr {$arrival - $mean}]
                set direction input
            } else {
                set paths [find_timing_paths -through $pin -path_delay min -scenes $corner -group_path_count 1]
                if {![llength $paths]} {
                    continue
                }
                set path  [lindex $paths 0]
                set slack ""
                foreach point [get_property $path points] {
                    if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
                        set slack [expr {[get_property $path slack] + $mean - [get_property $point arrival]}]
                    }
                }
                if {$slack eq ""} {
                    continue
                }
                set direction output
            }
            if {$slack < $target} {
                lappend misses [list [get_full_name $pin] $direction $slack]
            }
        }
    }
    return $misses
}

# The part of the 300 ps maximum left at one pin, in ps
proc budget_max_left {name direction mean corner} {
    global budget_max budget_period
    set pin [get_pins $name]
    if {$direction eq "input"} {
        set paths [find_timing_paths -to $pin -path_delay max -scenes $corner -group_path_count 1]
        if {![llength $paths]} {
            return $budget_max
        }
        set arrival [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
        return [expr {$budget_max - ($arrival - $mean)}]
    }
    set paths [find_timing_paths -through $pin -path_delay max -scenes $corner -group_path_count 1]
    if {![llength $paths]} {
        return $budget_max
    }
    set path [lindex $paths 0]
    foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq $name} {
            set required [expr {[get_property $point arrival] + [get_property $path slack]}]
            return [expr {$budget_max - ($mean + $budget_period - $required)}]
        }
    }
    return $budget_max
}

set budget_report [open $report_dir/6_eco.budget w]
set budget_count 0
for {set round 0} {$round < 8} {incr round} {
    set pins [dict create]
    foreach corner $repair_corners {
        foreach miss [budget_misses $corner $budget_target] {
            lassign $miss name direction slack
            if {![dict exists $pins $name] || $slack < [lindex [dict get $pins $name] 1]} {
                dict set pins $name [list $direction $slack $corner]
            }
        }
    }
    set plan {}
    set slow_corner [lindex $repair_corners 0]
    set slow_means  [engine_means $slow_corner]
    dict for {name entry} $pins {
        lassign $entry direction slack corner
        set left  [budget_max_left $name $direction [dict get $slow_means [lindex [split $name /] 0]] $slow_corner]
        set setup [get_property [get_pins $name] slack_max]
        set kept [expr {$setup < $budget_reserve || $left < $budget_keep}]
        puts $budget_report [format "round %d  %-50s %-6s %7.1f ps at %s  setup %7.1f ps  maximum left %7.1f ps%s" \
            $round $name $direction $slack $corner $setup $left [expr {$kept ? "  kept: reserve" : ""}]]
        if {!$kept} {
            lappend plan [list $name $direction]
        }
    }
    puts "engine budgets, round $round: [dict size $pins] pins under $budget_target ps, [llength $plan] delay buffers"
    if {![llength $plan]} {
        break
    }
    foreach item $plan {
        lassign $item name direction
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        set net   [$iterm getNet]
        if {$direction eq "input"} {
            set loads [list [get_pins $name]]
            set place [net_driver $net]
        } else {
            set loads {}
            set place ""
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
                    set place [$load getInst]
                }
            }
        }
        if {![llength $loads] || $place eq ""} {
            continue
        }
        insert_buffer -buffer_cell $hold_cell -load_pins $loads -location [inst_center $place] \
            -buffer_name budget_eco_$budget_count -net_name budget_eco_net_$budget_count
        incr budget_count
    }
}
close $budget_report

# ----------------------------------------------------------------------------
# Engine port maximum budgets
# ----------------------------------------------------------------------------

# Flat timing on runs engine_release_1 and top_signoff_7 found engine 5's
# tile_data inputs arriving up to 359.1 ps after its mean clock and
# engine 1's vox_valid output leaving 310.4 ps outside the pin, against
# the 300 ps maximum. The top-level paths show the cause: the tap register
# of engine 5's tile_data[236] drives the pin through an INVx1 and 20.3 fF
# (266.5 ps of slew, 108.1 ps), and engine 1's vox_valid drives its two
# loads 111 um away through 24.9 fF (166.7 ps of slew at the pin), with
# 300 ps of setup slack on both, so repair_timing leaves them. A pin with
# less than 30 ps of its maximum left at the slow corner, or an input with
# over 200 ps of slew at the pin, gets, for an input, its driver resized to
# the x4 and then the x8 inverter or buffer of its flavour. Two rounds are
# run. Tried on the finished database of run top_route_8, the resized
# drivers took engine 5's tile_data[236] from -17.6 to 53.7 ps left. The
# slew criterion is new: in run top_route_9 attempt b this stage's measure,
# taken on the engine's timing model, left engine 5's tile_data[234] over
# 30 ps, where flat timing, which sees the slow slew at the engine's first
# gate inside, found it 8.2 ps over (259.8 ps of slew at the pin).
#
# An output got a buffer midway to a load more than 60 um away in run
# top_route_9: flat timing found engine 1's vox_valid 18.8 ps worse for it
# (329.2 ps), since the buffer's gain lay in the engine's own
# clock-to-output, which flat timing does not count against the budget, and
# its delay lay outside. The path there runs from the pin (x 363.8 um) 111
# um west to an OR2 beside the collector's registers and then 55 um back
# east to the tap's result clock gate, whose clock is about 230 ps earlier
# than the engine's mean. Now a one-output gate that loads such a pin and
# stands more than 30 um farther from the pin than the loads of its own
# output moves to those loads, where its other inputs keep 100 ps of setup
# slack; the pin's other loads more than 60 um away then get a buffer
# beside the pin, so that the engine drives only the short nets. Tried on
# the finished database of run top_route_8 with placement parasitics, the
# OR2 moved 56 um and a BUFx6f took the collector's buffer 112 um away:
# engine 1's vox_valid went from 9.7 ps left to over 60 ps, its path from
# the pin to the clock gate's enable from 100.2 to 47.0 ps, and the OR2's
# other input kept 507 ps of setup slack.
set max_keep     30.0
set max_slew     200.0
set max_buffer   BUFx6f_ASAP7_75t_L
set max_far      60.0
set pull_gain    30.0
set pull_reserve 100.0
set max_pulled   0

# Centre of the cell loads of a one-output gate's output net, or "" for a
# flop, clock gate, macro, or a gate with more than four loads
proc pull_target {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_flop $inst] || [string match ICG* [$master getName]]} {
        return ""
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    if {[llength $outputs] != 1} {
        return ""
    }
    set net [[lindex $outputs 0] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        return ""
    }
    set xs {}
    set ys {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        if {[[[$load getInst] getMaster] isBlock]} {
            return ""
        }
        lassign [inst_center [$load getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs] || [llength $xs] > 4} {
        return ""
    }
    return [list [mean $xs] [mean $ys]]
}

# Worst setup slack at the gate's inputs other than the given one, in ps
proc other_input_slack {inst skip} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || $iterm eq $skip || [$iterm getNet] eq "NULL"} {
            continue
        }
        set slack [get_property [get_pins [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]] slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Moves the loads of an engine output toward the loads they drive, and
# buffers the far rest at the pin; returns what was done
proc pull_loads {iterm name} {
    global pull_gain pull_reserve max_far max_buffer max_buffered max_pulled masters moved_nets
    set box [$iterm getBBox]
    set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set net     [$iterm getNet]
    set actions {}
    set rest    {}
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || $inst eq [$iterm getInst]} {
            continue
        }
        lassign [inst_center $inst] x y
        set reach  [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set target [pull_target $inst]
        if {$target ne ""} {
            lassign $target to_x to_y
            set gain  [expr {$reach - (abs($to_x - $pin_x) + abs($to_y - $pin_y))}]
            set other [other_input_slack $inst $load]
            if {$gain > $pull_gain && $other > $pull_reserve} {
                set dbu [[ord::get_db_block] getDefUnits]
                set width  [[$inst getMaster] getWidth]
                set height [[$inst getMaster] getHeight]
                $inst setLocation [expr {round($to_x * $dbu) - $width / 2}] [expr {round($to_y * $dbu) - $height / 2}]
                $inst setPlacementStatus PLACED
                dict unset masters [$inst getName]
                foreach moved [$inst getITerms] {
                    if {[$moved getNet] ne "NULL" && [[$moved getNet] getSigType] ni {POWER GROUND}} {
                        dict set moved_nets [[$moved getNet] getName] 1
                    }
                }
                lappend actions [format "%s %s moved %.0f um nearer (%.1f %.1f), other inputs %.1f ps" \
                    [[$inst getMaster] getName] [$inst getName] $gain $to_x $to_y $other]
                incr max_pulled
                continue
            }
        }
        if {$reach > $max_far} {
            lappend rest [get_pins [string map {\\ ""} [$inst getName]]/[[$load getMTerm] getName]]
        }
    }
    if {[llength $actions] && [llength $rest]} {
        insert_buffer -buffer_cell $max_buffer -load_pins $rest -location [list $pin_x $pin_y] \
            -buffer_name budget_max_eco_$max_buffered -net_name budget_max_eco_net_$max_buffered
        lappend actions "$max_buffer beside the pin ahead of [llength $rest] far loads"
        incr max_buffered
    }
    if {![llength $actions]} {
        return "none"
    }
    return [join $actions "; "]
}

set max_report   [open $report_dir/6_eco.budget_max w]
set max_resized  0
set max_buffered 0
set slow_corner  [lindex $repair_corners 0]
for {set round 0} {$round < 2} {incr round} {
    set means [engine_means $slow_corner]
    set plan  {}
    foreach engine [find_engines] {
        set engine_name [string map {\\ ""} [$engine getName]]
        foreach iterm [$engine getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} {
                continue
            }
            set name      $engine_name/[[$iterm getMTerm] getName]
            set direction [expr {[$iterm isInputSignal] ? "input" : "output"}]
            set left      [budget_max_left $name $direction [dict get $means $engine_name] $slow_corner]
            set slow_pin  [expr {$direction eq "input" && [get_property [get_pins $name] slew_max] > $max_slew}]
            if {$left < $max_keep || $slow_pin} {
                lappend plan [list $iterm $name $direction $left]
            }
        }
    }
    puts "engine maximum budgets, round $round: [llength $plan] pins with under $max_keep ps left or inputs over $max_slew ps of slew"
    if {![llength $plan]} {
        break
    }
    foreach item $plan {
        lassign $item iterm name direction left
        set net    [$iterm getNet]
        set action "none"
        if {$direction eq "input"} {
            set driver [net_driver $net]
            if {$driver ne "" && ![[$driver getMaster] isBlock]
                && [regexp {^(INV|BUF)x(\d+)f?_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] -> kind size vt]} {
                set target [expr {$size < 4 ? 4 : ($size < 8 ? 8 : 0)}]
                if {$target} {
                    set action "[[$driver getMaster] getName] to ${kind}x${target}_ASAP7_75t_$vt at [$driver getName]"
                    replace_cell [string map {\\ ""} [$driver getName]] ${kind}x${target}_ASAP7_75t_$vt
                    incr max_resized
                }
            }
        } else {
            set action [pull_loads $iterm $name]
        }
        puts $max_report [format "round %d  %-50s %-6s maximum left %7.1f ps  %s" $round $name $direction $left $action]
    }
}
close $max_report
puts "engine maximum budgets: $max_resized drivers resized, $max_pulled output loads moved, $max_buffered output buffers"

# ----------------------------------------------------------------------------
# Legalization and long nets
# ----------------------------------------------------------------------------

# Only new and resized cells move: every cell that stands in the given
# list of names and masters is held in place.
proc legalize_new {keep} {
    global legal_reach
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $keep $name] && [dict get $keep $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        }
    }
    detailed_placement -max_displacement $legal_reach
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}

proc cell_masters {} {
    set list [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set list [$inst getName] [[$inst getMaster] getName]
    }
    return $list
}

# Two nets of the west block that repair_design left on a BUFx2 ran over
# 180 um to their loads and, routed mostly on M2 and M3, reached 461.5 and
# 387.8 ps of slew against 320 ps (run top_route_8, first ECO route), where
# the estimate had them under the margin. Every signal net whose farthest
# cell load lies more than 170 um from its driver gets a repeater midway.
# The step runs after every other change of this stage and on legal
# places. Run top_route_8 ran it ahead of repair_timing, whose setup
# repair then made two more such nets of about 190 um (518.4 and 435.2 ps
# at wire13990/A and wire13938/A, run top_signoff_7). Run top_route_9 ran
# it last but before legalization: it did not list those two nets, whose
# BUFx2 drivers from repair_design stood 183 and 192 um from their loads
# once legalized (423.2 and 405.9 ps, sign-off run top_partial_9), so
# legalization, which may move a cell 100 um across, put them there.
# Legalization now comes first, the repeaters follow on legal places, and
# a second legalization moves only them; the nets are then measured again,
# for up to three rounds. Attempt b of run top_route_9 left one net at
# 443.6 ps (wire13910/A, sign-off run top_partial_9b): a BUFx2 163.5 um
# from its load, under the 170 um reach. Of the 2,045 signal nets over
# 90 um on that layout, 22 had a driver of x2 or less and a load over
# 140 um away, that net among them, so a net from such a driver gets a
# repeater from 140 um on.
set long_net      170.0
set weak_reach    140.0
set repeater_cell BUFx12f_ASAP7_75t_L
set long_count    0

# A driver of strength x2 or less
proc weak_driver {inst} {
    if {![regexp {x(\d*)(p\d+)?_ASAP7} [[$inst getMaster] getName] -> strength fraction]} {
        return 0
    }
    return [expr {$strength eq "" || $strength <= 2}]
}

# Signal nets over the reach, or over the weak reach from a weak driver: a
# list of {net driver far_x far_y far load_pins}
proc long_nets {reach} {
    global weak_reach
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "" || [[$driver getMaster] isBlock]} {
            continue
        }
        lassign [inst_center $driver] driver_x driver_y
        set far 0.0
        set load_pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            lappend load_pins [get_pins [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            lassign [inst_center $inst] x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance > $far} {
                set far   $distance
                set far_x $x
                set far_y $y
            }
        }
        if {$far > $reach || ($far > $weak_reach && [weak_driver $driver])} {
            lappend found [list $net $driver $far_x $far_y $far $load_pins]
        }
    }
    return $found
}

legalize_new $masters
for {set round 0} {$round < 3} {incr round} {
    set found [long_nets $long_net]
    puts "long nets, round $round: [llength $found] over $long_net um ($weak_reach um from a weak driver) on legal places"
    if {![llength $found]} {
        break
    }
    set legal_masters [cell_masters]
    foreach item $found {
        lassign $item net driver far_x far_y far load_pins
        lassign [inst_center $driver] driver_x driver_y
        puts [format "long net %s: %.0f um from %s" [$net getName] $far [$driver getName]]
        insert_buffer -buffer_cell $repeater_cell -load_pins $load_pins \
            -location [list [expr {($driver_x + $far_x) / 2.0}] [expr {($driver_y + $far_y) / 2.0}]] \
            -buffer_name long_eco_$long_count -net_name long_eco_net_$long_count
        incr long_count
    }
    legalize_new $legal_masters
}
puts "long nets: $long_count repeaters, [llength [long_nets $long_net]] nets over $long_net um ($weak_reach um from a weak driver) left"

check_placement -verbose
connect_supplies
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend touched $inst
    }
}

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
