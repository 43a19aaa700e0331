# ============================================================================
# 2_floorplan.tcl    Strip, engine row, corridor fences and pins
# ============================================================================

source flow/top/top_common.tcl

read_libraries
read_physical_views
read_verilog $build_dir/1_synth.v
link_design $design_name

set block [ord::get_db_block]

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# ----------------------------------------------------------------------------
# Strip outline
# ----------------------------------------------------------------------------

set engines      [find_engines]
set engine_count [llength $engines]
if {$engine_count == 0} {
    error "no instance of $engine_master in $design_name"
}

set master        [[lindex $engines 0] getMaster]
set engine_width  [ord::dbu_to_microns [$master getWidth]]
set engine_height [ord::dbu_to_microns [$master getHeight]]

# Engine 0 stands at the east edge of the west block, each next one a
# channel further east. The pitch is rounded up to the grid, so that all
# channels are equal.
set engine_pitch [snap_up [expr {$engine_width + $channel_width}] $engine_grid]
set engine_x {}
for {set index 0} {$index < $engine_count} {incr index} {
    lappend engine_x [expr {[snap_up $west_width $engine_grid] + $index * $engine_pitch}]
}

set die_width  [expr {[lindex $engine_x end] + $engine_width + $east_margin}]
set die_height [expr {$corridor_top + $engine_height + $north_margin}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_tcl

# ----------------------------------------------------------------------------
# Engine row
# ----------------------------------------------------------------------------

foreach engine $engines x $engine_x {
    place_macro -macro_name [$engine getName] -location [list $x $corridor_top] -orientation R0
    $engine setPlacementStatus FIRM
}

set channels {}
foreach west [lrange $engines 0 end-1] east [lrange $engines 1 end] {
    lappend channels [ord::dbu_to_microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# Rows above the corridor are cut back to the west block, so that no cell
# lands in a channel or north of the engines. So is the corridor's top row:
# its upper rail lay on the engines' south edge and shorted to their M2
# obstruction (run top_signoff_1).
set corridor_top_dbu [ord::microns_to_dbu $corridor_top]
set west_end_dbu     [ord::microns_to_dbu [expr {[lindex $engine_x 0] - $row_halo}]]
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] < $corridor_top_dbu} {
        continue
    }
    set site   [$row getSite]
    set origin [$row getOrigin]
    set name   [$row getName]
    set orient [$row getOrient]
    set sites  [expr {($west_end_dbu - [lindex $origin 0]) / [$site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_[lindex $synth_vts 0] \
    -endcap_master  TAPCELL_ASAP7_75t_[lindex $synth_vts 0] \
    -halo_width_x $row_halo \
    -halo_width_y 0

# ----------------------------------------------------------------------------
# Tap fences
# ----------------------------------------------------------------------------

# Each engine's taps are fenced into a band of the corridor right under its
# pin field, so that every copy sees the same path from tap to pin. The
# fence is inclusive: repeaters of the buses may share it.
set field_west ""
set field_east ""
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    set box [$mterm getBBox]
    if {$field_west eq "" || [$box xMin] < $field_west} {
        set field_west [$box xMin]
    }
    if {$field_east eq "" || [$box xMax] > $field_east} {
        set field_east [$box xMax]
    }
}

set fence_margin [ord::microns_to_dbu 1.0]
set fence_south  [ord::microns_to_dbu [expr {$corridor_top - $tap_band}]]
foreach engine $engines {
    set index  [engine_index $engine]
    set box    [$engine getBBox]
    set west   [expr {max([$box xMin], [$box xMin] + $field_west - $fence_margin)}]
    set east   [expr {min([$box xMax], [$box xMin] + $field_east + $fence_margin)}]
    set region [odb::dbRegion_create $block tap_region_$index]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $west $fence_south $east $corridor_top_dbu
    odb::dbGroup_create $region tap_group_$index
}

# The far half of the engines takes the tile bus and returns its results
# through a station in the corridor, centred on the channel in front of the
# first far engine, so that both of its hops are about half the strip.
set station_first [expr {$engine_count / 2}]
set station_x     [expr {([[[lindex $engines $station_first-1] getBBox] xMax] + [[[lindex $engines $station_first] getBBox] xMin]) / 2}]
set station_half  [ord::microns_to_dbu [expr {$station_width / 2}]]
set region [odb::dbRegion_create $block station_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$station_x - $station_half}] [ord::microns_to_dbu $core_margin] \
    [expr {$station_x + $station_half}] $fence_south
odb::dbGroup_create $region station_group

set tap_count [fence_taps $engines]

# ----------------------------------------------------------------------------
# West-edge pins
# ----------------------------------------------------------------------------

# Ports run up the west edge from the south corner, one interface after the
# other, bits in ascending order, alternately on M4 and M6.
set pin_groups {
    {clk rst_n clk_cfg rst_cfg_n}
    {m_axi_araddr m_axi_arlen m_axi_arsize m_axi_arburst m_axi_arvalid m_axi_arready
     m_axi_rdata m_axi_rresp m_axi_rlast m_axi_rvalid m_axi_rready}
    {m_axi_awaddr m_axi_awlen m_axi_awsize m_axi_awburst m_axi_awvalid m_axi_awready
     m_axi_wdata m_axi_wstrb m_axi_wlast m_axi_wvalid m_axi_wready
     m_axi_bresp m_axi_bvalid m_axi_bready}
    {s_axil_awaddr s_axil_awvalid s_axil_awready
     s_axil_wdata s_axil_wstrb s_axil_wvalid s_axil_wready
     s_axil_bresp s_axil_bvalid s_axil_bready
     s_axil_araddr s_axil_arvalid s_axil_arready
     s_axil_rdata s_axil_rresp s_axil_rvalid s_axil_rready}
    {irq}
    {scan_en scan_in scan_out}
}

set port_bits [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {![regexp {^(\w+)\[(\d+)\]$} $name -> port bit]} {
        set port $name
        set bit  0
    }
    dict lappend port_bits $port [list $bit $bterm]
}

set ordered_groups {}
foreach group $pin_groups {
    set bterms {}
    foreach port $group {
        if {![dict exists $port_bits $port]} {
            error "port $port of the pin order is not in $design_name"
        }
        foreach entry [lsort -integer -index 0 [dict get $port_bits $port]] {
            lappend bterms [lindex $entry 1]
        }
        dict unset port_bits $port
    }
    lappend ordered_groups $bterms
}
if {[dict size $port_bits] > 0} {
    error "ports [dict keys $port_bits] have no place in the pin order"
}

set pin_count [llength [join $ordered_groups]]
set span      [expr {$die_height - 2 * $pin_edge_margin - ([llength $pin_groups] - 1) * $pin_group_gap}]
set pin_step  [expr {floor($span / $pin_count / 0.008) * 0.008}]

set track_origin {}
set track_pitch  {}
set pin_width    {}
foreach layer_name $pin_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set ys    [[$block findTrackGrid $layer] getGridY]
    lappend track_origin [lindex $ys 0]
    lappend track_pitch  [expr {[lindex $ys 1] - [lindex $ys 0]}]
    lappend pin_width    [ord::dbu_to_microns [$layer getWidth]]
}

set pin_file [open $report_dir/pin_order.txt w]
set y        $pin_edge_margin
set position 0
foreach bterms $ordered_groups {
    foreach bterm $bterms {
        set slot   [expr {$position % [llength $pin_layers]}]
        set origin [lindex $track_origin $slot]
        set pitch  [lindex $track_pitch $slot]
        set track  [ord::dbu_to_microns [expr {$origin + round(([ord::microns_to_dbu $y] - $origin) / double($pitch)) * $pitch}]]
        place_pin -pin_name [$bterm getName] -layer [lindex $pin_layers $slot] \
            -location [list [expr {$pin_length / 2}] $track] \
            -pin_size [list $pin_length [lindex $pin_width $slot]] \
            -force_to_die_boundary
        puts $pin_file [format "%-22s %-3s %8.3f" [$bterm getName] [lindex $pin_layers $slot] $track]
        set y [expr {$y + $pin_step}]
        incr position
    }
    set y [expr {$y + $pin_group_gap}]
}
close $pin_file

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

save_stage 2_floorplan

set west_rows_area 0.0
set corridor_area  0.0
foreach row [$block getRows] {
    set box  [$row getBBox]
    set area [expr {[ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
    if {[$box yMin] >= $corridor_top_dbu} {
        set west_rows_area [expr {$west_rows_area + $area}]
    } else {
        set corridor_area [expr {$corridor_area + $area}]
    }
}

set report [open $report_dir/2_floorplan.summary w]
puts $report [format "die_um            %.3f x %.3f" $die_width $die_height]
puts $report [format "engine_um         %.3f x %.3f" $engine_width $engine_height]
puts $report [format "engines           %d" $engine_count]
puts $report [format "channels_um       %s" [lsort -unique -real $channels]]
puts $report [format "corridor_um       %.3f" $corridor_top]
puts $report [format "west_rows_um2     %.1f" $west_rows_area]
puts $report [format "corridor_rows_um2 %.1f" $corridor_area]
puts $report [format "tap_cells         %d" $tap_count]
puts $report [format "pins              %d" $pin_count]
puts $report [format "pin_step_um       %.3f" $pin_step]
foreach engine $engines {
    set box [$engine getBBox]
    puts $report [format "%-28s %9.3f %9.3f" [$engine getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
close $report
