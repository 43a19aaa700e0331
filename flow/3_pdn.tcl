# ============================================================================
# 3_pdn.tcl    Power grid, rails to M6 supply pins
# ============================================================================

source flow/common.tcl

read_db $build_dir/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name Core -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains Core -pins M6

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing 0.072 -pitch $strap_m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing 0.096 -pitch $strap_m6_pitch -offset 0.513 \
    -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supply pins are horizontal M4 stripes, so M5 straps cross every
# macro and carry its current up to the M6 straps.
define_pdn_grid -name sram -voltage_domains Core -macro -cells $macro_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]

add_pdn_stripe -grid sram -layer M5 -width $strap_m5_width -spacing 0.072 -pitch $sram_m5_pitch \
    -offset 1.0

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS
save_stage 3_pdn
