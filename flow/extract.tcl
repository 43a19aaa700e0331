# ============================================================================
# extract.tcl    Parasitics of a routed stage, in a session of its own
# ============================================================================

# Extraction drops the router's patches from the database in memory, so it
# runs apart from any session that routes again or saves.
source flow/platform.tcl

set build_dir $::env(BUILD_DIR)
set stage     $::env(EXTRACT_STAGE)

read_db $build_dir/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
