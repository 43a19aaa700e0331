# ============================================================================
# 6_trim.tcl    Top trims on the routed ECO database that need no routing
# ============================================================================

# The ECO stage's detailed route routes every net again, so what it changes
# is measured only after that route. The changes here keep every wire as
# routed: threshold-voltage swaps (a cell's footprint and pins are the same
# in every flavour) of the clk_cfg delay buffers and of cells on paths
# that miss hold or setup, single-cut grid stacks on free M3 tracks, and
# the removal of the M3 pads of grid via stacks under
# the route's remaining M3 supply markers. Slew was tried the same way, by
# making the drivers of the nets over the limit SLVT: 6 drivers took the
# pins over 95% of the limit from 12 to 11 and left the worst (371 ps on
# a tile-bus net to engine 5) as it was, since wire resistance sets it; a
# repeater, and so a routed change, is what those nets need. A pin just
# over the limit is still taken here (section on slew below).

source flow/top/top_common.tcl
source flow/top/top_reports.tcl

exec env EXTRACT_STAGE=6_eco openroad -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr

set ::clock_tree_built 1
load_stage 6_eco $repair_corners

set block [ord::get_db_block]
foreach corner $repair_corners {
    read_spef -corner $corner $build_dir/6_eco.spef
}
report_stage 6_trim_before $repair_corners

set balance [open $report_dir/6_trim.balance w]
puts $balance "routed, extracted (ECO stage)"
foreach corner $repair_corners {
    report_balance $balance $corner
}

# ----------------------------------------------------------------------------
# clk_cfg trim by threshold voltage
# ----------------------------------------------------------------------------

# The ECO stage trims the clk_cfg chain with delay buffers before its
# route, on estimates for the new nets; its route then moved the offset of
# the clk_cfg registers against the west block's clk registers from -7.1
# to +34.3 ps at the slow corner and from +15.1 to +53.4 ps at the fast
# one in run top_route_7, which failed hold at the fast corner on the
# clk-to-clk_cfg paths (-26.3 ps at 97 endpoints). Here the chain's delay
# buffers change flavour only. LVT to SLVT took 3.8 ps off the slow
# corner's offset and only 0.9 ps off the fast one's (one buffer in the
# middle of the chain, in the same run), so no count brings both offsets
# to zero; the count is chosen by the slacks themselves. Buffers become
# SLVT one at a time from the port, and the count kept is the one with
# the best hold at the slow and fast corners whose setup is no worse than
# before at either corner.
proc delay_cells {} {
    set cells {}
    set net [[[ord::get_db_block] findBTerm clk_cfg] getNet]
    while {1} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
        if {[llength $loads] != 1} {
            break
        }
        set inst [lindex $loads 0]
        if {[string match clk_cfg_delay_* [$inst getName]]} {
            lappend cells $inst
        } elseif {![string match clk_cfg_wire_* [$inst getName]]} {
            break
        }
        set net [[$inst findITerm Y] getNet]
    }
    return $cells
}

proc flavour {inst} {
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> vt]} {
        return ""
    }
    return $vt
}

proc set_flavour {inst vt} {
    set name [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_$vt]
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "trim: no master $name"
    }
    $inst swapMaster $master
}

proc trim_slacks {} {
    global repair_corners
    set slacks {}
    foreach corner $repair_corners {
        lappend slacks [worst_slack -min -corner $corner] [worst_slack -max -corner $corner]
    }
    return $slacks
}

