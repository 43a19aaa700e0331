# ============================================================================
# 7_finish.tcl    Top fill, final views, GDS and extracted timing
# ============================================================================

source flow/top/top_common.tcl
source flow/top/top_reports.tcl

set ::clock_tree_built 1
load_stage 6_tune $repair_corners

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
connect_supplies

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Everything is written before extraction, which drops the router's patches.
save_stage 7_finish
write_def $build_dir/7_finish.def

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

set lef_files [concat [list $tech_lef] [cell_lefs $flow_vts] [list [file normalize $::env(ENGINE_LEF)]]]
set gds_files {}
foreach vt $flow_vts {
    lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

# The engines' view SRAMs have no layout and stay empty cells, which
# sign-off reads as black boxes.
exec klayout -zz \
    -rd design_name=$design_name \
    -rd def_file=$build_dir/7_finish.def \
    -rd tech_file=$platform_dir/KLayout/asap7.lyt \
    -rd lef_files=[join $lef_files] \
    -rd gds_files=[join $gds_files] \
    -rd engine_name=$engine_master \
    -rd engine_gds=[file normalize $::env(ENGINE_GDS)] \
    -rd allow_empty=fakeram_256x64 \
    -rd out_file=$build_dir/7_finish.gds \
    -r flow/top/stream_gds.py >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_finish.spef
foreach corner $repair_corners {
    read_spef -corner $corner $build_dir/7_finish.spef
}

report_stage 7_finish $repair_corners

set balance [open $report_dir/7_finish.balance w]
foreach corner $repair_corners {
    report_balance $balance $corner
}
close $balance

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

set picture_path $report_dir/7_finish.png
gui::show "source flow/picture.tcl" false
