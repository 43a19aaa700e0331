# ============================================================================
# 6_tune.tcl    Top clk_cfg balance and engine port maxima on the mended database
# ============================================================================

# Two targets are judged on the finished wires, after every routed change:
#   - Specification, section 6.1: the clk_cfg registers are clocked within
#     30 ps of the west block's clk registers at the slow and fast corners,
#     counted from each port edge.
#   - Specification, section 8.5: every engine input arrives, and every
#     engine output leaves the top, within 300 ps of the engine's mean
#     register clock in func at the slow corner.
# Every change here keeps every wire as routed: a cell changes flavour, or
# two delay buffers of the clk_cfg chain become two inverters of the same
# footprint. The mended layout is extracted first, and since no wire
# changes after that, its parasitics describe each step that is measured
# here.

source flow/top/top_common.tcl
source flow/top/top_reports.tcl

exec env EXTRACT_STAGE=6_mend openroad -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr

set ::clock_tree_built 1
load_stage 6_mend $repair_corners

set block [ord::get_db_block]
foreach corner $repair_corners {
    read_spef -corner $corner $build_dir/6_mend.spef
}
report_stage 6_tune_before $repair_corners

set balance [open $report_dir/6_tune.balance w]
puts $balance "routed, extracted (mend stage)"
foreach corner $repair_corners {
    report_balance $balance $corner
}

proc flavour {inst} {
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> vt]} {
        return ""
    }
    return $vt
}

proc set_master {inst name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "tune: no master $name"
    }
    if {[$inst getMaster] ne $master} {
        $inst swapMaster $master
    }
}

proc set_flavour {inst vt} {
    set_master $inst [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_$vt]
}

proc worst_slacks {} {
    global repair_corners
    set slacks {}
    foreach corner $repair_corners {
        lappend slacks [worst_slack -min -corner $corner] [worst_slack -max -corner $corner]
    }
    return $slacks
}

# ----------------------------------------------------------------------------
# clk_cfg balance
# ----------------------------------------------------------------------------

# The ECO stage sets the number of delay buffers in the clk_cfg chain
# before its route, on estimated parasitics for the nets it changes, and
# the trim stage sets their flavour. Here both are set once more on the
# extracted wires, by two steps that change no wire:
#   - A pair of neighbouring delay buffers (BUFx4, one driving the other)
#     becomes a pair of inverters (INVx5, the same width), which takes
#     about one buffer's delay out of the chain at each corner and keeps
#     the clock's sense. A buffer qualifies only where the inverter's A and
#     Y shapes cover every via and M1 point that the router put on the
#     buffer's pins (checked below for each cell and orientation).
#   - Delay buffers change flavour, from the port end: RVT adds delay at
#     the slow corner about three times as fast as at the fast corner, and
#     SLVT takes it away in about that ratio.
# Every mix of up to three pairs and any count of flavour changes is
# measured, and the one kept has the widest least margin among: 30 ps less
# each corner's offset, hold of the transfers between clk and clk_cfg
# less the 3 ps that the trim stage keeps, and their setup. The offset is
# that of the balance reports: the mean late clock arrival of the clk_cfg
# registers less that of the west block's clk registers, each from its
# port edge.
set offset_limit  30.0
set hold_keep     3.0
set max_pairs     3
set pair_master   INVx5

lassign [balance_pins [lindex $repair_corners 0]] config_pins west_pins

proc mean_arrival {pins corner} {
    set total 0.0
    foreach pin $pins {
        set worst ""
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) } [$path tag] -> path_corner] && $path_corner eq $corner} {
                set time [sta::time_sta_ui [$path arrival]]
                if {$worst eq "" || $time > $worst} {
                    set worst $time
                }
            }
        }
        $paths finish
        if {$worst eq ""} {
            error "tune: no $corner arrival at [get_full_name $pin]"
        }
        set total [expr {$total + $worst}]
    }
    return [expr {$total / max(1, [llength $pins])}]
}

# The west block's clock does not change here, so its mean is read once.
sta::worst_slack_cmd max
set west_mean [dict create]
foreach corner $repair_corners {
    dict set west_mean $corner [expr {[mean_arrival $west_pins $corner] - [port_arrival clk $corner]}]
}