set cells [lmap inst [delay_cells] {expr {[flavour $inst] eq "L" ? $inst : [continue]}}]
if {[llength $cells] < 3} {
    error "trim: fewer than three LVT clk_cfg delay buffers in the routed database"
}
set trim_report [open $report_dir/6_trim.clk_cfg w]
puts $trim_report "SLVT  hold_slow  setup_slow  hold_fast  setup_fast  (ps, worst of the top)"
set start [trim_slacks]
lassign $start hold_slow0 setup_slow0 hold_fast0 setup_fast0
set best_count 0
set best_hold [expr {min($hold_slow0, $hold_fast0)}]
puts $trim_report [format "%4d  %9.1f  %10.1f  %9.1f  %10.1f" 0 {*}$start]
for {set count 1} {$count <= [llength $cells]} {incr count} {
    set_flavour [lindex $cells [expr {$count - 1}]] SL
    lassign [trim_slacks] hold_slow setup_slow hold_fast setup_fast
    puts $trim_report [format "%4d  %9.1f  %10.1f  %9.1f  %10.1f" $count $hold_slow $setup_slow $hold_fast $setup_fast]
    if {$setup_slow < $setup_slow0 - 0.5 || $setup_fast < min(0.0, $setup_fast0) - 0.5} {
        continue
    }
    if {min($hold_slow, $hold_fast) > $best_hold + 0.5} {
        set best_hold [expr {min($hold_slow, $hold_fast)}]
        set best_count $count
    }
}
foreach inst [lrange $cells $best_count end] {
    set_flavour $inst L
}
puts $trim_report "kept: $best_count SLVT"
close $trim_report
puts [format "trim: %d of %d clk_cfg delay buffers to SLVT; hold %.1f / %.1f ps, setup %.1f / %.1f ps (slow / fast)" \
    $best_count [llength $cells] {*}[lmap {hold setup} [trim_slacks] {expr {$hold}}] {*}[lmap {hold setup} [trim_slacks] {expr {$setup}}]]

# ----------------------------------------------------------------------------
# Engine inputs driven slowly
# ----------------------------------------------------------------------------

# Flat timing of attempt b of run top_route_9 left one engine input over
# its 300 ps maximum: engine 5's tile_data[234] at 308.2 ps, driven from its
# tap register by an INVx1 through 19.5 fF, with 259.8 ps of slew at the
# pin. The ECO stage's own measure of the maximum, which reads the engine's
# clock from its timing model, left that pin more than its 30 ps and did
# not resize its driver. Here the driver of every engine input whose slew
# at the pin is over 200 ps goes to SLVT, which keeps its footprint and its
# wires; the step is undone if hold at either corner falls below zero or
# below where it was.
set engine_input_slew 200.0
lassign [trim_slacks] hold_slow0 setup_slow0 hold_fast0 setup_fast0
set input_report [open $report_dir/6_trim.engine_inputs w]
set swapped {}
foreach engine [find_engines] {
    set engine_name [string map {\\ ""} [$engine getName]]
    foreach iterm [$engine getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "" || [[$driver getMaster] isBlock] || [flavour $driver] in {"" SL}} {
            continue
        }
        set pin  $engine_name/[[$iterm getMTerm] getName]
        set slew [get_property [get_pins $pin] slew_max]
        if {$slew > $engine_input_slew} {
            puts $input_report [format "%-50s slew %6.1f ps  %s %s to SLVT" $pin $slew \
                [$driver getName] [[$driver getMaster] getName]]
            lappend swapped [list $driver [flavour $driver]]
            set_flavour $driver SL
        }
    }
}
lassign [trim_slacks] hold_slow setup_slow hold_fast setup_fast
if {$hold_slow < min(0.0, $hold_slow0) || $hold_fast < min(0.0, $hold_fast0)} {
    foreach item $swapped {
        lassign $item inst vt
        set_flavour $inst $vt
    }
    puts $input_report [format "undone: hold %.1f / %.1f ps (slow / fast)" $hold_slow $hold_fast]
    set swapped {}
}
close $input_report
puts [format "trim: %d engine input drivers to SLVT; hold %.1f / %.1f ps, setup %.1f / %.1f ps (slow / fast)" \
    [llength $swapped] {*}[lmap {hold setup} [trim_slacks] {expr {$hold}}] {*}[lmap {hold setup} [trim_slacks] {expr {$setup}}]]

# ----------------------------------------------------------------------------
# Hold by threshold voltage
# ----------------------------------------------------------------------------

# The clk_cfg window is narrow at both ends: the clk-to-clk_cfg paths want
# the clk_cfg registers early at the fast corner, and the clk_cfg-to-clk
# paths want them late at the slow corner (section above). What hold is
# left after the trim is taken on the data paths: each failing path's
# cells, other than clock cells and those whose setup slack is under the
# reserve, go one flavour slower (SLVT to LVT, LVT to RVT), two cells a
# path and a round, for up to eight rounds. A round whose setup is worse
# than before it at either corner is undone, and the rounds stop. Paths
# under 3 ps of hold count as failing: with a target of zero, attempt d of
# run top_route_9 signed off with 0.04 ps of hold at the fast corner, on a
# clk-to-clk_cfg path whose two clocks share no buffer (about 59 ps of
# derate, runs/top_route_9.rst, section 13).
set hold_setup_reserve 40.0
set hold_target        3.0
proc slower {vt} {
    return [dict get {SL L L R} $vt]
}

