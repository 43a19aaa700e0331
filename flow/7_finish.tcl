# ============================================================================
# 7_finish.tcl    Fill, final views, GDS and extracted timing
# ============================================================================

source flow/common.tcl

set ::clock_tree_built 1
load_stage 6_eco $repair_corners

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# The half-site filler falls under the flow's ban on the kit's small cells,
# which holds for logic only.
unset_dont_use $dont_use_cells

set fill_masters {}
foreach vt $flow_vts {
    foreach cell $fill_cells {
        lappend fill_masters ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_masters
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Everything is written before extraction, which drops the router's patches.
save_stage 7_finish
write_def $build_dir/7_finish.def
# The plain netlist leaves out cells without signal pins (fill, decap and
# taps); the netlist with supplies keeps them.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build_dir/7_finish.v
write_verilog -include_pwr_gnd $build_dir/7_finish_power.v

set lef_files [concat [list $tech_lef] [cell_lefs $flow_vts] [list [macro_lef $macro_master]]]
set gds_files {}
foreach vt $flow_vts {
    lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

# The view SRAM has no layout and stays an empty cell, which sign-off reads
# as a black box.
exec klayout -zz \
    -rd design_name=$design_name \
    -rd def_file=$build_dir/7_finish.def \
    -rd tech_file=$platform_dir/KLayout/asap7.lyt \
    -rd lef_files=[join $lef_files] \
    -rd gds_files=[join $gds_files] \
    -rd allow_empty=$macro_master \
    -rd out_file=$build_dir/7_finish.gds \
    -r flow/stream_gds.py >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules. Each corner reads the SPEF on its
# own, so that the fast corner is not left with the slow one's annotation.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_finish.spef
foreach corner $repair_corners {
    read_spef -corner $corner $build_dir/7_finish.spef
}

report_stage 7_finish

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The picture goes last, since the session ends with the viewer.
set picture_path $report_dir/7_finish.png
gui::show "source flow/picture.tcl" false