proc offsets {} {
    global config_pins west_mean repair_corners
    sta::worst_slack_cmd max
    return [lmap corner $repair_corners {
        expr {[mean_arrival $config_pins $corner] - [port_arrival clk_cfg $corner] - [dict get $west_mean $corner]}
    }]
}

# Worst hold and setup slack of the transfers each way between the two
# clocks at each corner: a dict keyed by corner, kind and direction
proc transfer_slacks {} {
    global repair_corners
    set slacks [dict create]
    foreach corner $repair_corners {
        foreach {kind delay} {hold min setup max} {
            foreach {from to} {clk clk_cfg clk_cfg clk} {
                set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                               -path_delay $delay -scenes $corner -group_path_count 1]
                if {![llength $paths]} {
                    error "tune: no $kind path from $from to $to at the $corner corner"
                }
                dict set slacks "$corner $kind $from>$to" [get_property [lindex $paths 0] slack]
            }
        }
    }
    return $slacks
}

proc margin {offsets slacks} {
    global offset_limit hold_keep
    set margins [lmap offset $offsets {expr {$offset_limit - abs($offset)}}]
    dict for {key slack} $slacks {
        lappend margins [expr {[lindex $key 1] eq "hold" ? $slack - $hold_keep : $slack}]
    }
    return [tcl::mathfunc::min {*}$margins]
}

# The chain from the port: wire steps and delay buffers
proc chain {} {
    set elements {}
    set net [[[ord::get_db_block] findBTerm clk_cfg] getNet]
    while {1} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
        if {[llength $loads] != 1} {
            break
        }
        set inst [lindex $loads 0]
        if {![string match clk_cfg_wire_* [$inst getName]] && ![string match clk_cfg_delay_* [$inst getName]]} {
            break
        }
        lappend elements $inst
        set net [[$inst findITerm Y] getNet]
    }
    return $elements
}

# Die coordinates of a master's M1 pin shapes as placed at an instance
proc pin_boxes {inst master mterm_name} {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set width  [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    set boxes {}
    foreach mpin [[$master findMTerm $mterm_name] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] ne "M1"} {
                continue
            }
            set xs [list [$shape xMin] [$shape xMax]]
            set ys [list [$shape yMin] [$shape yMax]]
            switch $orient {
                R0   {}
                MX   {set ys [lmap y $ys {expr {$height - $y}}]}
                MY   {set xs [lmap x $xs {expr {$width - $x}}]}
                R180 {set xs [lmap x $xs {expr {$width - $x}}]; set ys [lmap y $ys {expr {$height - $y}}]}
                default {error "tune: orientation $orient of [$inst getName] is not handled"}
            }
            lappend boxes [list [expr {$x0 + min([lindex $xs 0], [lindex $xs 1])}] [expr {$y0 + min([lindex $ys 0], [lindex $ys 1])}] \
                                [expr {$x0 + max([lindex $xs 0], [lindex $xs 1])}] [expr {$y0 + max([lindex $ys 0], [lindex $ys 1])}]]
        }
    }
    return $boxes
}

# Points of a net's route on M1 or at a VIA12 inside a box
proc m1_points {net box} {
    set points {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $points
    }
    lassign $box bx0 by0 bx1 by1
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last ""
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_SHORT
            || $opcode == $odb::dbWireDecoder_JUNCTION} {
            set layer [[$decoder getLayer] getName]
            continue
        }
        set point ""
        set via ""
        if {$opcode == $odb::dbWireDecoder_POINT} {
            set point [lrange [$decoder getPoint] 0 1]
        } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint_ext] 0 1]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            set via [[$decoder getVia] getName]
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set via [[$decoder getTechVia] getName]
        }
        if {$point ne ""} {
            set last $point
            set hit [expr {$layer eq "M1"}]
        } elseif {$via ne ""} {
            set hit [string match VIA12* $via]
            set point $last
        } else {
            continue
        }
        if {$hit && $point ne ""} {
            lassign $point x y
            if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
                lappend points $point
            }
        }
    }
    return $points
}