# Every path's output pins are listed before any slack is read: reading a
# pin's slack can search again and free the paths (an abort in
# PathExpanded in the first run of this stage).
proc hold_candidates {corner reserve done} {
    set path_pins {}
    global hold_target
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $hold_target] {
        set pins {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} {
                lappend pins $pin
            }
        }
        lappend path_pins $pins
    }
    set chosen [dict create]
    foreach pins $path_pins {
        set cells {}
        foreach pin $pins {
            # A port has no instance, and stays as it is.
            set iterm [sta::sta_to_db_pin $pin]
            if {![string match *dbITerm* $iterm]} {
                continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[[$inst getMaster] isBlock] || [dict exists $done $name] || [dict exists $chosen $name] ||
                [string match clk* $name] || [string match clock_* $name] || [flavour $inst] ni {SL L}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
                continue
            }
            set setup [get_property $pin slack_max]
            if {$setup eq "INF"} {
                lappend cells [list 1e9 $inst]
            } elseif {$setup > $reserve} {
                lappend cells [list $setup $inst]
            }
        }
        foreach entry [lrange [lsort -real -decreasing -index 0 $cells] 0 1] {
            dict set chosen [[lindex $entry 1] getName] [lindex $entry 1]
        }
    }
    return $chosen
}

set hold_report [open $report_dir/6_trim.hold w]
set done [dict create]
set hold_swaps 0
for {set round 0} {$round < 8} {incr round} {
    lassign [trim_slacks] hold_slow setup_slow hold_fast setup_fast
    puts $hold_report [format "round %d: hold %.1f / %.1f ps, setup %.1f / %.1f ps (slow / fast)" \
        $round $hold_slow $hold_fast $setup_slow $setup_fast]
    if {$hold_slow >= $hold_target && $hold_fast >= $hold_target} {
        break
    }
    set chosen [dict create]
    foreach corner $repair_corners {
        dict for {name inst} [hold_candidates $corner $hold_setup_reserve $done] {
            dict set chosen $name $inst
        }
    }
    # A cell already one flavour slower takes a second step (LVT to RVT)
    # once no other cell is left on the failing paths: in attempt a of run
    # top_route_8 the rounds stopped at -1.2 ps with none left.
    if {![dict size $chosen]} {
        foreach corner $repair_corners {
            dict for {name inst} [hold_candidates $corner $hold_setup_reserve [dict create]] {
                dict set chosen $name $inst
            }
        }
    }
    if {![dict size $chosen]} {
        break
    }
    set undo {}
    dict for {name inst} $chosen {
        set vt [flavour $inst]
        lappend undo [list $inst $vt]
        set_flavour $inst [slower $vt]
        dict set done $name 1
        puts $hold_report "  $name [[$inst getMaster] getName]"
    }
    lassign [trim_slacks] new_hold_slow new_setup_slow new_hold_fast new_setup_fast
    if {$new_setup_slow < min($setup_slow, 0.0) - 0.5 || $new_setup_fast < min($setup_fast, 0.0) - 0.5} {
        foreach entry $undo {
            set_flavour {*}$entry
        }
        puts $hold_report "  undone: setup [format %.1f / %.1f $new_setup_slow $new_setup_fast] ps"
        break
    }
    incr hold_swaps [llength $undo]
}
lassign [trim_slacks] hold_slow setup_slow hold_fast setup_fast
puts $hold_report [format "end: hold %.1f / %.1f ps, setup %.1f / %.1f ps (slow / fast), %d cells one flavour slower" \
    $hold_slow $hold_fast $setup_slow $setup_fast $hold_swaps]
close $hold_report
puts [format "trim: %d cells one flavour slower for hold; hold %.1f / %.1f ps, setup %.1f / %.1f ps (slow / fast)" \
    $hold_swaps $hold_slow $hold_fast $setup_slow $setup_fast]

# ----------------------------------------------------------------------------
# Setup by threshold voltage
# ----------------------------------------------------------------------------

