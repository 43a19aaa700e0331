# ============================================================================
# engine_abstract.tcl    Engine abstract LEF and timing model
# ============================================================================

source flow/platform.tcl
source flow/bp_engine.cfg

set build_dir  $::env(BUILD_DIR)
set engine_dir [file dirname $build_dir]
set corner     $::env(CORNER)
file mkdir $build_dir

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------

# Each corner is written in a session of its own, since with several loaded
# every view takes the slow corner's clock-to-output.
suppress_message STA 1212
foreach file [concat [cell_liberty $corner $flow_vts] [macro_liberty $macro_master]] {
    read_liberty $file
}
set stage $::env(ABSTRACT_STAGE)
read_db $engine_dir/$stage.odb

# The model is written from the constraints without their driving cell,
# which would otherwise count into every arc and hide hold at the top.
set source_file [open $design_sdc]
set model_file  [open $build_dir/bp_engine_model.sdc w]
foreach line [split [read $source_file] "\n"] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $model_file $line
    }
}
close $source_file
close $model_file

# The routed views count the tree's latency into every arc, so the port
# budgets are measured from it as in sign-off. The placed views, which CI
# uses, have ideal clocks and estimated wires.
if {$stage eq "7_finish"} {
    set ::clock_tree_built 1
    read_spef $engine_dir/7_finish.spef
    read_sdc $build_dir/bp_engine_model.sdc
} else {
    read_sdc $build_dir/bp_engine_model.sdc
    source $rc_tcl
    estimate_parasitics -placement
}

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
    $build_dir/${design_name}_$corner.lib

# ----------------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------------

# Every routing layer up to the engine's top one is covered, so the top
# routes over it on M7 only.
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
