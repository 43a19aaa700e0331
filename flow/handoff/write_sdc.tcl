# ============================================================================
# write_sdc.tcl    Mode constraints of a finished level, resolved
# ============================================================================

source flow/platform.tcl

set level $::env(LEVEL)
set mode  $::env(MODE)
if {$level eq "bp_top"} {
    source flow/top/bp_top.cfg
} else {
    source flow/bp_engine.cfg
}

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Slow and fast corners
# ----------------------------------------------------------------------------

# The committed constraints take their port delays from the register nearest
# the mean clock arrival, found by the sign-off command's script. With both
# corners loaded that register is the nearest at both, and written out by
# name, the constraints no longer need the script.
suppress_message STA 1212
define_corners slow fast
foreach corner {slow fast} {
    if {$level eq "bp_top"} {
        set macro_view [file join $::env(ENGINE_LIB_DIR) bp_engine_$corner.lib]
    } else {
        set macro_view [macro_liberty $macro_master]
    }
    foreach file [concat [cell_liberty $corner $flow_vts] [list $macro_view]] {
        read_liberty -corner $corner $file
    }
}
read_db $::env(LEVEL_DB)

set ::clock_tree_built 1
foreach corner {slow fast} {
    read_spef -corner $corner $::env(LEVEL_SPEF)
}
read_sdc constraints/${level}_$mode.sdc

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

write_sdc -no_timestamp -digits 3 $::env(SDC_OUT)
