# ============================================================================
# 6_mend.tcl    Top mends on the trimmed database that need a local route
# ============================================================================

# Sign-off of the trimmed layout of run top_route_10 (run top_signoff_11)
# failed two items, each at one place of the west block:
#   - clock slew at the typical corner: loader.read_data[66] at 68.3 ps
#     against 60 ps, the only pin over. The register (an SDFHx2 after
#     repair) stands 22 um east of its leaf buffer, whose 19 other sinks
#     lie within 5 um of it.
#   - static drop on VDD: 2.41% against 2.25%, along the rail at
#     y = 49.41 um from x = 1 to 10 um. That rail's grid stacks at the two
#     western straps lost their M3 pads in the ECO stage and the trim found
#     no free M3 track for a single cut at either, so the rail is fed from
#     the third strap, 18 um from its west end.
# Both need routed changes, which the trim stage does not make. This stage
# gives that register a clock buffer beside it, puts single-cut stacks
# back where the trim found no free track by routing the blocking nets
# again around them, and routes only the nets it changed.

source flow/top/top_common.tcl
source flow/top/top_reports.tcl

set ::clock_tree_built 1
load_stage 6_trim $repair_corners

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
if {$dbu != 1000} {
    error "mend: the grid repair expects 1000 database units per um, not $dbu"
}
set summary [dict create]
set changed_nets [dict create]

proc mark_net {net} {
    global changed_nets
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed_nets [$net getName] $net
    }
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Registers far from their leaf buffer
# ----------------------------------------------------------------------------

# A register counts as far when its clock pin lies more than 15 um from
# the leaf buffer that drives it and more than four times the median
# distance of that net's sinks, on a leaf net of eight sinks or more (the
# corridor's sparse leaf nets, whose sinks all lie far, are left out). In
# this layout 15 registers are far; sign-off read one of them over the
# slew limit, and only that one is changed, since each change delays the
# register's clock on paths with a few picoseconds to spare.
# The register cannot move to its leaf buffer: the west edge is full, and
# legalized with every other cell held it went back to its own site
# (22.2 um). Every leaf buffer of its clock stands within 6 um of the west
# edge. It therefore gets a clock buffer of its own beside it, fed by the
# leaf net, so that the long wire ends at a buffer input, which the clock
# slew limit does not judge (it holds at register clock pins), and the
# register's clock pin sees a short net.
set far_sink   15.0
set far_ratio  4.0
set far_fanout 8
set far_named  [list {loader.read_data[66]$_DFF_P_}]
set far_buffer BUFx4_ASAP7_75t_L
set far_regs {}
set far_left {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        continue
    }
    lassign [inst_center $driver] dx dy
    set sinks {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $driver || ![$iterm isInputSignal]} {
            continue
        }
        lassign [inst_center $inst] x y
        lappend sinks [list [expr {abs($x - $dx) + abs($y - $dy)}] $inst $iterm]
    }
    if {[llength $sinks] < $far_fanout} {
        continue
    }
    set sinks [lsort -real -index 0 $sinks]
    set median [lindex $sinks [expr {[llength $sinks] / 2}] 0]
    foreach sink $sinks {
        lassign $sink distance inst iterm
        if {$distance > $far_sink && $distance > $far_ratio * $median && [is_flop $inst]} {
            if {[string map {\\ ""} [$inst getName]] in $far_named} {
                lappend far_regs [list $inst $driver $distance $median $iterm]
            } else {
                lappend far_left [list $inst $driver $distance $median]
            }
        }
    }
}
if {[llength $far_regs] != [llength $far_named]} {
    error "mend: [llength $far_regs] of the [llength $far_named] named registers found far from their leaf buffer"
}

