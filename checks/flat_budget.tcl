# ============================================================================
# flat_budget.tcl    Flat slack and engine port budgets from flat timing
# ============================================================================

lassign $argv out budget_dir modes corners

set failed        0
set budget_misses 0

proc fail {message} {
    puts "FAIL $message"
    set ::failed 1
}

proc budget_fail {message} {
    fail "engine_port_budget: $message"
    incr ::budget_misses
}

proc read_lines {file} {
    set stream [open $file]
    set lines [split [string trim [read $stream]] "\n"]
    close $stream
    return $lines
}

proc first_names {names} {
    set shown [lrange $names 0 4]
    if {[llength $names] > 5} {
        lappend shown "and [expr {[llength $names] - 5}] more"
    }
    return [join $shown ", "]
}

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------

# Engine budget of one mode, from the engine's own SDC
proc engine_budget {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set budget {}
    foreach {key pattern} {
        in_max  {set_input_delay\s+\{\*\}\$outside\s+-max\s+(\S+)}
        in_min  {set_input_delay\s+\{\*\}\$outside\s+-min\s+(\S+)}
        out_max {set_output_delay\s+\{\*\}\$outside\s+-max\s+(\S+)}
        out_min {set_output_delay\s+\{\*\}\$outside\s+-min\s+(\S+)}
    } {
        if {![regexp $pattern $text -> value] || ![string is double -strict $value]} {
            error "no $key budget in $file"
        }
        dict set budget $key $value
    }
    return $budget
}

# Sign-off times both modes at both corners, and so must this check.
foreach {kind given needed} [list modes $modes {func shift} corners $corners {slow fast}] {
    foreach name $needed {
        if {$name ni $given} {
            fail "flat_timing: $name is not among the $kind run ($given)"
            incr budget_misses
        }
    }
}

# ----------------------------------------------------------------------------
# Port figures
# ----------------------------------------------------------------------------

# Ports without a path must hold a constant. The engine number is tied at
# the top, and scan_en is held in each mode.
proc is_constant_port {name} {
    return [regexp {^(engine_id\[\d+\]|scan_en)$} $name]
}

proc is_figure {value} {
    return [expr {[string is double -strict $value] || $value eq "-"}]
}

# Lines of ports.txt by engine, each {port class direction max min}, or an
# error text for the first line that does not parse
proc read_ports {file} {
    set lines [read_lines $file]
    if {[regexp -all -inline {\S+} [lindex $lines 0]] ne {engine port class dir max min setup hold}} {
        return [list {} "header of $file is not read"]
    }
    set entries [dict create]
    foreach line [lrange $lines 1 end] {
        if {[catch {llength $line} fields] || $fields != 8} {
            return [list {} "line of $file is not read: $line"]
        }
        lassign $line engine port class direction maximum minimum setup hold
        if {$class ni {func scan} || $direction ni {input output}
            || !([is_figure $maximum] || [regexp {^constant_[01]$} $maximum]) || ![is_figure $minimum]
            || ![is_figure $setup] || ![is_figure $hold]} {
            return [list {} "line of $file is not read: $line"]
        }
        dict lappend entries $engine [list $port $class $direction $maximum $minimum]
    }
    if {[dict size $entries] == 0} {
        return [list {} "$file lists no port"]
    }
    return [list $entries ""]
}

# Engine lines of summary.txt by engine and class, each {ports latency}
proc read_engine_lines {file lines} {
    set rows [dict create]
    foreach line $lines {
        if {[catch {llength $line} fields] || $fields != 11} {
            return [list {} "engine line of $file is not read: $line"]
        }
        lassign $line engine class ports latency
        if {$class ni {func scan} || ![string is integer -strict $ports] || ![string is double -strict $latency]
            || [dict exists $rows $engine $class]} {
            return [list {} "engine line of $file is not read: $line"]
        }
        dict set rows $engine $class [list $ports $latency]
    }
    return [list $rows ""]
}

# Worst figure of a list of {value port} pairs
proc worst_entry {entries side} {
    set sorted [lsort -real -index 0 [expr {$side eq "max" ? "-decreasing" : "-increasing"}] $entries]
    return [lindex $sorted 0]
}

# ----------------------------------------------------------------------------
# Modes and corners
# ----------------------------------------------------------------------------