proc inside {point boxes} {
    lassign $point x y
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# A delay buffer can become the inverter where every M1 point of its A and
# Y nets inside it lies on the inverter's shape of the same pin, and each
# pin has at least one.
proc covered {inst master} {
    set box [$inst getBBox]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach name {A Y} {
        set points [m1_points [[$inst findITerm $name] getNet] $bounds]
        if {![llength $points]} {
            return 0
        }
        set boxes [pin_boxes $inst $master $name]
        foreach point $points {
            if {![inside $point $boxes]} {
                return 0
            }
        }
    }
    return 1
}

set elements [chain]
set delay_cells [lmap inst $elements {expr {[string match clk_cfg_delay_* [$inst getName]] ? $inst : [continue]}}]
if {![llength $delay_cells]} {
    error "tune: no clk_cfg delay buffer in the routed database"
}
set original [lmap inst $delay_cells {list $inst [[$inst getMaster] getName]}]
set tune_report [open $report_dir/6_tune.clk_cfg w]

# Pairs are taken from the tree end of the chain, each of two delay buffers
# next to each other in it, both covered, up to three where the chain has
# them.
set pairs {}
for {set index [expr {[llength $elements] - 2}]} {$index >= 0 && [llength $pairs] < $max_pairs} {incr index -1} {
    set first  [lindex $elements $index]
    set second [lindex $elements [expr {$index + 1}]]
    if {![string match clk_cfg_delay_* [$first getName]] || ![string match clk_cfg_delay_* [$second getName]]} {
        continue
    }
    set fits 1
    foreach inst [list $first $second] {
        set master [[ord::get_db] findMaster ${pair_master}_ASAP7_75t_[flavour $inst]]
        if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth] || ![covered $inst $master]} {
            puts $tune_report "not covered by $pair_master: [$inst getName]"
            set fits 0
        }
    }
    if {$fits} {
        lappend pairs [list $first $second]
        incr index -1
    }
}
set paired [concat {*}$pairs]
set flavoured [lmap inst $delay_cells {expr {$inst in $paired ? [continue] : $inst}}]
puts $tune_report "pairs: [lmap pair $pairs {lmap inst $pair {$inst getName}}]"

# Pair count and signed flavour count (RVT above zero, SLVT below) from the
# state at the start
proc apply_mix {pair_count flavour_count} {
    global original pairs flavoured pair_master
    foreach entry $original {
        set_master {*}$entry
    }
    foreach pair [lrange $pairs 0 [expr {$pair_count - 1}]] {
        foreach inst $pair {
            set_master $inst ${pair_master}_ASAP7_75t_[flavour $inst]
        }
    }
    set vt [expr {$flavour_count > 0 ? "R" : "SL"}]
    foreach inst [lrange $flavoured 0 [expr {abs($flavour_count) - 1}]] {
        set_flavour $inst $vt
    }
}

puts $tune_report [format "%5s %7s %8s %8s  %-s" pairs flavour slow fast "transfer slacks (ps), least margin"]
set best ""
set start_margin ""
for {set pair_count 0} {$pair_count <= [llength $pairs]} {incr pair_count} {
    foreach sign {1 -1} {
        for {set count 0} {$count <= [llength $flavoured]} {incr count} {
            if {$count == 0 && $sign < 0} {
                continue
            }
            set flavour_count [expr {$sign * $count}]
            apply_mix $pair_count $flavour_count
            set offsets [offsets]
            set slacks  [transfer_slacks]
            set least   [margin $offsets $slacks]
            if {$pair_count == 0 && $flavour_count == 0} {
                set start_margin $least
                set start_offsets $offsets
            }
            puts $tune_report [format "%5d %7d %8.1f %8.1f  %s  margin %.1f" $pair_count $flavour_count {*}$offsets \
                [join [lmap {key slack} $slacks {format "%s %.1f" [string map {" " :} $key] $slack}] ", "] $least]
            if {$best eq "" || $least > [lindex $best 0] + 0.5} {
                set best [list $least $pair_count $flavour_count $offsets]
            }
            # Further flavour changes only move the offsets further out.
            if {abs([lindex $offsets 0]) > $offset_limit + 40.0 || abs([lindex $offsets 1]) > $offset_limit + 40.0} {
                break
            }
        }
    }
}
lassign $best best_margin best_pairs best_flavours best_offsets
apply_mix $best_pairs $best_flavours
lassign [offsets] slow_offset fast_offset
puts $tune_report [format "kept: %d pairs, flavour count %d; offset %.1f / %.1f ps (slow / fast), least margin %.1f ps (at the start %.1f / %.1f ps, %.1f ps)" \
    $best_pairs $best_flavours $slow_offset $fast_offset $best_margin {*}$start_offsets $start_margin]
