# ============================================================================
# floorplan_check.tcl    Placed design against floorplan and scan targets
# ============================================================================

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------

set target_utilization         0.53
set target_top_layer(bp_engine) M6
set target_top_layer(bp_top)    M7
set target_sram_orientations   {MY R0 R0}
set target_engine_chains       4
set target_top_chains          8
set target_channel_max         12.0
set target_tap_band            10.8
set target_station_width       80.0

# The core width is rounded up to a site, which moves the utilization by
# less than this.
set utilization_tolerance      0.0025

source [file join [file dirname [info script]] scan_trace.tcl]

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

set results {}

proc report_item {item passed detail} {
    global results
    set verdict [expr {$passed ? "PASS" : "FAIL"}]
    puts [format "%-4s %-22s %s" $verdict $item $detail]
    lappend results $passed
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc first_names {names} {
    set shown [lrange $names 0 4]
    if {[llength $names] > 5} {
        lappend shown "and [expr {[llength $names] - 5}] more"
    }
    return [join $shown ", "]
}

proc layer_level {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
        error "layer $name is not in the technology"
    }
    return [$layer getRoutingLevel]
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inst_box {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc is_standard_cell {inst} {
    return [string match CORE* [[$inst getMaster] getType]]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

proc load_inputs {} {
    global env database level config_file

    if {![info exists env(CHECK_DB)]} {
        error "CHECK_DB names no database"
    }
    set database $env(CHECK_DB)
    if {![file readable $database]} {
        error "cannot read $database"
    }
    read_db $database
    set level [[ord::get_db_block] getName]

    set default_config [dict create bp_engine flow/bp_engine.cfg bp_top flow/top/bp_top.cfg]
    if {![dict exists $default_config $level]} {
        error "block $level is neither bp_engine nor bp_top"
    }
    set config_file [expr {[info exists env(CHECK_CFG)] ? $env(CHECK_CFG) : [dict get $default_config $level]}]
    if {![file readable $config_file]} {
        error "cannot read $config_file"
    }
    uplevel #0 [list source $config_file]
    puts "level $level, database $database, settings $config_file"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# The area of the synthesized cells, each flop taken as its scan twin, plus
# the SRAMs, over the core area. The netlist is the one beside the database
# unless CHECK_NETLIST names another.
proc check_utilization {} {
    global env database core_utilization target_utilization utilization_tolerance

    report_item utilization_setting [expr {abs($core_utilization - $target_utilization) < 1e-9}] \
        [format "core_utilization %.3f, target %.3f" $core_utilization $target_utilization]

    set netlist [file join [file dirname $database] 1_synth.v]
    if {[info exists env(CHECK_NETLIST)]} {
        set netlist $env(CHECK_NETLIST)
    }
    if {![file readable $netlist]} {
        error "cannot read the synthesized netlist $netlist"
    }
    set counts [dict create]
    set stream [open $netlist]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*(\w+_ASAP7_75t_\w+|fakeram\w+)\s+\S} $line -> master]} {
            dict incr counts $master
        }
    }
    close $stream

    set db   [ord::get_db]
    set area 0.0
    dict for {name count} $counts {
        if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
            set name SDFHx${drive}_ASAP7_75t_$vt
        }
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "cell $name of the netlist is not in the database's libraries"
        }
        set area [expr {$area + $count * [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set core  [[ord::get_db_block] getCoreArea]
    set value [expr {$area / ([microns [$core dx]] * [microns [$core dy]])}]
    report_item utilization [expr {abs($value - $target_utilization) <= $utilization_tolerance}] \
        [format "%.2f%% of %.2f x %.2f um with scan twins, target %.1f%%" [expr {100 * $value}] \
            [microns [$core dx]] [microns [$core dy]] [expr {100 * $target_utilization}]]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

proc check_routing_layers {} {
    global level target_top_layer min_route_layer max_route_layer
    set top    $target_top_layer($level)
    set lowest [layer_level M1]
    set limit  [layer_level $top]
    set passed [expr {[layer_level $min_route_layer] >= $lowest && [layer_level $max_route_layer] <= $limit
                      && [layer_level $min_route_layer] <= [layer_level $max_route_layer]}]
    report_item routing_layers $passed "flow routes $min_route_layer to $max_route_layer, target M1 to $top"

    set high {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $limit} {
                    lappend high "[$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    report_item pin_layers [expr {[llength $high] == 0}] \
        [expr {[llength $high] == 0 ? "every signal pin on $top or below" : [first_names $high]}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Signal pins with their placed boxes, in database units
proc signal_pins {} {
    set pins {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set boxes {}
        foreach bpin [$bterm getBPins] {
            if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
                continue
            }
            foreach box [$bpin getBoxes] {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pins [list [$bterm getName] $boxes]
    }
    return $pins
}

proc check_pin_edge {edge} {
    set die [[ord::get_db_block] getDieArea]
    set off {}
    set count 0
    foreach pin [signal_pins] {
        lassign $pin name boxes
        incr count
        set on_edge [expr {[llength $boxes] > 0}]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            switch $edge {
                south { set touches [expr {$y0 == [$die yMin]}] }
                west  { set touches [expr {$x0 == [$die xMin]}] }
            }
            set on_edge [expr {$on_edge && $touches}]
        }
        if {!$on_edge} {
            lappend off $name
        }
    }
    report_item pin_edge [expr {$count > 0 && [llength $off] == 0}] \
        [expr {[llength $off] == 0 ? "$count signal pins on the $edge edge" : "not on the $edge edge: [first_names $off]"}]
}

# The pins run west to east in the flow's order, which every copy shares.
proc check_pin_order {} {
    global engine_pin_order
    uplevel #0 {source flow/bp_engine_pins.tcl}
    set placed {}
    foreach pin [signal_pins] {
        lassign $pin name boxes
        if {[llength $boxes] > 0} {
            lassign [lindex $boxes 0] x0 y0 x1 y1
            lappend placed [list [expr {($x0 + $x1) / 2}] $name]
        }
    }
    set order {}
    foreach entry [lsort -integer -index 0 $placed] {
        lappend order [lindex $entry 1]
    }
    set passed [expr {$order eq $engine_pin_order}]
    set detail "[llength $order] pins in the order of flow/bp_engine_pins.tcl"
    if {!$passed} {
        set detail "[llength $order] placed, [llength $engine_pin_order] in the order"
        for {set index 0} {$index < max([llength $order], [llength $engine_pin_order])} {incr index} {
            if {[lindex $order $index] ne [lindex $engine_pin_order $index]} {
                append detail ", first difference at position $index: [lindex $order $index] for [lindex $engine_pin_order $index]"
                break
            }
        }
    }
    report_item pin_order $passed $detail
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# West or east, from the signal pins of a placed macro
proc pin_side {inst} {
    set box    [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set sides  {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        lappend sides [expr {([$pin xMin] + [$pin xMax]) / 2.0 < $middle ? "west" : "east"}]
    }
    return [lsort -unique $sides]
}

# Free width from a macro's pin edge to the next macro or the core edge
proc channel_in_front {inst side macros} {
    set core  [[ord::get_db_block] getCoreArea]
    set box   [$inst getBBox]
    set limit [expr {$side eq "west" ? [$core xMin] : [$core xMax]}]
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
            continue
        }
        if {$side eq "west" && [$other_box xMax] <= [$box xMin]} {
            set limit [expr {max($limit, [$other_box xMax])}]
        }
        if {$side eq "east" && [$other_box xMin] >= [$box xMax]} {
            set limit [expr {min($limit, [$other_box xMin])}]
        }
    }
    return [microns [expr {$side eq "west" ? [$box xMin] - $limit : $limit - [$box xMax]}]]
}

proc check_sram_columns {} {
    global macro_master macro_columns macro_rows macro_halo target_sram_orientations
    set macros [macros_of $macro_master]

    set columns [dict create]
    foreach inst $macros {
        dict lappend columns [[$inst getBBox] xMin] $inst
    }
    set column_x [lsort -integer [dict keys $columns]]
    set shape    {}
    foreach x $column_x {
        lappend shape [llength [dict get $columns $x]]
    }
    set expected [lrepeat $macro_columns $macro_rows]
    report_item sram_columns [expr {$shape eq $expected}] \
        "[llength $macros] $macro_master in columns of [join $shape {, }], planned $macro_columns of $macro_rows"

    set wrong {}
    foreach x $column_x orientation $target_sram_orientations {
        foreach inst [dict get $columns $x] {
            if {$orientation eq ""} {
                lappend wrong "[$inst getName] in no planned column"
            } elseif {[$inst getOrient] ne $orientation} {
                lappend wrong "[$inst getName] [$inst getOrient] for $orientation"
            }
        }
    }
    report_item sram_orientation [expr {[llength $column_x] == [llength $target_sram_orientations] && [llength $wrong] == 0}] \
        [expr {[llength $wrong] == 0 ? "columns west to east [join $target_sram_orientations {, }]" : [first_names $wrong]}]

    # A channel must hold rows besides the keep-outs on both of its sides.
    set blocked {}
    set widths  {}
    foreach inst $macros {
        set side [pin_side $inst]
        if {[llength $side] != 1} {
            lappend blocked "[$inst getName] has pins on [join $side { and }]"
            continue
        }
        set width [channel_in_front $inst $side $macros]
        lappend widths [format %.2f $width]
        if {$width <= 2 * $macro_halo} {
            lappend blocked [format "%s faces %.2f um to the %s" [$inst getName] $width $side]
        }
    }
    report_item sram_pins_face_channel [expr {[llength $blocked] == 0}] \
        [expr {[llength $blocked] == 0 ? "channels in front of the pins [join [lsort -unique -real $widths] {, }] um" : [first_names $blocked]}]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

proc check_keepouts {macros halo_x halo_y} {
    set halo_x [ord::microns_to_dbu $halo_x]
    set halo_y [ord::microns_to_dbu $halo_y]
    set zones {}
    foreach inst $macros {
        lassign [inst_box $inst] x0 y0 x1 y1
        lappend zones [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
    }
    set inside {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_standard_cell $inst]} {
            continue
        }
        set box [inst_box $inst]
        foreach zone $zones {
            if {[boxes_overlap $box $zone]} {
                lappend inside [$inst getName]
                break
            }
        }
    }
    report_item keepouts [expr {[llength $inside] == 0}] \
        [expr {[llength $inside] == 0 ? [format "no cell within %.2f x %.2f um of %d macros" [microns $halo_x] [microns $halo_y] [llength $macros]] \
                                      : "[llength $inside] cells: [first_names $inside]"}]
}

# ----------------------------------------------------------------------------
# Engine row
# ----------------------------------------------------------------------------

proc check_engine_row {engines} {
    global target_channel_max
    set rows    {}
    set facing  {}
    set entries {}
    foreach engine $engines {
        lappend rows [[$engine getBBox] yMin]
        if {[$engine getOrient] ni {R0 MY}} {
            lappend facing "[$engine getName] [$engine getOrient]"
        }
        lappend entries [list [[$engine getBBox] xMin] $engine]
    }
    report_item engine_row [expr {[llength [lsort -unique $rows]] == 1 && [llength $facing] == 0}] \
        [expr {[llength $facing] == 0 ? "[llength $engines] engines in one row, pins south" : "pins not south: [first_names $facing]"}]

    set widths {}
    set wide   {}
    set sorted [lsort -integer -index 0 $entries]
    foreach west [lrange $sorted 0 end-1] east [lrange $sorted 1 end] {
        set width [microns [expr {[[[lindex $east 1] getBBox] xMin] - [[[lindex $west 1] getBBox] xMax]}]]
        lappend widths [format %.2f $width]
        if {$width < 0 || $width > $target_channel_max} {
            lappend wide [format "%.2f um east of %s" $width [[lindex $west 1] getName]]
        }
    }
    report_item channel_width [expr {[llength $wide] == 0}] \
        [expr {[llength $wide] == 0 ? "[join [lsort -unique -real $widths] {, }] um, at most $target_channel_max" : [first_names $wide]}]

    # Plain channels hold no cells between the engines' south and north edges.
    set lowest  [lindex [lsort -integer $rows] 0]
    set highest 0
    foreach engine $engines {
        set highest [expr {max($highest, [[$engine getBBox] yMax])}]
    }
    set channels {}
    foreach west [lrange $sorted 0 end-1] east [lrange $sorted 1 end] {
        lappend channels [list [[[lindex $west 1] getBBox] xMax] $lowest [[[lindex $east 1] getBBox] xMin] $highest]
    }
    set inside {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_standard_cell $inst]} {
            continue
        }
        foreach channel $channels {
            if {[boxes_overlap [inst_box $inst] $channel]} {
                lappend inside [$inst getName]
                break
            }
        }
    }
    report_item plain_channels [expr {[llength $inside] == 0}] \
        [expr {[llength $inside] == 0 ? "no cell in [llength $channels] channels" : "[llength $inside] cells: [first_names $inside]"}]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The first stage of a synchronizer is the register named first inside an
# instance of the synchronizer wrapper, whose instance names end in sync.
proc is_first_stage {inst} {
    return [regexp {sync\.first\M} [$inst getName]]
}

proc check_scan {chain_count engines} {
    global target_engine_chains target_top_chains level scan_chains top_chains engine_chains
    set block [ord::get_db_block]

    if {$level eq "bp_engine"} {
        report_item scan_chain_setting [expr {$scan_chains == $target_engine_chains}] \
            "scan_chains $scan_chains, target $target_engine_chains"
    } else {
        report_item scan_chain_setting [expr {$top_chains == $target_top_chains && $engine_chains == $target_engine_chains}] \
            "top_chains $top_chains, engine_chains $engine_chains, targets $target_top_chains and $target_engine_chains"
    }

    # Storage cells
    set plain {}
    set scan_flops {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[is_scan_flop $inst]} {
            lappend scan_flops $inst
        } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
            lappend plain $inst
        }
    }

    # Scan enable
    set enable_net [[$block findBTerm scan_en] getNet]
    set enable_nets [dict create $enable_net 1]
    set pending [list $enable_net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $enable_nets [$output getNet]]} {
                        dict set enable_nets [$output getNet] 1
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    set loose {}
    foreach inst $scan_flops {
        set net [[$inst findITerm SE] getNet]
        if {$net eq "NULL" || ![dict exists $enable_nets $net]} {
            lappend loose [$inst getName]
        }
    }
    report_item scan_enable [expr {[llength $loose] == 0}] \
        [expr {[llength $loose] == 0 ? "every SE from scan_en" : "[llength $loose] flops: [first_names $loose]"}]

    # Chains. Engine chain k of engine e passes e + 1 plain stage flops of
    # the top on each side of the engine and no scan flop of the top, and
    # the top's own chains hold scan flops only.
    set broken  {}
    set lengths {}
    set members [dict create]
    set stages_on_chains [dict create]
    set stage_columns    [dict create]
    set repeats {}
    set endings {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        lassign [trace_chain $chain] flops blocks end error
        if {$error eq "" && $end ne "scan_out\[$chain\]"} {
            set error "ends at $end"
        }
        set chain_plain {}
        set chain_scan  {}
        foreach inst $flops {
            if {[is_scan_flop $inst]} {
                lappend chain_scan $inst
            } else {
                lappend chain_plain $inst
            }
        }
        if {$error eq "" && $level eq "bp_top"} {
            set expected {}
            set depth    0
            if {$chain < [llength $engines] * $target_engine_chains} {
                set expected [list [list [lindex $engines [expr {$chain / $target_engine_chains}]] [expr {$chain % $target_engine_chains}]]]
                set depth    [expr {$chain / $target_engine_chains + 1}]
            }
            if {[lmap entry $blocks {lrange $entry 0 1}] ne $expected} {
                set passed {}
                foreach entry $blocks {
                    lappend passed "[[lindex $entry 0] getName] chain [lindex $entry 1]"
                }
                set error "passes [expr {[llength $passed] ? [join $passed {, }] : {no engine}}]"
            } elseif {$depth > 0} {
                set inbound  [lindex $blocks 0 2]
                set outbound [expr {[llength $flops] - $inbound}]
                if {[llength $chain_scan] > 0} {
                    set error "holds [llength $chain_scan] scan flops of the top: [first_names [lmap inst $chain_scan {$inst getName}]]"
                } elseif {$inbound != $depth || $outbound != $depth} {
                    set error "$inbound inbound and $outbound outbound stages, $depth each expected"
                } else {
                    # Inbound stage j lies in column j, and outbound stage j
                    # in column depth - 1 - j.
                    foreach inst $flops column [concat [range $depth] [lreverse [range $depth]]] {
                        dict set stage_columns $inst $column
                    }
                }
            }
        }
        if {$error eq "" && ($level eq "bp_engine" || [llength $blocks] == 0) && [llength $chain_plain] > 0} {
            set error "holds [llength $chain_plain] plain flops: [first_names [lmap inst $chain_plain {$inst getName}]]"
        }
        if {$error ne ""} {
            lappend broken "chain $chain: $error"
            continue
        }
        lappend lengths [llength $flops]
        foreach inst $flops {
            if {[dict exists $members $inst] || [dict exists $stages_on_chains $inst]} {
                lappend repeats [$inst getName]
            }
            if {[is_scan_flop $inst]} {
                dict set members $inst $chain
            } else {
                dict set stages_on_chains $inst $chain
            }
        }
        if {[llength $flops] > 0 && [is_first_stage [lindex $flops end]]} {
            lappend endings "chain $chain on [[lindex $flops end] getName]"
        }
    }

    # Full scan, where the engine chains' stages count as scanned
    set unscanned {}
    foreach inst $plain {
        if {![dict exists $stages_on_chains $inst]} {
            lappend unscanned [$inst getName]
        }
    }
    set scanned "[llength $scan_flops] scan flops"
    if {$level eq "bp_top"} {
        append scanned " and [dict size $stages_on_chains] engine chain stages"
    }
    report_item full_scan [expr {[llength $unscanned] == 0 && [llength $scan_flops] > 0}] \
        [expr {[llength $unscanned] == 0 ? "$scanned, no other storage cell" : "[llength $unscanned] without scan: [first_names $unscanned]"}]

    report_item scan_chains [expr {[llength $broken] == 0}] \
        [expr {[llength $broken] == 0 ? "$chain_count chains from scan_in\[k\] to scan_out\[k\], lengths [join [lsort -unique -integer $lengths] {, }]" : [first_names $broken]}]

    set missing {}
    foreach inst $scan_flops {
        if {![dict exists $members $inst]} {
            lappend missing [$inst getName]
        }
    }
    report_item scan_membership [expr {[llength $broken] == 0 && [llength $missing] == 0 && [llength $repeats] == 0}] \
        [format "%d of %d scan flops on a chain, %d on two%s" [dict size $members] [llength $scan_flops] [llength $repeats] \
            [expr {[llength $missing] ? ", off chain: [first_names $missing]" : ""}]]

    if {$level eq "bp_top"} {
        check_scan_stages $engines $stage_columns [llength $broken]
    }

    set stages 0
    foreach inst $scan_flops {
        incr stages [is_first_stage $inst]
    }
    if {[llength $broken] > 0} {
        report_item scan_chain_ends 0 "not judged, since a chain is broken"
    } else {
        report_item scan_chain_ends [expr {[llength $endings] == 0}] \
            [expr {[llength $endings] == 0 ? "no chain ends on one of $stages synchronizer first stages" : [first_names $endings]}]
    }
}

proc range {count} {
    set values {}
    for {set value 0} {$value < $count} {incr value} {
        lappend values $value
    }
    return $values
}

# Column c holds one inbound and one outbound stage of every chain of the
# engines from c to the last, in the tap band right under engine c.
proc check_scan_stages {engines stage_columns broken} {
    global target_engine_chains target_tap_band
    if {$broken > 0} {
        report_item scan_stages 0 "not judged, since a chain is broken"
        return
    }
    set band    [ord::microns_to_dbu $target_tap_band]
    set counts  {}
    set wrong   {}
    set outside {}
    for {set column 0} {$column < [llength $engines]} {incr column} {
        set expected [expr {2 * $target_engine_chains * ([llength $engines] - $column)}]
        set engine   [[lindex $engines $column] getBBox]
        set zone     [list [$engine xMin] [expr {[$engine yMin] - $band}] [$engine xMax] [$engine yMin]]
        set count    0
        dict for {inst stage_column} $stage_columns {
            if {$stage_column != $column} {
                continue
            }
            incr count
            lassign [inst_box $inst] x0 y0 x1 y1
            lassign $zone zx0 zy0 zx1 zy1
            if {$x0 < $zx0 || $x1 > $zx1 || $y0 < $zy0 || $y1 > $zy1} {
                lappend outside [format "%s of column %d at (%.2f, %.2f)" [$inst getName] $column \
                    [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]]]
            }
        }
        lappend counts $count
        if {$count != $expected} {
            lappend wrong "column $column has $count, $expected expected"
        }
    }
    set problems [concat $wrong $outside]
    report_item scan_stages [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] == 0 ? "[join $counts {, }] stages in columns 0 to [expr {[llength $engines] - 1}], each in the [format %.1f $target_tap_band] um band under its engine" \
                                        : [first_names $problems]}]
}

