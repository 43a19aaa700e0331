# ============================================================================
# 6_mend.tcl    Top mends on the trimmed database that need a local route
# ============================================================================

# Two sign-off items can fail at single places of the trimmed layout
# whose repair needs a local route, which the trim stage does not make:
#   - clock slew at the typical corner, at a register that stands far from
#     the leaf buffer that drives it;
#   - static drop along a rail whose grid stacks lost their M3 pads in the
#     ECO stage, where the trim stage found no free M3 track for a single
#     cut (reports/6_trim.restored).
# This stage gives each such register a clock buffer beside it, puts
# single-cut stacks back at those grid stacks by routing the blocking nets
# again around them, and routes only the nets it changed. Run top_route_10
# (runs/top_route_10.rst, sections 10 and 11) met one of each.

source flow/top/top_common.tcl
source flow/top/top_reports.tcl

# The trim stage changes no signal wire, but its database is extracted
# anew, so that the clock slew below is read on the wires that are routed
# here.
exec env EXTRACT_STAGE=6_trim openroad -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
exec env SLEW_STAGE=6_trim SLEW_SPEF=$build_dir/6_trim.spef SLEW_OUT=$report_dir/6_mend.clock_slew \
    openroad -no_init -no_splash -exit flow/top/clock_slew.tcl >@ stdout 2>@ stderr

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
# corridor's sparse leaf nets, whose sinks all lie far, are left out).
# A far register whose clock pin has more than 54 ps of slew at the
# typical corner (sign-off's limit is 60 ps), read on the trim stage's
# extraction in a session of that corner alone (flow/top/clock_slew.tcl),
# gets a clock buffer of its own beside it, fed by the leaf net, so that
# the long wire ends at a buffer input, which the clock slew limit does
# not judge (it holds at register clock pins), and the register's clock
# pin sees a short net. Every other far register is left as the tree built
# it, since each buffer delays its register's clock on paths with a few
# picoseconds to spare, and a port register's clock against the mean of
# the port registers. In run top_route_10, 15 registers were far; sign-off
# read 68.3 ps at one of them and at most 45.9 ps at every clock pin once
# that one had its buffer (runs/top_route_10.rst, sections 10 to 12),
# so the threshold lies between the two with room for the difference
# between this extraction and sign-off's.
# The register is not moved to its leaf buffer: in run top_route_10 the
# west edge was full, and legalized with every other cell held the register
# went back to its own site. Clock pins over the threshold on registers
# that are not far are listed in the report and left; sign-off judges them.
set far_sink    15.0
set far_ratio   4.0
set far_fanout  8
set slew_select 54.0
set far_buffer  BUFx4_ASAP7_75t_L

set clock_slew [dict create]
set slew_file [open $report_dir/6_mend.clock_slew]
foreach line [split [read $slew_file] \n] {
    if {$line eq ""} {
        continue
    }
    if {![regexp {^(\S+) ([0-9.]+)$} $line -> pin slew]} {
        error "mend: unparsed line in $report_dir/6_mend.clock_slew: $line"
    }
    dict set clock_slew $pin $slew
}
close $slew_file
if {![dict size $clock_slew]} {
    error "mend: no clock slew in $report_dir/6_mend.clock_slew"
}

proc pin_slew {inst iterm} {
    global clock_slew report_dir
    set name [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]
    if {![dict exists $clock_slew $name]} {
        error "mend: no clock slew of $name in $report_dir/6_mend.clock_slew"
    }
    return [dict get $clock_slew $name]
}

set far_regs {}
set far_left {}
set far_pins {}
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
            set slew [pin_slew $inst $iterm]
            lappend far_pins $iterm
            if {$slew > $slew_select} {
                lappend far_regs [list $inst $driver $distance $median $iterm $slew]
            } else {
                lappend far_left [list $inst $driver $distance $median $slew]
            }
        }
    }
}

set far_report [open $report_dir/6_mend.far_sinks w]
set far_count 0
set new_cells {}
foreach item $far_regs {
    lassign $item inst driver distance median iterm slew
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
    puts $far_report [format "%s: %.1f um from %s (median of its net %.1f um), slew %.1f ps, clock buffer %s %s" \
        [$inst getName] $distance [$driver getName] $median $slew [$buffer getName] $far_buffer]
    incr far_count
}
foreach item $far_left {
    lassign $item inst driver distance median slew
    puts $far_report [format "%s: %.1f um from %s (median of its net %.1f um), slew %.1f ps, left" \
        [$inst getName] $distance [$driver getName] $median $slew]
}
set near_over 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_flop $inst] || $iterm in $far_pins} {
            continue
        }
        set slew [pin_slew $inst $iterm]
        if {$slew > $slew_select} {
            puts $far_report [format "%s/%s: not far, slew %.1f ps, left" [$inst getName] [[$iterm getMTerm] getName] $slew]
            incr near_over
        }
    }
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
puts "mend: $far_count of [expr {$far_count + [llength $far_left]}] registers far from their leaf buffer given a clock buffer, $near_over other register clock pins over $slew_select ps left"
dict set summary far_registers $far_count
dict set summary far_left [llength $far_left]
dict set summary near_over $near_over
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
# without an access point (DRT-1231); that net is routed again too. With no
# net changed there is no detailed route, and no marker report of an
# earlier run in this build folder is counted.
file delete -force $report_dir/6_mend.drc.rpt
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
puts $report [format "far_left        %d" [dict get $summary far_left]]
puts $report [format "near_over       %d" [dict get $summary near_over]]
puts $report [format "cut_sites       %d" [dict get $summary cut_sites]]
puts $report [format "nets_rerouted   %d" [dict size $changed_nets]]
puts $report [format "drc_violations  %d" $violations]
puts $report [format "unrouted_nets   %d %s" [llength $open_nets] [lrange $open_nets 0 9]]
close $report
if {[llength $open_nets]} {
    error "mend: [llength $open_nets] signal nets have no wire: [lrange $open_nets 0 9]"
}