# The ECO stage's hold repair can leave a few setup paths short once
# routed: -8.3 ps at engine 0's column_data[108], behind ten hold and
# fanout buffers from m_axi_bready, in attempt b of run top_route_8. Each
# failing path's cells whose own hold slack keeps the hold reserve go one
# flavour faster (RVT to LVT, LVT to SLVT), two cells a path and a round,
# those with the most hold first, for up to six rounds. A round that takes
# hold under zero, or under where it was, at either corner is undone, and
# the rounds stop.
set setup_hold_reserve 20.0
proc faster {vt} {
    return [dict get {R L L SL} $vt]
}

proc setup_candidates {corner reserve} {
    set path_pins {}
    foreach path [find_timing_paths -path_delay max -scenes $corner -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max 0.0] {
        set pins {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} {
                lappend pins $pin
            }
        }
        lappend path_pins $pins
    }
    set chosen [dict create]
    foreach pins $path_pins {
        set cells {}
        foreach pin $pins {
            set iterm [sta::sta_to_db_pin $pin]
            if {![string match *dbITerm* $iterm]} {
                continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[[$inst getMaster] isBlock] || [dict exists $chosen $name] ||
                [string match clk* $name] || [string match clock_* $name] || [flavour $inst] ni {R L}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
                continue
            }
            set master [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_[faster [flavour $inst]]]
            if {[[ord::get_db] findMaster $master] eq "NULL"} {
                continue
            }
            set hold [get_property $pin slack_min]
            if {$hold eq "INF"} {
                lappend cells [list 1e9 $inst]
            } elseif {$hold > $reserve} {
                lappend cells [list $hold $inst]
            }
        }
        foreach entry [lrange [lsort -real -decreasing -index 0 $cells] 0 1] {
            dict set chosen [[lindex $entry 1] getName] [lindex $entry 1]
        }
    }
    return $chosen
}

set setup_report [open $report_dir/6_trim.setup w]
set setup_swaps 0
for {set round 0} {$round < 6} {incr round} {
    lassign [trim_slacks] hold_slow setup_slow hold_fast setup_fast
    puts $setup_report [format "round %d: setup %.1f / %.1f ps, hold %.1f / %.1f ps (slow / fast)" \
        $round $setup_slow $setup_fast $hold_slow $hold_fast]
    if {$setup_slow >= 0 && $setup_fast >= 0} {
        break
    }
    set chosen [dict create]
    foreach corner $repair_corners {
        dict for {name inst} [setup_candidates $corner $setup_hold_reserve] {
            dict set chosen $name $inst
        }
    }
    if {![dict size $chosen]} {
        break
    }
    set undo {}
    dict for {name inst} $chosen {
        set vt [flavour $inst]
        lappend undo [list $inst $vt]
        set_flavour $inst [faster $vt]
        puts $setup_report "  $name [[$inst getMaster] getName]"
    }
    lassign [trim_slacks] new_hold_slow new_setup_slow new_hold_fast new_setup_fast
    if {$new_hold_slow < min($hold_slow, 0.0) || $new_hold_fast < min($hold_fast, 0.0)} {
        foreach entry $undo {
            set_flavour {*}$entry
        }
        puts $setup_report "  undone: hold [format %.1f / %.1f $new_hold_slow $new_hold_fast] ps"
        break
    }
    incr setup_swaps [llength $undo]
}
lassign [trim_slacks] hold_slow setup_slow hold_fast setup_fast
puts $setup_report [format "end: setup %.1f / %.1f ps, hold %.1f / %.1f ps (slow / fast), %d cells one flavour faster" \
    $setup_slow $setup_fast $hold_slow $hold_fast $setup_swaps]
close $setup_report
puts [format "trim: %d cells one flavour faster for setup; setup %.1f / %.1f ps, hold %.1f / %.1f ps (slow / fast)" \
    $setup_swaps $setup_slow $setup_fast $hold_slow $hold_fast]

# ----------------------------------------------------------------------------
# Slew near the limit by threshold voltage
# ----------------------------------------------------------------------------