# ----------------------------------------------------------------------------
# Station
# ----------------------------------------------------------------------------

# The station's registers and clock gates, whose names begin with station,
# lie in a fence at the south of the corridor, centred on the channel in
# front of engine STATION_FIRST, which is half the engine count.
proc check_station {engines} {
    global target_station_width target_tap_band
    set block  [ord::get_db_block]
    set region [$block findRegion station_region]
    if {$region eq "NULL" || [llength [$region getBoundaries]] != 1} {
        report_item station_fence 0 "no station_region with one box"
        return
    }
    set box   [lindex [$region getBoundaries] 0]
    set fence [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set first [expr {[llength $engines] / 2}]
    set channel_x [expr {([microns [[[lindex $engines $first-1] getBBox] xMax]] + [microns [[[lindex $engines $first] getBBox] xMin]]) / 2.0}]
    set problems {}
    set width  [microns [expr {[$box xMax] - [$box xMin]}]]
    set centre [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0 - $channel_x}]
    if {abs($width - $target_station_width) > 0.01} {
        lappend problems [format "fence %.2f um wide, %.1f planned" $width $target_station_width]
    }
    if {abs($centre) > 0.5} {
        lappend problems [format "fence centre %.2f um from the channel before %s" $centre [[lindex $engines $first] getName]]
    }
    if {[$box yMax] > [[[lindex $engines 0] getBBox] yMin] - [ord::microns_to_dbu $target_tap_band]} {
        lappend problems "fence reaches into the tap band"
    }

    set registers 0
    set gates     0
    set outside   {}
    foreach inst [$block getInsts] {
        if {![string match station.* [$inst getName]] || ![is_standard_cell $inst]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
            incr registers
        } elseif {[string match ICG* $master]} {
            incr gates
        } else {
            continue
        }
        lassign [inst_box $inst] x0 y0 x1 y1
        lassign $fence fx0 fy0 fx1 fy1
        if {$x0 < $fx0 || $x1 > $fx1 || $y0 < $fy0 || $y1 > $fy1} {
            lappend outside [$inst getName]
        }
    }
    if {$registers == 0} {
        lappend problems "no station register"
    }
    if {[llength $outside]} {
        lappend problems "[llength $outside] outside the fence: [first_names $outside]"
    }
    report_item station_fence [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] == 0 ? [format "%d registers and %d clock gates in %.1f um centred on the channel before %s" \
                                                  $registers $gates $width [[lindex $engines $first] getName]] \
                                        : [join $problems "; "]}]
}

