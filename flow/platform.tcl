# ============================================================================
# platform.tcl    Kit file locations and cell classes
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

set corner_process(slow)    SS
set corner_process(typical) TT
set corner_process(fast)    FF

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# Standard cells of one corner, threshold flavors L, SL or R
proc cell_liberty {corner vts} {
    global lib_dir corner_process
    set process $corner_process($corner)
    set files {}
    foreach vt $vts {
        set flavor ${vt}VT
        lappend files $lib_dir/asap7sc7p5t_AO_${flavor}_${process}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${process}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_OA_${flavor}_${process}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
        lappend files $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${process}_nldm_211120.lib.gz
    }
    return $files
}

proc sequential_liberty {corner vt} {
    global lib_dir corner_process
    return $lib_dir/asap7sc7p5t_SEQ_${vt}VT_$corner_process($corner)_nldm_220123.lib
}

# The SRAM has one typical view, which serves every corner.
proc macro_liberty {master} {
    global lib_dir
    return $lib_dir/$master.lib
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

set tech_lef $lef_dir/asap7_tech_1x_201209.lef

proc cell_lefs {vts} {
    global lef_dir
    set files {}
    foreach vt $vts {
        lappend files $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    return $files
}

proc macro_lef {master} {
    global lef_dir
    return $lef_dir/$master.lef
}

# ----------------------------------------------------------------------------
# Physical
# ----------------------------------------------------------------------------

set site_name       asap7sc7p5t
set site_width      0.054
set row_height      0.270
set tracks_tcl      $platform_dir/openRoad/make_tracks.tcl
set rc_tcl          $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

# Cells the tools never pick: the kit's weak and small cells, flops without a
# scan twin, clock gates, which come only from the wrapper, and the regular
# flavor, which serves only the wrapper's clock gate and the port drivers.
set dont_use_cells {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_*
    DFFLQx4_*
    ICG*
    *_ASAP7_75t_R
}