close $tune_report
puts [format "tune: clk_cfg with %d inverter pairs and flavour count %d: offset %.1f / %.1f ps (slow / fast), least margin %.1f ps" \
    $best_pairs $best_flavours $slow_offset $fast_offset $best_margin]
if {abs($slow_offset) > $offset_limit || abs($fast_offset) > $offset_limit} {
    puts "tune: the clk_cfg offset stays outside $offset_limit ps"
}

# ----------------------------------------------------------------------------
# Engine port maxima
# ----------------------------------------------------------------------------

# The ECO stage holds each engine pin inside its 300 ps maximum before its
# route, and the trim stage makes the driver of an engine input with over
# 200 ps of slew SLVT. Neither sees a slow stage earlier on the routed
# path, such as a tap register that drives both an inverter at the pin and
# a scan load far from each other (runs/top_route_10.rst, section 14).
# Here every engine pin is measured on the extracted wires, and where less
# than 20 ps of the maximum is left at the slow corner, the cells of its
# worst path on the top's side (from the launching register to an input
# pin, or from an output pin to the capturing register) become SLVT, which
# keeps their footprint and wires. The change is undone if hold at either
# corner falls below the 3 ps that the trim stage keeps, or below where it
# was, or setup falls.
#
# The engine's mean register clock is its clock pin's arrival, midway
# between early and late, plus the midpoint of the engine's minimum and
# maximum clock tree paths from its timing model, as in the ECO stage.
# This measure reads each engine's inputs 0 to 6 ps later than flat
# timing does, whose latency is the mean of the engine's own registers and
# whose port buffer sees the slew at the pin (runs/top_route_10.rst,
# section 14), so a pin it finds inside the maximum with 20 ps left lies
# inside it in flat timing too.
set budget_max    300.0
set budget_period 937.5
set budget_keep   20.0
set budget_corner [lindex $repair_corners 0]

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

proc engine_mean {name corner} {
    set insertion [expr {([engine_tree_path $corner min] + [engine_tree_path $corner max]) / 2.0}]
    sta::worst_slack_cmd max
    set pin   [get_pins $name/clk]
    set early [clock_pin_arrival $pin $corner min]
    set late  [clock_pin_arrival $pin $corner max]
    if {$early eq "" || $late eq ""} {
        error "tune: no clock arrival at $name/clk at the $corner corner"
    }
    return [expr {($early + $late) / 2.0 + $insertion}]
}

# The figure that the maximum bounds at one pin, and the output pins of the
# top's cells on its worst path there: {figure {pins}}, or {} where no
# path passes
proc port_figure {pin direction mean corner} {
    global budget_period
    set name [get_full_name $pin]
    if {$direction eq "input"} {
        set paths [find_timing_paths -to $pin -path_delay max -scenes $corner -group_path_count 1]
    } else {
        set paths [find_timing_paths -through $pin -path_delay max -scenes $corner -group_path_count 1]
    }
    if {![llength $paths]} {
        return {}
    }
    set path   [lindex $paths 0]
    set slack  [get_property $path slack]
    set figure ""
    set pins   {}
    set after  0
    foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        if {[get_full_name $point_pin] eq $name} {
            if {$direction eq "input"} {
                set figure [expr {[get_property $point arrival] - $mean}]
                break
            }
            set figure [expr {$mean + $budget_period - ([get_property $point arrival] + $slack)}]
            set after 1
            continue
        }
        if {[get_property $point_pin direction] eq "output" && ($direction eq "input" || $after)} {
            lappend pins $point_pin
        }
    }
    if {$figure eq ""} {
        return {}
    }
    return [list $figure $pins]
}