set far_report [open $report_dir/6_mend.far_sinks w]
set far_count 0
set new_cells {}
foreach item $far_regs {
    lassign $item inst driver distance median iterm
    set leaf_net [$iterm getNet]
    lassign [inst_center $inst] x y
    set buffer_name clock_far_$far_count
    set clock_pin [get_pins [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]]
    insert_buffer -buffer_cell $far_buffer -load_pins $clock_pin \
        -location [list $x $y] -buffer_name $buffer_name -net_name clock_far_net_$far_count
    set buffer [$block findInst $buffer_name]
    if {$buffer eq "NULL"} {
        set buffer [lindex [lsort [lmap i [$block getInsts] {expr {[string match ${buffer_name}* [$i getName]] ? $i : [continue]}}]] 0]
    }
    if {$buffer eq "" || $buffer eq "NULL"} {
        error "mend: no clock buffer inserted for [$inst getName]"
    }
    set new_net [[$buffer findITerm Y] getNet]
    $new_net setSigType CLOCK
    lappend new_cells $buffer
    mark_net $leaf_net
    mark_net $new_net
    puts $far_report [format "%s: %.1f um from %s (median of its net %.1f um), clock buffer %s %s" \
        [$inst getName] $distance [$driver getName] $median [$buffer getName] $far_buffer]
    incr far_count
}
foreach item $far_left {
    lassign $item inst driver distance median
    puts $far_report [format "%s: %.1f um from %s (median of its net %.1f um), left" \
        [$inst getName] $distance [$driver getName] $median]
}

# The new buffers are legalized with every other cell held.
foreach inst [$block getInsts] {
    if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
if {[llength $new_cells]} {
    detailed_placement -max_displacement {40 20}
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
foreach buffer $new_cells {
    lassign [inst_center $buffer] bx by
    puts $far_report [format "%s legalized at (%.2f, %.2f)" [$buffer getName] $bx $by]
}
close $far_report
puts "mend: $far_count registers far from their leaf buffer given a clock buffer"
dict set summary far_registers $far_count
check_placement -verbose

# ----------------------------------------------------------------------------
# Grid stacks left without a cut
# ----------------------------------------------------------------------------

# The trim stage lists each grid stack that lost its M3 pad and the single
# cuts it put back (reports/6_trim.restored). At a stack with none, every
# signal net with an M3 shape within 150 nm across and 200 nm along of the
# M3 track nearest the stack loses its wires, the tech LEF's VIA23 and
# VIA34 go on that track at the rail, and the detailed route below routes
# those nets again around them. The track grid and the cut are those of the
# trim stage (M3 pitch 36 nm, offset 9 nm).
set m3_pitch  36
set m3_offset 9
set clear_x   150
set clear_y   200

set sites {}
set restored [open $report_dir/6_trim.restored]
foreach line [split [read $restored] \n] {
    if {[regexp {^(VDD|VSS) stack at \(([-0-9.]+), ([-0-9.]+)\): 0 single cuts} $line -> net_name x y]} {
        set cx [expr {round($x * $dbu)}]
        set cy [expr {round($y * $dbu)}]
        set track [expr {round(($cx - $m3_offset) / double($m3_pitch))}]
        lappend sites [list $net_name $cx $cy [expr {$m3_offset + $m3_pitch * $track}]]
    }
}
close $restored

proc via_m3_box {via} {
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq "M3"} {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return {}
}

proc near_site {x0 y0 x1 y1} {
    global sites clear_x clear_y
    foreach site $sites {
        lassign $site net_name cx cy tx
        if {$x1 >= $tx - $clear_x && $x0 <= $tx + $clear_x && $y1 >= $cy - $clear_y && $y0 <= $cy + $clear_y} {
            return 1
        }
    }
    return 0
}

# Signal nets with an M3 shape at a site
set blocking [dict create]
set decoder [odb::dbWireDecoder]
set via_boxes [dict create]
foreach net [$block getNets] {
    if {![llength $sites] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    $decoder begin $wire
    set layer ""
    set last ""
    set hit 0
    while {!$hit && [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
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
                    set hit [near_site [expr {min($xa, $xb) - 9}] [expr {min($ya, $yb) - 20}] \
                        [expr {max($xa, $xb) + 9}] [expr {max($ya, $yb) + 20}]]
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
                    set hit [near_site [expr {$x + $bx0}] [expr {$y + $by0}] [expr {$x + $bx1}] [expr {$y + $by1}]]
                }
                set layer [expr {$layer eq $top ? $bottom : $top}]
            } \
            $odb::dbWireDecoder_RECT {
                if {$layer eq "M3" && $last ne ""} {
                    lassign $last x y
                    set hit [near_site [expr {$x - 60}] [expr {$y - 60}] [expr {$x + 60}] [expr {$y + 60}]]
                }
            } \
        ]
    }
    if {$hit} {
        dict set blocking [$net getName] $net
    }
}

# The cuts go on the stack's own special wire, the one that holds its
# M4-M5 cut.
set via23 [[ord::get_db_tech] findVia VIA23]
set via34 [[ord::get_db_tech] findVia VIA34]
set site_report [open $report_dir/6_mend.stacks w]
set cut_sites 0
foreach site $sites {
    lassign $site net_name cx cy tx
    set owner ""
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] && [$box getViaXY] eq [list $cx $cy]} {
                set owner $swire
                break
            }
        }
        if {$owner ne ""} {
            break
        }
    }
    if {$owner eq ""} {
        error "mend: no grid stack of $net_name at ($cx, $cy)"
    }
    odb::dbSBox_create $owner $via23 $tx $cy STRIPE
    odb::dbSBox_create $owner $via34 $tx $cy STRIPE
    incr cut_sites
    puts $site_report [format "%s stack at (%.3f, %.3f): single cut on the track at x %.3f" \
        $net_name [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] [expr {$tx / double($dbu)}]]
}
dict for {name net} $blocking {
    puts $site_report "rerouted: $name"
    mark_net $net
}
close $site_report
puts "mend: single cuts at $cut_sites grid stacks, [dict size $blocking] signal nets routed again around them"
dict set summary cut_sites $cut_sites

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