set judged [dict create func 0 scan 0]
foreach mode $modes {
    if {[catch {engine_budget $budget_dir/bp_engine_$mode.sdc} budget]} {
        budget_fail $budget
        continue
    }
    foreach corner $corners {
        set file $out/$mode/$corner/summary.txt
        if {![file exists $file]} {
            fail "flat_timing: no summary $file"
            incr budget_misses
            continue
        }
        set lines [read_lines $file]
        if {![regexp {^mode (\S+) corner (\S+) engines (\d+)$} [lindex $lines 0] -> run_mode run_corner count]
            || $run_mode ne $mode || $run_corner ne $corner
            || ![regexp {^setup_wns_ps (\S+) setup_tns_ps (\S+)$} [lindex $lines 1] -> setup_wns setup_tns]
            || ![regexp {^hold_wns_ps (\S+) hold_tns_ps (\S+)$} [lindex $lines 2] -> hold_wns hold_tns]
            || ![string is double -strict $setup_wns] || ![string is double -strict $hold_wns]
            || ![string match "engine *" [lindex $lines 3]]} {
            fail "flat_timing: $file is not read"
            incr budget_misses
            continue
        }
        puts [format "FLAT %-5s %-4s setup %8.1f ps (TNS %.1f)  hold %8.1f ps (TNS %.1f)" \
            $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
        if {$setup_wns < 0 || $hold_wns < 0} {
            fail "flat_timing: $mode $corner setup $setup_wns ps, hold $hold_wns ps"
        }

        # Every engine copy has one line a class in the summary, and one
        # line a pin in ports.txt.
        lassign [read_engine_lines $file [lrange $lines 4 end]] rows error
        if {$error ne ""} {
            budget_fail $error
            continue
        }
        set port_file $out/$mode/$corner/ports.txt
        if {![file exists $port_file]} {
            budget_fail "no port figures $port_file"
            continue
        }
        lassign [read_ports $port_file] entries error
        if {$error ne ""} {
            budget_fail $error
            continue
        }
        if {$count < 1 || [dict size $rows] != $count || [dict size $entries] != $count} {
            budget_fail "$mode $corner has $count engines, [dict size $rows] in the summary and [dict size $entries] in $port_file"
            continue
        }

        set port_names {}
        dict for {engine ports} $entries {
            if {![dict exists $rows $engine]} {
                budget_fail "$engine $mode $corner is not in the summary"
                continue
            }
            set names [lsort [lmap entry $ports {lindex $entry 0}]]
            if {$port_names eq ""} {
                set port_names $names
            } elseif {$names ne $port_names} {
                budget_fail "$engine $mode $corner has another pin list than the first engine"
            }

            foreach class {func scan} {
                set class_ports [lsearch -all -inline -index 1 -exact $ports $class]
                if {![dict exists $rows $engine $class]} {
                    budget_fail "$engine $mode $corner has no $class line in the summary"
                    continue
                }
                set listed [lindex [dict get $rows $engine $class] 0]
                if {$listed != [llength $class_ports] || $listed < 1} {
                    budget_fail "$engine $mode $corner has [llength $class_ports] $class pins in $port_file and $listed in the summary"
                    continue
                }

                foreach key {in_max in_min out_max out_min} {
                    set values($key) {}
                }
                set constants {}
                set unjudged  {}
                foreach entry $class_ports {
                    lassign $entry port - direction maximum minimum
                    set side [expr {$direction eq "input" ? "in" : "out"}]
                    if {[string is double -strict $maximum] && [string is double -strict $minimum]} {
                        lappend values(${side}_max) [list $maximum $port]
                        lappend values(${side}_min) [list $minimum $port]
                        dict incr judged $class
                    } elseif {[string match constant_* $maximum] && [is_constant_port $port]} {
                        lappend constants $port
                        dict incr judged $class
                    } else {
                        lappend unjudged $port
                    }
                }
                if {[llength $unjudged]} {
                    budget_fail "$engine $mode $corner $class [llength $unjudged] pins without a figure: [first_names $unjudged]"
                }

                # Each class must have figures on both sides, and every
                # figure lies within the engine's budget for the mode.
                set shown {}
                foreach {key side} {in_max max in_min min out_max max out_min min} {
                    set limit [dict get $budget $key]
                    if {![llength $values($key)]} {
                        budget_fail "$engine $mode $corner $class has no $key figure"
                        lappend shown "-"
                        continue
                    }
                    lassign [worst_entry $values($key) $side] value port
                    lappend shown [format %.1f $value]
                    set misses 0
                    foreach pair $values($key) {
                        set figure [lindex $pair 0]
                        if {($side eq "max" && $figure > $limit) || ($side eq "min" && $figure < $limit)} {
                            incr misses
                        }
                    }
                    if {$misses > 0} {
                        budget_fail [format "%s %s %s %s %s %.1f ps against %s ps at %s, %d of %d pins" \
                            $engine $mode $corner $class $key $value $limit $port $misses [llength $values($key)]]
                    }
                }
                puts [format "BUDGET %-5s %-4s %-28s %-4s in %7s / %7s  out %7s / %7s  %3d pins, %d constant" \
                    $mode $corner $engine $class {*}$shown [llength $class_ports] [llength $constants]]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

if {$budget_misses == 0} {
    set judgement "[dict get $judged func] functional and [dict get $judged scan] scan pin figures in modes $modes, corners $corners"
    puts "PASS engine_port_budget: $judgement[expr {$failed ? ", flat timing aside" : ""}]"
}
if {!$failed} {
    puts "PASS flat_timing"
}
exit $failed
