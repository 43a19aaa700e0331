# ============================================================================
# flat_timing.tcl    Flat timing of the top with every engine copy
# ============================================================================

source flow/platform.tcl

set mode       $::env(MODE)
set corner     $::env(CORNER)
set out_dir    $::env(FLAT_OUT)
set sdc_dir    $::env(SDC_DIR)
set flow_vts   {L SL R}
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

# One corner a session, as in sign-off.
suppress_msg 1212
foreach file [concat [cell_liberty $corner $flow_vts] [macro_liberty fakeram_256x64]] {
    read_liberty $file
}

read_verilog $::env(ENGINE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design bp_top

set engines {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "bp_engine"} {
        lappend engines [get_full_name $cell]
    }
}
if {![llength $engines]} {
    error "no bp_engine instance in $::env(TOP_NETLIST)"
}

read_spef $::env(TOP_SPEF)
foreach engine $engines {
    read_spef -path $engine $::env(ENGINE_SPEF)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The top's port budgets count from the mean arrival at the top's own
# registers, as in its sign-off run, where the engines are macros. The
# mode's SDC is read from a copy that narrows the mean to those registers.
set ::clock_tree_built 1
set ::flat_engines     $engines
set sdc_in  [open $sdc_dir/bp_top_$mode.sdc]
set sdc_out [open $out_dir/bp_top_$mode.sdc w]
set narrowed 0
foreach line [split [read $sdc_in] "\n"] {
    puts $sdc_out $line
    if {[regexp {^source /opt/signoff/sdc.tcl} $line]} {
        puts $sdc_out "source checks/flat_timing_mean.tcl"
        set narrowed 1
    }
}
close $sdc_in
close $sdc_out
if {!$narrowed} {
    error "$sdc_dir/bp_top_$mode.sdc does not source the sign-off SDC procedures"
}
read_sdc $out_dir/bp_top_$mode.sdc

# With a case constant of 1 on the SE pin of an ICGx1, sta 3.1.0 carries no
# clock through the gate, so every gated register of both levels would
# launch and capture nothing in shift mode. The constant is moved from the
# scan_en port to the SE pins of the scan flops, where it selects SI, and
# scan_en is still taken as held at 1 and left untimed.
set held_ports {}
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
    dict set held_ports scan_en 1
    set enables {}
    foreach cell [get_cells -hierarchical *] {
        if {[string match SDF* [get_property $cell ref_name]]} {
            lappend enables [get_pins -of_objects $cell -filter "name == SE"]
        }
    }
    set_case_analysis 1 $enables
}

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------

set report [open $out_dir/summary.txt w]
puts $report [format "mode %s corner %s engines %d" $mode $corner [llength $engines]]
puts $report [format "setup_wns_ps %.1f setup_tns_ps %.1f" [worst_slack -max] [total_negative_slack -max]]
puts $report [format "hold_wns_ps %.1f hold_tns_ps %.1f" [worst_slack -min] [total_negative_slack -min]]

report_checks -path_delay max -group_path_count 20 -format end > $out_dir/setup_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out_dir/hold_endpoints.rpt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/setup_worst.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/hold_worst.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

# ----------------------------------------------------------------------------
# Engine boundaries
# ----------------------------------------------------------------------------

# Each engine port meets a port buffer just inside the engine, so the
# buffer's input stands for an input port and its output for an output port.
# The budgets are taken from the arrival and the required time there,
# against the mean clock arrival at that engine's own registers, midway
# between early and late as in the sign-off SDC procedures.
proc engine_latency {engine} {
    set times {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[string first "$engine/" [get_full_name $pin]] != 0} {
            continue
        }
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64"} {
            continue
        }
        set late  [pin_value $pin arrival_max_rise]
        set early [pin_value $pin arrival_min_rise]
        if {$late ne "" && $early ne ""} {
            lappend times [expr {($late + $early) / 2.0}]
        }
    }
    if {![llength $times]} {
        error "no register clock pins in $engine"
    }
    return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

proc worst {values side} {
    if {![llength $values]} {
        return "-"
    }
    return [format %.1f [tcl::mathfunc::$side {*}$values]]
}

# A pin's property in ps, or nothing where no path passes the pin
proc pin_value {pin property} {
    set value [get_property $pin $property]
    if {$value eq "" || [string match *INF* $value]} {
        return ""
    }
    return $value
}

proc pin_extreme {pin side properties} {
    set values {}
    foreach property $properties {
        set value [pin_value $pin $property]
        if {$value ne ""} {
            lappend values $value
        }
    }
    if {![llength $values]} {
        return ""
    }
    return [tcl::mathfunc::$side {*}$values]
}

# Uncertainty as the mode's SDC gives it
set sdc_text [read [open $sdc_dir/bp_top_$mode.sdc]]
if {![regexp {set_clock_uncertainty -setup (\S+)} $sdc_text -> uncertainty_setup]
    || ![regexp {set_clock_uncertainty -hold\s+(\S+)} $sdc_text -> uncertainty_hold]} {
    error "no clock uncertainty in $sdc_dir/bp_top_$mode.sdc"
}
set period [get_property [get_clocks clk] period]