# The ECO stage repairs slew with a 25% margin on the route stage's
# parasitics and then routes every net again. In attempt d of run
# top_route_9 that route left one pin 1.5 ps over the 320 ps limit at the
# slow corner (_41117_/A, 321.5 ps, sign-off run top_partial_9d), an INVx1
# of the collector driven by a BUFx3. The driver of every pin over 300 ps
# here goes one flavour faster (RVT to LVT, LVT to SLVT), which keeps its
# footprint and its wires and lowers the slew that the driver's own
# resistance makes; a net whose slew the wire sets needs a repeater
# instead, as the header of this file says. Each driver's swap is undone
# if hold or setup at either corner falls below zero or below where it was.
set slew_floor 300.0
proc slow_drivers {floor} {
    set drivers [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "" || [[$driver getMaster] isBlock]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin  [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
            set slew [get_property [get_pins $pin] slew_max]
            if {$slew ne "" && $slew > $floor} {
                if {![dict exists $drivers [$driver getName]] || $slew > [lindex [dict get $drivers [$driver getName]] 1]} {
                    dict set drivers [$driver getName] [list $driver $slew $pin]
                }
            }
        }
    }
    return $drivers
}

set slew_report [open $report_dir/6_trim.slew w]
set slew_swaps 0
dict for {name entry} [slow_drivers $slew_floor] {
    lassign $entry inst slew pin
    set vt [flavour $inst]
    if {$vt ni {R L} || [string match clk* $name] || [string match clock_* $name]} {
        puts $slew_report [format "%-50s slew %6.1f ps  %s %s left" $pin $slew $name [[$inst getMaster] getName]]
        continue
    }
    lassign [trim_slacks] hold_slow0 setup_slow0 hold_fast0 setup_fast0
    set_flavour $inst [faster $vt]
    lassign [trim_slacks] hold_slow setup_slow hold_fast setup_fast
    set new_slew [get_property [get_pins $pin] slew_max]
    if {$hold_slow < min(0.0, $hold_slow0) || $hold_fast < min(0.0, $hold_fast0) ||
        $setup_slow < min(0.0, $setup_slow0) || $setup_fast < min(0.0, $setup_fast0)} {
        set_flavour $inst $vt
        puts $slew_report [format "%-50s slew %6.1f ps  %s %s: undone, hold %.1f / %.1f ps, setup %.1f / %.1f ps (slow / fast)" \
            $pin $slew $name [[$inst getMaster] getName] $hold_slow $hold_fast $setup_slow $setup_fast]
        continue
    }
    puts $slew_report [format "%-50s slew %6.1f to %6.1f ps  %s to %s" $pin $slew $new_slew $name [[$inst getMaster] getName]]
    incr slew_swaps
}
set left [dict size [slow_drivers $slew_floor]]
puts $slew_report "end: $slew_swaps drivers one flavour faster, $left drivers with a pin over $slew_floor ps"
close $slew_report
puts [format "trim: %d drivers of pins over %.0f ps of slew one flavour faster, %d such drivers left; hold %.1f / %.1f ps, setup %.1f / %.1f ps (slow / fast)" \
    $slew_swaps $slew_floor $left {*}[lmap {hold setup} [trim_slacks] {expr {$hold}}] {*}[lmap {hold setup} [trim_slacks] {expr {$setup}}]]

# ----------------------------------------------------------------------------
# Grid via stacks under the route's M3 supply markers
# ----------------------------------------------------------------------------

# The ECO stage's route left its markers mostly on M3 between a signal
# wire and the 0.5 um M3 pad of a grid via stack (20 of 23 in run
# top_route_7). The stack under each such marker loses its M2-M3 and M3-M4
# cuts, which takes the pad away and leaves the signal wire as routed; the
# stack still joins M4 to M7, and the rail keeps its other stacks.
proc supply_markers {path} {
    if {![file exists $path]} {
        error "trim: no DRC report $path"
    }
    set markers {}
    set file [open $path]
    set srcs {}
    foreach line [split [read $file] \n] {
        if {[regexp {srcs:(.*)$} $line -> text]} {
            set srcs [regexp -all -inline {net:(\S+)} $text]
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                       $line -> x0 y0 x1 y1 layer]} {
            foreach {match net} $srcs {
                if {$net in {VSS VDD} && $layer eq "M3"} {
                    lappend markers [list $net $x0 $y0 $x1 $y1]
                }
            }
        }
    }
    close $file
    return $markers
}

