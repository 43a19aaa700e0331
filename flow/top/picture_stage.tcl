# ============================================================================
# picture_stage.tcl    Layout picture of a saved top stage
# ============================================================================

# Usage: QT_QPA_PLATFORM=offscreen STAGE=6_route BUILD_DIR=build/bp_top openroad -no_init -no_splash -exit flow/top/picture_stage.tcl
source flow/top/top_common.tcl

read_db $build_dir/$::env(STAGE).odb

set picture_path $report_dir/$::env(STAGE).png
gui::show "source flow/picture.tcl" false