# ----------------------------------------------------------------------------
# Level checks
# ----------------------------------------------------------------------------

proc check_engine {} {
    global macro_master macro_halo target_engine_chains
    check_utilization
    check_routing_layers
    check_pin_edge south
    check_pin_order
    check_sram_columns
    check_keepouts [macros_of $macro_master] $macro_halo $macro_halo
    check_scan $target_engine_chains {}
}

# Engines abut the corridor, whose tap band lies right under their pins, so
# their keep-out is only to the west and east.
proc check_top {} {
    global engine_master row_halo target_engine_chains target_top_chains
    set engines [lsort -command compare_engine_names [macros_of $engine_master]]
    if {[llength $engines] == 0} {
        error "no instance of $engine_master"
    }
    check_routing_layers
    check_pin_edge west
    check_engine_row $engines
    check_keepouts $engines $row_halo 0
    check_scan [expr {[llength $engines] * $target_engine_chains + $target_top_chains}] $engines
    check_station $engines
}

# Engines in the order of the index in their names, which is their chain order
proc compare_engine_names {a b} {
    regexp {(\d+)} [$a getName] -> index_a
    regexp {(\d+)} [$b getName] -> index_b
    return [expr {$index_a - $index_b}]
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

if {[catch {
    load_inputs
    if {$level eq "bp_engine"} {
        check_engine
    } else {
        check_top
    }
} message]} {
    puts "FAIL floorplan_check          cannot complete: $message"
    puts "FLOORPLAN FAIL"
    exit 2
}

set failures [llength [lsearch -all -exact $results 0]]
if {$failures > 0} {
    puts "FLOORPLAN FAIL $failures of [llength $results] items"
    exit 1
}
puts "FLOORPLAN PASS [llength $results] items"
exit 0