proc path_cells {pins} {
    set cells {}
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {![string match *dbITerm* $iterm]} {
            continue
        }
        set inst [$iterm getInst]
        set net  [$iterm getNet]
        if {[[$inst getMaster] isBlock] || $net eq "NULL" || [$net getSigType] eq "CLOCK"
            || [string match clk* [$inst getName]] || [string match clock_* [$inst getName]]
            || [flavour $inst] ni {R L} || $inst in $cells} {
            continue
        }
        lappend cells $inst
    }
    return $cells
}

set port_report [open $report_dir/6_tune.engine_ports w]
lassign [worst_slacks] hold_slow0 setup_slow0 hold_fast0 setup_fast0
set swapped 0
set mended  0
set left_over {}
foreach engine [find_engines] {
    set name [string map {\\ ""} [$engine getName]]
    set mean [engine_mean $name $budget_corner]
    foreach iterm [$engine getITerms] {
        set net [$iterm getNet]
        set port [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $port eq "clk"} {
            continue
        }
        set direction [expr {[$iterm isInputSignal] ? "input" : "output"}]
        set pin [get_pins $name/$port]
        set measured [port_figure $pin $direction $mean $budget_corner]
        if {![llength $measured]} {
            continue
        }
        lassign $measured figure pins
        if {$figure <= $budget_max - $budget_keep} {
            continue
        }
        set cells [path_cells $pins]
        set undo  [lmap inst $cells {list $inst [flavour $inst]}]
        lassign [worst_slacks] hold_slow setup_slow hold_fast setup_fast
        foreach inst $cells {
            set_flavour $inst SL
        }
        lassign [worst_slacks] new_hold_slow new_setup_slow new_hold_fast new_setup_fast
        set after [lindex [port_figure $pin $direction $mean $budget_corner] 0]
        set verdict "kept"
        if {$new_hold_slow < min($hold_slow, 3.0) || $new_hold_fast < min($hold_fast, 3.0)
            || $new_setup_slow < $setup_slow - 0.5 || $new_setup_fast < $setup_fast - 0.5 || $after >= $figure} {
            foreach entry $undo {
                set_flavour {*}$entry
            }
            set verdict [format "undone: hold %.1f / %.1f ps, setup %.1f / %.1f ps" \
                $new_hold_slow $new_hold_fast $new_setup_slow $new_setup_fast]
            set after $figure
        } else {
            incr swapped [llength $cells]
            incr mended
        }
        if {$after > $budget_max} {
            lappend left_over $name/$port
        }
        puts $port_report [format "%-44s %-6s %7.1f ps to %7.1f ps, %d cells to SLVT (%s): %s" $name/$port $direction \
            $figure $after [llength $cells] [join [lmap inst $cells {[$inst getMaster] getName}] " "] $verdict]
    }
}
lassign [worst_slacks] hold_slow setup_slow hold_fast setup_fast
puts $port_report [format "end: %d pins mended, %d cells to SLVT, %d pins over %.0f ps; hold %.1f / %.1f ps, setup %.1f / %.1f ps (slow / fast)" \
    $mended $swapped [llength $left_over] $budget_max $hold_slow $hold_fast $setup_slow $setup_fast]
close $port_report
puts [format "tune: %d engine pins mended with %d cells to SLVT, %d over %.0f ps (%s); hold %.1f / %.1f ps, setup %.1f / %.1f ps (slow / fast)" \
    $mended $swapped [llength $left_over] $budget_max $left_over $hold_slow $hold_fast $setup_slow $setup_fast]

# ----------------------------------------------------------------------------
# Save and report
# ----------------------------------------------------------------------------

save_stage 6_tune
report_stage 6_tune $repair_corners
puts $balance "\nafter the tune, on the mend stage's extraction"
foreach corner $repair_corners {
    report_balance $balance $corner
}
close $balance
