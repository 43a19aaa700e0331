# ============================================================================
# top_abstract.tcl    Top abstract LEF and timing model
# ============================================================================

source flow/platform.tcl
source flow/top/bp_top.cfg

set build_dir $::env(BUILD_DIR)
set corner    $::env(CORNER)
file mkdir $build_dir

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------

# Each corner is written in a session of its own, since with several loaded
# every view takes the slow corner's clock-to-output.
suppress_message STA 1212
foreach file [concat [cell_liberty $corner $flow_vts] [list $::env(ENGINE_LIB)]] {
    read_liberty $file
}
read_db $::env(TOP_DB)

# The model is written from the constraints without their driving cell,
# which would otherwise count into every arc, and without the source
# latency of clk_cfg, which is the chip's own offset between the clocks.
set source_file [open $design_sdc]
file mkdir $build_dir/work
set model_sdc   $build_dir/work/${design_name}_model_$corner.sdc
set model_file  [open $model_sdc w]
foreach line [split [read $source_file] "\n"] {
    set command [string trim $line]
    if {![string match set_driving_cell* $command] && ![string match "set_clock_latency -source*" $command]} {
        puts $model_file $line
    }
}
close $source_file
close $model_file

# The arcs count the tree's latency, so the port budgets are measured from
# it as in sign-off.
set ::clock_tree_built 1
read_spef $::env(TOP_SPEF)
read_sdc $model_sdc

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
    $build_dir/${design_name}_$corner.lib

# ----------------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------------

# Every signal layer is covered, and M8 and M9 are covered where the grid
# occupies them, so chip integration routes nothing over the strip and
# joins the supplies at the M9 pins.
if {$corner eq "slow"} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set tech  [ord::get_db_tech]
    for {set level 1} {$level <= [[$tech findLayer $max_route_layer] getRoutingLevel]} {incr level} {
        set layer [$tech findRoutingLayer $level]
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    write_abstract_lef -bloat_occupied_layers $build_dir/$design_name.lef
}
