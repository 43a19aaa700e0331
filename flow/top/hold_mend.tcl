# ============================================================================
# hold_mend.tcl    Delay-buffer hold mend of the top's route and ECO stages
# ============================================================================

# repair_timing stops on endpoints whose hold it cannot improve (RSZ-0064,
# regfile.write_data_held at -89 ps after the tree in run top_route_4). One
# round of this mend gives each endpoint under the target at any repair
# corner delay buffers of its own in front of its pin, one for each 15 ps
# that it lacks and at most eight, while its setup keeps 100 ps. A BUFx2
# adds 10 to 13 ps at the fast corner. The buffers are named after the
# prefix and a count kept per prefix; the number of buffers added is
# returned, and the endpoints found are written to the report file given.
# The script given last runs after every slack is read and before the
# first buffer goes in.
set hold_cell     BUFx2_ASAP7_75t_L
set hold_step     15.0
set setup_reserve 100.0
proc mend_hold {target prefix {report ""} {before_insert ""}} {
    global repair_corners hold_cell hold_step setup_reserve hold_counts
    if {![info exists hold_counts($prefix)]} {
        set hold_counts($prefix) 0
    }
    set pins [dict create]
    foreach corner $repair_corners {
        foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 20000 \
                         -endpoint_path_count 1 -slack_max $target] {
            set pin [$end pin]
            if {[$pin instance] ne "NULL" && ![$pin is_top_level_port]} {
                dict set pins [get_full_name $pin] $pin
            }
        }
    }
    # Every slack is read before the first buffer goes in.
    set plan {}
    set skipped 0
    dict for {name pin} $pins {
        set slack_min [get_property $pin slack_min]
        set slack_max [get_property $pin slack_max]
        if {$slack_max < $setup_reserve} {
            incr skipped
            if {$report ne ""} {
                puts $report [format "%-70s hold %7.1f ps  setup %7.1f ps  kept: setup reserve" $name $slack_min $slack_max]
            }
            continue
        }
        set count [expr {min(8, max(1, int(ceil(($target - $slack_min) / $hold_step))))}]
        if {$report ne ""} {
            puts $report [format "%-70s hold %7.1f ps  setup %7.1f ps  %d buffers" $name $slack_min $slack_max $count]
        }
        lappend plan [list $pin [sta::sta_to_db_inst [$pin instance]] $count]
    }
    uplevel #0 $before_insert
    set added 0
    foreach item $plan {
        lassign $item pin inst count
        for {set step 0} {$step < $count} {incr step} {
            set index $hold_counts($prefix)
            insert_buffer -buffer_cell $hold_cell -load_pins $pin -location [inst_center $inst] \
                -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
            incr hold_counts($prefix)
            incr added
        }
    }
    puts "hold mend: [dict size $pins] endpoints below $target ps, $skipped kept for their setup, $added delay buffers"
    return $added
}
