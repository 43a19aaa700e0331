# ============================================================================
# 2_floorplan.tcl    Die, SRAM columns, pins and taps
# ============================================================================

source flow/common.tcl
source flow/$::env(LEVEL)_pins.tcl

read_libraries slow
read_physical_views
read_verilog $build_dir/1_synth.v
link_design $design_name

set db    [ord::get_db]
set block [ord::get_db_block]

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc area_um2 {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------

# Placement swaps every flop for its scan twin, so the core is sized for the
# twins' area.
set macros     {}
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $macro_master} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [area_um2 $master]}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + [area_um2 $master]}]
}

set core_height [expr {[snap_down $die_height $placement_grid] - 2 * $core_margin}]
set core_width  [snap_up [expr {($cell_area + $macro_area) / $core_utilization / $core_height}] $site_width]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_tcl

# ----------------------------------------------------------------------------
# SRAM columns
# ----------------------------------------------------------------------------

# The west column is mirrored and the middle one is not, so that their pin
# edges face one shared channel; the east column stands at the core's east
# edge with its pins facing a second channel. The shared channel serves six
# SRAMs and gets two thirds of the free width.
set macro_width  [ord::dbu_to_microns [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [ord::dbu_to_microns [[[lindex $macros 0] getMaster] getHeight]]

set core_west    $core_margin
set core_east    [expr {$core_margin + $core_width}]
set core_north   [expr {$core_margin + $core_height}]
set free_width   [expr {$core_width - $macro_columns * $macro_width}]
set shared_width [snap_down [expr {$free_width * 2.0 / 3.0}] $site_width]

set column_x [list \
    $core_west \
    [expr {$core_west + [snap_up [expr {$macro_width + $shared_width}] $site_width]}] \
    [expr {$core_west + [snap_down [expr {$core_east - $macro_width - $core_west}] $site_width]}]]
set column_orientation {MY R0 R0}

# Each SRAM's origin lies on the rows' grid and on the M4 track grid, which
# meet every placement_grid.
set row_y {}
set top_y [snap_down [expr {$core_north - $macro_height}] $placement_grid]
set pitch_y [snap_up $macro_height $placement_grid]
for {set row 0} {$row < $macro_rows} {incr row} {
    lappend row_y [expr {$top_y - $row * $pitch_y}]
}

set names {}
foreach inst $macros {
    lappend names [$inst getName]
}

set index 0
foreach name [lsort -dictionary $names] {
    set column [expr {$index / $macro_rows}]
    set row    [expr {$index % $macro_rows}]
    place_macro -macro_name $name -exact \
        -location [list [lindex $column_x $column] [lindex $row_y $row]] \
        -orientation [lindex $column_orientation $column]
    [$block findInst $name] setPlacementStatus FIRM
    incr index
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_count [llength $engine_pin_order]
set track_x   0.012
set track     0.048
set pin_pitch [snap_down [expr {($core_width - 2 * $pin_edge_margin) / ($pin_count - 1)}] $track]
set first_x   [expr {$track_x + [snap_down [expr {$die_width / 2 - $pin_pitch * ($pin_count - 1) / 2 - $track_x}] $track]}]

foreach name $engine_pin_order {
    if {[$block findBTerm $name] eq "NULL"} {
        error "engine pin $name is not a port of $design_name"
    }
}
if {[llength [$block getBTerms]] != $pin_count} {
    error "$design_name has [llength [$block getBTerms]] ports and the pin order names $pin_count"
}

set position 0
foreach name $engine_pin_order {
    place_pin -pin_name $name -layer $pin_layer -pin_size $pin_size -force_to_die_boundary -placed_status \
        -location [list [expr {$first_x + $position * $pin_pitch}] 0]
    incr position
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_[lindex $synth_vts 0] \
    -endcap_master  TAPCELL_ASAP7_75t_[lindex $synth_vts 0] \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

save_stage 2_floorplan

set report [open $report_dir/2_floorplan.summary w]
puts $report [format "die_um           %.3f x %.3f" $die_width $die_height]
puts $report [format "core_um          %.3f x %.3f" $core_width $core_height]
puts $report [format "cell_area_um2    %.1f" $cell_area]
puts $report [format "macro_area_um2   %.1f" $macro_area]
puts $report [format "utilization      %.1f" [expr {100.0 * [utilization]}]]
puts $report [format "with_scan_twins  %.1f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "shared_channel   %.3f" $shared_width]
puts $report [format "east_channel     %.3f" [expr {$free_width - $shared_width}]]
puts $report [format "pin_pitch_um     %.3f" $pin_pitch]
foreach inst $macros {
    set box [$inst getBBox]
    puts $report [format "%-40s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
close $report