connect_supplies
dict for {name net} $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "mend: wires of [dict size $changed_nets] signal nets destroyed"
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/6_mend.congestion.rpt

# As in the ECO stage, the router can stop on a pin of an untouched net
# without an access point (DRT-1231); that net is routed again too.
if {[dict size $changed_nets]} {
    for {set attempt 0} {1} {incr attempt} {
        if {![catch {detailed_route -output_drc $report_dir/6_mend.drc.rpt -verbose 1 \
                         -droute_end_iter 6} message]} {
            break
        }
        set log [open $build_dir/logs/6_mend.log]
        set text [read $log]
        close $log
        set found [regexp -all -inline {Pin (\S+) does not have access point} $text]
        if {$attempt >= 8 || ![llength $found]} {
            error $message
        }
        set pin_name  [lindex $found end]
        set slash     [string last / $pin_name]
        set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
        set inst      [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ ""} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "mend: no instance $inst_name for the pin without access"
        }
        set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
        puts "mend: rerouting [$net getName] for $pin_name"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# ----------------------------------------------------------------------------
# Save and report
# ----------------------------------------------------------------------------

save_stage 6_mend

set open_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        lappend open_nets [$net getName]
    }
}
set violations 0
if {[file exists $report_dir/6_mend.drc.rpt]} {
    set violations [regexp -all -line {^\s*violation type:} [read [open $report_dir/6_mend.drc.rpt]]]
}
set report [open $report_dir/6_mend.summary w]
puts $report [format "far_registers   %d" [dict get $summary far_registers]]
puts $report [format "cut_sites       %d" [dict get $summary cut_sites]]
puts $report [format "nets_rerouted   %d" [dict size $changed_nets]]
puts $report [format "drc_violations  %d" $violations]
puts $report [format "unrouted_nets   %d %s" [llength $open_nets] [lrange $open_nets 0 9]]
close $report
if {[llength $open_nets]} {
    error "mend: [llength $open_nets] signal nets have no wire: [lrange $open_nets 0 9]"
}
