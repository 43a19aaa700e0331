# ============================================================================
# top_reports.tcl    Clock balance and timing reports of the top
# ============================================================================

# Late rising arrival of a clock at its own port, in ps, at one corner. It is
# the clock's source latency, the chip's share of any offset between the
# clocks, and the balance below counts from it.
proc port_arrival {clock corner} {
    set vertex [lindex [[sta::get_port_pin [get_ports $clock]] vertices] 0]
    set worst  ""
    set paths  [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock} [$path tag] -> path_corner path_clock]
            && $path_corner eq $corner && $path_clock eq $clock} {
            set time [sta::time_sta_ui [$path arrival]]
            if {$worst eq "" || $time > $worst} {
                set worst $time
            }
        }
    }
    $paths finish
    if {$worst eq ""} {
        error "no arrival of $clock at its port at corner $corner"
    }
    return $worst
}

# Late rising clock arrival at every register clock pin, in ps from the
# clock's port edge, as a list of {instance master clock arrival x y} at one
# corner, with database names
proc register_arrivals {corner} {
    # Arrivals are found only once timing is up to date.
    sta::worst_slack_cmd max
    set sources [dict create clk [port_arrival clk $corner] clk_cfg [port_arrival clk_cfg $corner]]
    set arrivals {}
    foreach pin [sta::all_registers -clock_pins] {
        set inst   [$pin instance]
        set vertex [lindex [$pin vertices] 0]
        set found  {}
        set paths  [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner clock]} {
                continue
            }
            if {$path_corner ne $corner} {
                continue
            }
            set time [expr {[sta::time_sta_ui [$path arrival]] - [dict get $sources $clock]}]
            if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
                dict set found $clock $time
            }
        }
        $paths finish
        set db_inst [sta::sta_to_db_inst $inst]
        lassign [inst_center $db_inst] x y
        dict for {clock time} $found {
            lappend arrivals [list [$db_inst getName] [[$inst cell] name] $clock $time $x $y]
        }
    }
    return $arrivals
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc mean {values} {
    if {![llength $values]} {
        return 0.0
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Register arrivals of one clock, the engines aside; with west set, only
# those in the west block
proc clock_arrivals {arrivals clock {west 0}} {
    global engine_master west_width row_halo corridor_top
    set times {}
    foreach entry $arrivals {
        lassign $entry name master entry_clock time x y
        if {$entry_clock ne $clock || $master eq $engine_master} {
            continue
        }
        if {$west && ($x >= $west_width - $row_halo || $y < $corridor_top)} {
            continue
        }
        lappend times $time
    }
    return $times
}

# Insertion delay of the engine's registers behind its clock pin, from the
# timing model at one corner, in ps
proc engine_insertion {corner} {
    set text  [read [open [engine_liberty $corner]]]
    set start [string first "max_clock_tree_path" $text]
    if {$start < 0 || ![regexp -start $start {values\("([^",]*)} $text -> value]} {
        error "no max_clock_tree_path in [engine_liberty $corner]"
    }
    return [expr {$value * [engine_time_unit $text]}]
}

proc engine_time_unit {text} {
    if {![regexp {time_unit\s*:\s*"1(\w+)"} $text -> unit]} {
        error "no time unit in the engine's timing model"
    }
    return [dict get {ps 1.0 ns 1000.0} $unit]
}

# Clock balance of one corner: the west block's clk and clk_cfg registers,
# and each engine's taps against its pin arrival plus its own insertion
proc report_balance {file corner} {
    global engine_master
    set arrivals  [register_arrivals $corner]
    set main_west [clock_arrivals $arrivals clk 1]
    set config    [clock_arrivals $arrivals clk_cfg]
    set main_all  [clock_arrivals $arrivals clk]
    puts $file [format "corner %s" $corner]
    puts $file [format "  clk      registers %5d  mean %7.1f  min %7.1f  max %7.1f" [llength $main_all] \
        [mean $main_all] [tcl::mathfunc::min {*}$main_all] [tcl::mathfunc::max {*}$main_all]]
    puts $file [format "  clk      west block %4d  mean %7.1f" [llength $main_west] [mean $main_west]]
    puts $file [format "  clk_cfg  registers %5d  mean %7.1f  min %7.1f  max %7.1f  offset %6.1f" [llength $config] \
        [mean $config] [tcl::mathfunc::min {*}$config] [tcl::mathfunc::max {*}$config] \
        [expr {[mean $config] - [mean $main_west]}]]

    set insertion [engine_insertion $corner]
    foreach engine [find_engines] {
        set name [$engine getName]
        set taps {}
        foreach tap [find_taps $engine] {
            if {[is_flop $tap]} {
                lappend taps [$tap getName]
            }
        }
        set tap_times {}
        set pin_time  ""
        foreach entry $arrivals {
            lassign $entry inst master clock time
            if {$clock ne "clk"} {
                continue
            }
            if {$inst eq $name} {
                set pin_time $time
            } elseif {$inst in $taps} {
                lappend tap_times $time
            }
        }
        if {$pin_time eq ""} {
            error "no clock arrival at $name"
        }
        puts $file [format "  %-26s taps %4d  mean %7.1f  pin %7.1f  insertion %6.1f  offset %6.1f" $name \
            [llength $tap_times] [mean $tap_times] $pin_time $insertion \
            [expr {$pin_time + $insertion - [mean $tap_times]}]]
    }
}

# Clock pins of the clk_cfg registers and of the west block's clk
# registers, for the balance below
proc balance_pins {corner} {
    global west_width row_halo corridor_top
    sta::worst_slack_cmd max
    set config {}
    set west   {}
    foreach pin [sta::all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set clocks {}
        set vertex [lindex [$pin vertices] 0]
        set paths  [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^} [[$paths next] tag] -> path_corner clock] && $path_corner eq $corner} {
                lappend clocks $clock
            }
        }
        $paths finish
        lassign [inst_center $inst] x y
        if {"clk_cfg" in $clocks} {
            lappend config $pin
        } elseif {"clk" in $clocks && $x < $west_width - $row_halo && $y >= $corridor_top} {
            lappend west $pin
        }
    }
    return [list $config $west]
}

