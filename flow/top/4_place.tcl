# ============================================================================
# 4_place.tcl    Top scan insertion, placement and timing repair
# ============================================================================

source flow/top/top_common.tcl
source flow/scan_chains.tcl

load_stage 3_pdn

if {![file exists $::env(ENGINE_LIB_SLOW)]} {
    error "no timing model of $engine_master at $::env(ENGINE_LIB_SLOW)"
}

set block   [ord::get_db_block]
set engines [find_engines]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set scan_flops [insert_scan_flops scan_en]

# The engine chains' stage flops are the chains' own pipeline, so they go
# back to plain flops under their names and stay off the top's chains.
set db     [ord::get_db]
set stages 0
foreach inst [dict keys [find_scan_stages $engines]] {
    if {![regexp {^SDFHx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
        error "chain stage [$inst getName] is not a scan twin"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster DFFHQNx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    incr stages
}
set scan_flops [expr {$scan_flops - $stages}]
puts "scan flops: $scan_flops, chain stages: $stages"

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# The scan twins are new instances, so the taps join their fences again.
set tap_count [fence_taps $engines]
puts "tap cells fenced: $tap_count"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The west block is dense and the corridor almost empty, and with the stock
# step limit the placer diverged (GPL-0307) once the taps were fenced.
global_placement -timing_driven -density $place_density -max_phi_coef 1.02

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The top's flops are ordered along one path: up and down the west block in
# strips, then east along the south half of the corridor and back along its
# north half. The path is cut into equal chains, which take the scan ports
# after those of the engines. The corridor part of each chain is folded the
# same way, so that every chain ends near the west block and its scan ports.
set strip_width  6.0
set west_end     [expr {$west_width - $row_halo}]
set corridor_mid [expr {($core_margin + $corridor_top) / 2}]

set path {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x   [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y   [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x < $west_end && $y >= $corridor_top} {
        set strip [expr {int($x / $strip_width)}]
        lappend path [list 0 $strip [expr {$strip % 2 == 0 ? $y : -$y}] $inst $x $y]
    } elseif {$y < $corridor_mid} {
        lappend path [list 1 0 $x $inst $x $y]
    } else {
        lappend path [list 2 0 [expr {-$x}] $inst $x $y]
    }
}
set path [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 $path]]]

proc fold_chain {entries} {
    set ys {}
    foreach entry $entries {
        if {[lindex $entry 0] > 0} {
            lappend ys [lindex $entry 5]
        }
    }
    set median [lindex [lsort -real $ys] [expr {[llength $ys] / 2}]]
    set west   {}
    set out    {}
    set back   {}
    foreach entry $entries {
        if {[lindex $entry 0] == 0} {
            lappend west $entry
        } elseif {[lindex $entry 5] < $median} {
            lappend out $entry
        } else {
            lappend back $entry
        }
    }
    set ordered [concat $west [lsort -real -index 4 $out] [lsort -real -decreasing -index 4 $back]]
    return [lmap entry $ordered {lindex $entry 3}]
}

set first_port [expr {[llength $engines] * $engine_chains}]
set per_chain  [expr {int(ceil([llength $path] / double($top_chains)))}]
set chain_lengths {}
for {set chain 0} {$chain < $top_chains} {incr chain} {
    set members [fold_chain [lrange $path [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]]

    # A chain must not end on the first stage of a synchronizer, whose
    # input is asynchronous.
    if {[string match *sync.first* [[lindex $members end] getName]]} {
        set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
    }

    set port     [expr {$first_port + $chain}]
    set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_chain_${port}_[$inst getId]"]
        }
        set previous [$output getNet]
    }
    move_output_port "scan_out\[$port\]" $previous
    lappend chain_lengths [llength $members]
}
puts "scan chains: $chain_lengths"

# Every port that switches meets a buffer, the chain ends included.
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

repair_timing -setup -repair_tns 100

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement -max_displacement $legal_reach
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Save and report
# ----------------------------------------------------------------------------

save_stage 4_place

estimate_parasitics -placement

# Cell area in the west block and in the corridor, over their rows
set corridor_top_dbu [ord::microns_to_dbu $corridor_top]
set west_end_dbu     [ord::microns_to_dbu $west_end]
array set row_area  {west 0.0 corridor 0.0}
array set cell_area {west 0.0 corridor 0.0}
array set cell_count {west 0 corridor 0}
foreach row [$block getRows] {
    set box  [$row getBBox]
    set part [expr {[$box yMin] >= $corridor_top_dbu ? "west" : "corridor"}]
    set row_area($part) [expr {$row_area($part) + [$box dx] * double([$box dy])}]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        continue
    }
    set box  [$inst getBBox]
    set part [expr {[$box yMin] >= $corridor_top_dbu ? "west" : "corridor"}]
    set cell_area($part) [expr {$cell_area($part) + [$box getDX] * double([$box getDY])}]
    incr cell_count($part)
}

set slack  [worst_slack -max]
set report [open $report_dir/4_place.summary w]
puts $report [format "wns_ps                %.1f" [expr {min(0.0, $slack)}]]
puts $report [format "tns_ps                %.1f" [total_negative_slack -max]]
puts $report [format "worst_ps              %.1f" $slack]
puts $report [format "instances             %d" [llength [$block getInsts]]]
puts $report [format "scan_flops            %d" $scan_flops]
puts $report [format "chain_stages          %d" $stages]
puts $report [format "tap_cells             %d" $tap_count]
puts $report [format "chains                %s" $chain_lengths]
foreach part {west corridor} {
    puts $report [format "%-9s cells        %d" $part $cell_count($part)]
    puts $report [format "%-9s utilization  %.1f" $part [expr {100.0 * $cell_area($part) / $row_area($part)}]]
}
close $report

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/4_place.setup.rpt
report_design_area > $report_dir/4_place.area.rpt
report_cell_usage -verbose -file $report_dir/4_place.cells.rpt
report_tns > $report_dir/4_place.tns.rpt
report_worst_slack -max >> $report_dir/4_place.tns.rpt

set picture_path $report_dir/4_place.png
gui::show "source flow/picture.tcl" false

# Congestion estimate only; routing is a later stage.
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
global_route -allow_congestion -congestion_report_file $report_dir/4_place.congestion.rpt