# Every engine pin except the clock is reported on a line of ports.txt, as
# functional or scan, with the two figures that the engine's budget bounds.
# An input gives its latest and earliest arrival after the engine's mean
# clock. An output gives the latest and earliest delay that the top leaves
# outside the pin, the same quantities as the engine's output delays. The
# worst setup and hold slack there follow. A pin that no path reaches gives
# its constant value, if it has one, and a dash otherwise.
proc port_class {name} {
    return [expr {[string match scan_* $name] ? "scan" : "func"}]
}

proc constant_value {net} {
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin is_hierarchical]} {
            continue
        }
        set value [sta::pin_sim_logic_value $pin]
        if {$value in {0 1}} {
            return $value
        }
    }
    return ""
}

# Leaf pins of the net inside the engine that face the boundary
proc inner_pins {engine net direction} {
    set pins {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
        if {[string first "$engine/" [get_full_name $pin]] == 0 && ![get_property $pin is_hierarchical]} {
            lappend pins $pin
        }
    }
    return $pins
}

set port_format   "%-28s %-16s %-5s %-6s %8s %8s %8s %8s"
set engine_format "%-28s %-5s %5s %8s %8s %8s %8s %8s %8s %8s %8s"
set ports_file [open $out_dir/ports.txt w]
puts $ports_file [format $port_format engine port class dir max min setup hold]
puts $report [format $engine_format engine class ports latency in_max in_min out_max out_min setup_in setup_out hold]

foreach engine $engines {
    set latency [engine_latency $engine]
    foreach class {func scan} {
        foreach list {in_max in_min out_max out_min setup_in setup_out hold} {
            set figures($class,$list) {}
        }
        set count($class) 0
    }

    foreach port [get_pins $engine/*] {
        set name [get_property $port name]
        if {$name eq "clk"} {
            continue
        }
        set class     [port_class $name]
        set direction [get_property $port direction]
        incr count($class)
        set net [get_nets -quiet $engine/$name]
        if {$net eq ""} {
            error "no net inside $engine for [get_full_name $port]"
        }

        set maxima {}
        set minima {}
        set setups {}
        set holds  {}
        if {$direction eq "input"} {
            set side in
            foreach load [inner_pins $engine $net input] {
                set arrival_max [pin_extreme $load max {arrival_max_rise arrival_max_fall}]
                set arrival_min [pin_extreme $load min {arrival_min_rise arrival_min_fall}]
                if {$arrival_max eq "" || $arrival_min eq ""} {
                    continue
                }
                lappend maxima [expr {$arrival_max - $latency}]
                lappend minima [expr {$arrival_min - $latency}]
                foreach {list property} {setups slack_max holds slack_min} {
                    set value [pin_value $load $property]
                    if {$value ne ""} {
                        lappend $list $value
                    }
                }
            }
        } else {
            # The required times at the driver, arrival plus slack, are
            # turned into the output delays that would give them.
            set side out
            foreach driver [inner_pins $engine $net output] {
                set arrival_max [pin_extreme $driver max {arrival_max_rise arrival_max_fall}]
                set arrival_min [pin_extreme $driver min {arrival_min_rise arrival_min_fall}]
                set slack_max   [pin_value $driver slack_max]
                set slack_min   [pin_value $driver slack_min]
                if {$arrival_max eq "" || $arrival_min eq "" || $slack_max eq "" || $slack_min eq ""} {
                    continue
                }
                lappend setups $slack_max
                lappend holds  $slack_min
                lappend maxima [expr {$period - $uncertainty_setup + $latency - ($arrival_max + $slack_max)}]
                lappend minima [expr {$latency + $uncertainty_hold - ($arrival_min - $slack_min)}]
            }
        }

        if {[dict exists $held_ports $name]} {
            set line [list constant_[dict get $held_ports $name] - - -]
        } elseif {[llength $maxima]} {
            lappend figures($class,${side}_max)   {*}$maxima
            lappend figures($class,${side}_min)   {*}$minima
            lappend figures($class,setup_$side)   {*}$setups
            lappend figures($class,hold)          {*}$holds
            set line [list [worst $maxima max] [worst $minima min] [worst $setups min] [worst $holds min]]
        } else {
            set value [constant_value $net]
            set line  [list [expr {$value eq "" ? "-" : "constant_$value"}] - - -]
        }
        puts $ports_file [format $port_format $engine $name $class $direction {*}$line]
    }

    foreach class {func scan} {
        puts $report [format $engine_format $engine $class $count($class) [format %.1f $latency] \
            [worst $figures($class,in_max) max] [worst $figures($class,in_min) min] \
            [worst $figures($class,out_max) max] [worst $figures($class,out_min) min] \
            [worst $figures($class,setup_in) min] [worst $figures($class,setup_out) min] [worst $figures($class,hold) min]]
    }
}
close $ports_file
close $report