# Mean late arrival at the clk_cfg registers less that at the west block's
# clk registers, each from its port edge; arrivals are updated
# incrementally, so this is quick after a few buffers change.
proc pin_offset {config west} {
    set sums {}
    foreach clock {clk_cfg clk} {
        lappend sources [get_property [sta::get_port_pin [get_ports $clock]] arrival_max_rise]
    }
    foreach pins [list $config $west] {
        set total 0.0
        foreach pin $pins {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
        }
        lappend sums [expr {$total / max(1, [llength $pins])}]
    }
    return [expr {[lindex $sums 0] - [lindex $sources 0] - [lindex $sums 1] + [lindex $sources 1]}]
}

# Mean late arrival at the clk_cfg registers less that at a sample of the
# west block's clk registers, each from its port edge, at one corner
proc corner_offset {config west corner} {
    set means {}
    foreach pins [list $config $west] {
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
            set total [expr {$total + $worst}]
        }
        lappend means [expr {$total / max(1, [llength $pins])}]
    }
    set source [expr {[port_arrival clk_cfg $corner] - [port_arrival clk $corner]}]
    return [expr {[lindex $means 0] - [lindex $means 1] - $source}]
}

proc report_stage {stage corners} {
    global report_dir
    set block  [ord::get_db_block]
    set report [open $report_dir/$stage.summary w]
    foreach corner $corners {
        puts $report [format "%-5s setup_wns_ps %8.1f  setup_tns_ps %10.1f  hold_wns_ps %8.1f  hold_tns_ps %10.1f" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    puts $report [format "instances   %d" [llength [$block getInsts]]]
    close $report

    foreach corner $corners {
        report_checks -path_delay max -scenes $corner -group_path_count 20 -format full_clock_expanded \
            -fields {slew cap input_pins fanout} -digits 1 > $report_dir/$stage.setup_$corner.rpt
        report_checks -path_delay min -scenes $corner -group_path_count 20 -format full_clock_expanded \
            -fields {slew cap input_pins fanout} -digits 1 > $report_dir/$stage.hold_$corner.rpt
    }
    report_cell_usage -verbose -file $report_dir/$stage.cells.rpt
}

# Standard-cell area over row area west of the engines, in percent
proc west_utilization {} {
    global west_width
    set block [ord::get_db_block]
    set edge  [ord::microns_to_dbu $west_width]
    set rows  0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set width [expr {min([$box xMax], $edge) - [$box xMin]}]
        if {$width > 0} {
            set rows [expr {$rows + double($width) * [$box dy]}]
        }
    }
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < $edge} {
            set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    if {$rows == 0.0} {
        error "no rows west of $west_width um"
    }
    return [expr {100.0 * $cells / $rows}]
}