set dbu [$block getDefUnits]
set reach [expr {round(0.1 * $dbu)}]
set cut_count 0
set markers [supply_markers $report_dir/6_eco.drc.rpt]
set stack_report [open $report_dir/6_trim.stacks w]
puts $stack_report "[llength $markers] M3 supply markers in the ECO stage's report"
foreach marker $markers {
    lassign $marker net_name x0 y0 x1 y1
    set mx0 [expr {round($x0 * $dbu) - $reach}]
    set my0 [expr {round($y0 * $dbu) - $reach}]
    set mx1 [expr {round($x1 * $dbu) + $reach}]
    set my1 [expr {round($y1 * $dbu) + $reach}]
    set found 0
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
            if {[$box xMax] < $mx0 || [$box xMin] > $mx1 || [$box yMax] < $my0 || [$box yMin] > $my1} {
                continue
            }
            puts $stack_report [format "%s %s at (%.3f, %.3f) for the marker at (%.3f, %.3f)" \
                $net_name $via_name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $x0 $y0]
            odb::dbSBox_destroy $box
            incr found
            incr cut_count
        }
    }
    if {!$found} {
        puts $stack_report [format "%s marker at (%.3f, %.3f): no grid via within 0.1 um" $net_name $x0 $y0]
    }
}
close $stack_report
puts "trim: $cut_count grid vias taken out under [llength $markers] M3 supply markers"

# ----------------------------------------------------------------------------
# Single-cut stacks where the grid lost its M3 pads
# ----------------------------------------------------------------------------

# The pads taken out by the ECO stage and above left the rails of the west
# block up to 13 um from the nearest stack, and the drop there broke the IR
# limit (VDD 2.67%, VSS 3.39% in run top_signoff_4). Each stack without
# its M2-M3 and M3-M4 cuts gets them back as single cuts (the tech LEF's
# VIA23 and VIA34, whose 18 x 34 nm M3 pad meets the deck's 504 nm2
# minimum area) on M3 tracks under its M4 pad that the routed wires leave
# free: no M3 shape of a signal net on the track within 120 nm of the
# rail, and none ending or turning on the tracks beside it within that
# reach. A stack left without a cut tries again at reaches nearer the
# deck's rules: 57 nm on the track (31 nm end to end past the 34 nm pad,
# and a margin) and 47 nm beside it. Chosen tracks stand at least three
# tracks apart. Lengths are in database units (1,000 per um).
if {$dbu != 1000} {
    error "trim: the grid repair expects 1000 database units per um, not $dbu"
}
set tech      [ord::get_db_tech]
set m3_reach  120
set m3_pitch  36
set m3_offset 9
set near_track_reach 57
set near_side_reach  47

proc add_m3_rect {x0 y0 x1 y1} {
    global m3_shapes
    for {set bucket [expr {$y0 / 1000}]} {$bucket <= $y1 / 1000} {incr bucket} {
        dict lappend m3_shapes $bucket [list $x0 $y0 $x1 $y1]
    }
}

proc via_m3_box {via} {
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq "M3"} {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return {}
}

# Stacks without their lower cuts
set sites {}
foreach net_name {VDD VSS} {
    set lower [dict create]
    set upper {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            set via_name [expr {$via ne "NULL" ? [$via getName] : [[$box getTechVia] getName]}]
            if {[string match VIA34* $via_name]} {
                dict set lower [$box getViaXY] 1
            } elseif {[string match VIA45* $via_name]} {
                lappend upper [list [$box getViaXY] $swire]
            }
        }
    }
    foreach item $upper {
        lassign $item xy swire
        if {![dict exists $lower $xy]} {
            lappend sites [list $net_name {*}$xy $swire]
        }
    }
}

