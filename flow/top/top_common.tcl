# ============================================================================
# top_common.tcl    Shared OpenROAD session setup of the top
# ============================================================================

source flow/platform.tcl
source flow/top/bp_top.cfg

set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

proc read_physical_views {} {
    global tech_lef flow_vts
    read_lef $tech_lef
    foreach file [cell_lefs $flow_vts] {
        read_lef $file
    }
    read_lef $::env(ENGINE_LEF)
}

# Without the engine's timing model the floorplan and grid still build;
# placement stops. Several corners are read only once the model exists.
proc read_libraries {{corners slow}} {
    global flow_vts
    suppress_message STA 1212
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach file [cell_liberty $corner $flow_vts] {
            read_liberty {*}$option $file
        }
        set model [engine_liberty $corner]
        if {[file exists $model]} {
            read_liberty {*}$option $model
        } elseif {[llength $corners] > 1} {
            error "no $corner timing model of the engine at $model"
        }
    }
}

proc engine_liberty {corner} {
    return [file join [file dirname $::env(ENGINE_LIB_SLOW)] bp_engine_$corner.lib]
}

proc load_stage {stage {corners slow}} {
    global build_dir rc_tcl dont_use_cells min_route_layer min_clock_layer max_route_layer
    read_libraries $corners
    read_db $build_dir/$stage.odb
    read_constraints
    source $rc_tcl
    set_dont_use $dont_use_cells
    set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
}

# The flow leaves the scan enable free, so that its tree is buffered for
# slew and the shift paths get hold repair. Its own paths are timed in
# sign-off's shift mode, at 10 ns.
proc read_constraints {} {
    global design_sdc
    read_sdc $design_sdc
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}

# global_connect leaves the supply pins of dont-touch cells alone, and the
# clock tree's region buffers are dont-touch from the tree stage on (in run
# top_route_3, 214 of them reached sign-off with their VDD and VSS on no
# net). Their flag is lifted for the connection and set again after it.
proc connect_supplies {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend held $inst
        }
    }
    global_connect
    foreach inst $held {
        $inst setDoNotTouch 1
    }
    return [llength $held]
}

proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
}

# ----------------------------------------------------------------------------
# Engines and their taps
# ----------------------------------------------------------------------------

proc engine_index {inst} {
    regexp {\[(\d+)\\?\]} [$inst getName] -> index
    return $index
}

proc find_engines {} {
    global engine_master
    set engines {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $engine_master} {
            lappend engines [list [engine_index $inst] $inst]
        }
    }
    return [lmap entry [lsort -integer -index 0 $engines] {lindex $entry 1}]
}

proc is_flop {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# The taps of an engine are the flops that drive its inputs and capture its
# outputs, directly or through one gate, and the clock gates of those flops.
proc find_taps {engine} {
    set taps {}
    foreach iterm [$engine getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set driver [net_driver $net]
            if {$driver eq ""} {
                continue
            }
            if {[is_flop $driver]} {
                lappend taps $driver
                continue
            }
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set source [net_driver [$input getNet]]
                    if {$source ne "" && [is_flop $source]} {
                        lappend taps $source
                    }
                }
            }
        } else {
            foreach load [net_loads $net] {
                if {[is_flop $load]} {
                    lappend taps $load
                    continue
                }
                if {[[$load getMaster] getType] eq "BLOCK"} {
                    continue
                }
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        foreach sink [net_loads [$output getNet]] {
                            if {[is_flop $sink]} {
                                lappend taps $sink
                            }
                        }
                    }
                }
            }
        }
    }

    set taps [lsort -unique $taps]
    set gates {}
    foreach flop $taps {
        set clock [[$flop findITerm CLK] getNet]
        set driver [net_driver $clock]
        if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
            lappend gates $driver
        }
    }
    return [concat $taps [lsort -unique $gates]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}

# The stage flops of the engine chains, found by tracing every chain from
# its scan_in port and from its engine's scan_out pin through buffers and
# inverters, since synthesis names each flop after one of the nets it
# drives. The result maps each stage to its column.
proc find_scan_stages {engines} {
    global engine_chains
    set block  [ord::get_db_block]
    set stages [dict create]
    foreach engine $engines {
        set index [engine_index $engine]
        for {set chain 0} {$chain < $engine_chains} {incr chain} {
            set port     [expr {$index * $engine_chains + $chain}]
            set inbound  [[$block findBTerm "scan_in\[$port\]"] getNet]
            set outbound [[$engine findITerm "scan_out\[$chain\]"] getNet]
            foreach net [list $inbound $outbound] column [list 0 $index] step {1 -1} {
                set found 0
                while {$net ne "NULL" && $found <= [llength $engines]} {
                    set next "NULL"
                    foreach iterm [$net getITerms] {
                        if {![$iterm isInputSignal]} {
                            continue
                        }
                        set inst [$iterm getInst]
                        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                            set next [[$inst findITerm Y] getNet]
                            break
                        }
                        if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
                            dict set stages $inst [expr {$column + $step * $found}]
                            incr found
                            set next [[$inst findITerm QN] getNet]
                            break
                        }
                    }
                    set net $next
                }
                if {$found != $index + 1} {
                    error "chain $chain of engine $index has $found stages on one side, not [expr {$index + 1}]"
                }
            }
        }
    }
    return $stages
}

# Taps go into the group of their engine's fence, made at the floorplan,
# and so do the scan stages of each column, which pass the chains of the
# engines east of it. The station's cells go into the station's fence.
proc fence_taps {engines} {
    set block [ord::get_db_block]
    set count 0
    foreach engine $engines {
        set index [engine_index $engine]
        set group [$block findGroup tap_group_$index]
        foreach inst [find_taps $engine] {
            join_group $inst $group
            incr count
        }
    }
    dict for {inst column} [find_scan_stages $engines] {
        join_group $inst [$block findGroup tap_group_$column]
        incr count
    }
    set station [$block findGroup station_group]
    foreach inst [$block getInsts] {
        if {[string match station.* [$inst getName]]} {
            join_group $inst $station
            incr count
        }
    }
    return $count
}

proc join_group {inst group} {
    if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] removeInst $inst
    }
    $group addInst $inst
}