# M3 shapes of the routed signal nets, by 1 um bands in y
set m3_shapes [dict create]
set via_boxes [dict create]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    $decoder begin $wire
    set layer ""
    set last ""
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $opcode [list \
            $odb::dbWireDecoder_PATH - \
            $odb::dbWireDecoder_SHORT {
                set layer [[$decoder getLayer] getName]
                set last ""
            } \
            $odb::dbWireDecoder_JUNCTION {
                set layer [[$decoder getLayer] getName]
                set last [$wire getCoord [$decoder getJunctionValue]]
            } \
            $odb::dbWireDecoder_POINT - \
            $odb::dbWireDecoder_POINT_EXT {
                if {$opcode == $odb::dbWireDecoder_POINT} {
                    set point [lrange [$decoder getPoint] 0 1]
                } else {
                    set point [lrange [$decoder getPoint_ext] 0 1]
                }
                if {$layer eq "M3" && $last ne ""} {
                    lassign $last xa ya
                    lassign $point xb yb
                    add_m3_rect [expr {min($xa, $xb) - 9}] [expr {min($ya, $yb) - 20}] \
                        [expr {max($xa, $xb) + 9}] [expr {max($ya, $yb) + 20}]
                }
                set last $point
            } \
            $odb::dbWireDecoder_VIA - \
            $odb::dbWireDecoder_TECH_VIA {
                if {$opcode == $odb::dbWireDecoder_VIA} {
                    set via [$decoder getVia]
                } else {
                    set via [$decoder getTechVia]
                }
                set via_name [$via getName]
                if {![dict exists $via_boxes $via_name]} {
                    dict set via_boxes $via_name [list [via_m3_box $via] \
                        [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
                }
                lassign [dict get $via_boxes $via_name] box top bottom
                if {$box ne "" && $last ne ""} {
                    lassign $last x y
                    lassign $box bx0 by0 bx1 by1
                    add_m3_rect [expr {$x + $bx0}] [expr {$y + $by0}] [expr {$x + $bx1}] [expr {$y + $by1}]
                }
                set layer [expr {$layer eq $top ? $bottom : $top}]
            } \
            $odb::dbWireDecoder_RECT {
                # A patch is taken as 120 nm square around its point.
                if {$layer eq "M3" && $last ne ""} {
                    lassign $last x y
                    add_m3_rect [expr {$x - 60}] [expr {$y - 60}] [expr {$x + 60}] [expr {$y + 60}]
                }
            } \
        ]
    }
}

# Free tracks and the new cuts
proc free_tracks {near cx cy track_reach side_reach} {
    global m3_pitch m3_offset
    set chosen {}
    set first [expr {int(ceil(($cx - 237 - $m3_offset) / double($m3_pitch)))}]
    for {set track $first} {$m3_offset + $m3_pitch * $track <= $cx + 237} {incr track} {
        set x [expr {$m3_offset + $m3_pitch * $track}]
        if {[llength $chosen] && $x - [lindex $chosen end] < 3 * $m3_pitch} {
            continue
        }
        set free 1
        foreach rect $near {
            lassign $rect rx0 ry0 rx1 ry1
            if {$rx1 <= $x - 45 || $rx0 >= $x + 45} {
                continue
            }
            if {$rx1 > $x - 27 && $rx0 < $x + 27} {
                set reach $track_reach
            } elseif {$ry0 <= $cy - $side_reach && $ry1 >= $cy + $side_reach} {
                continue
            } else {
                set reach $side_reach
            }
            if {$ry1 >= $cy - $reach && $ry0 <= $cy + $reach} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend chosen $x
        }
    }
    return $chosen
}

set via23 [$tech findVia VIA23]
set via34 [$tech findVia VIA34]
set restored_sites 0
set restored_cuts 0
set near_sites 0
set stack_report [open $report_dir/6_trim.restored w]
foreach site $sites {
    lassign $site net_name cx cy swire
    set near {}
    for {set bucket [expr {($cy - $m3_reach) / 1000}]} {$bucket <= ($cy + $m3_reach) / 1000} {incr bucket} {
        if {[dict exists $m3_shapes $bucket]} {
            lappend near {*}[dict get $m3_shapes $bucket]
        }
    }
    set chosen [free_tracks $near $cx $cy $m3_reach $m3_reach]
    set reach wide
    if {![llength $chosen]} {
        set chosen [free_tracks $near $cx $cy $near_track_reach $near_side_reach]
        set reach near
        incr near_sites [expr {[llength $chosen] > 0}]
    }
    foreach x $chosen {
        odb::dbSBox_create $swire $via23 $x $cy STRIPE
        odb::dbSBox_create $swire $via34 $x $cy STRIPE
    }
    puts $stack_report [format "%s stack at (%.3f, %.3f): %d single cuts (%s reach)" $net_name \
        [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] [llength $chosen] $reach]
    incr restored_cuts [llength $chosen]
    incr restored_sites [expr {[llength $chosen] > 0}]
}
close $stack_report
puts "trim: $restored_cuts single-cut stacks at $restored_sites of [llength $sites] grid stacks without M3 pads, $near_sites of them at the near reach"

# ----------------------------------------------------------------------------
# Save and report
# ----------------------------------------------------------------------------

save_stage 6_trim
report_stage 6_trim $repair_corners
puts $balance "\nafter the trim, on the ECO stage's extraction"
foreach corner $repair_corners {
    report_balance $balance $corner
}
close $balance
