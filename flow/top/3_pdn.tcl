# ============================================================================
# 3_pdn.tcl    Top grid on M7 to M9, rails and engine pins
# ============================================================================

source flow/top/top_common.tcl

read_db $build_dir/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name Core -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------

# Rails exist only on the rows of the west block and the corridor, and drop
# to them from every M7 strap. M8 and M9 carry power only, and each rail's
# M9 straps stand well inside the 50 um bump pitch.
define_pdn_grid -name core -voltage_domains Core -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -pitch $strap_m7_pitch \
    -spacing [expr {$strap_m7_pitch / 2 - $strap_m7_width}] -offset 2.7
add_pdn_stripe -grid core -layer M8 -width $strap_m8_width -pitch $strap_m8_pitch \
    -spacing [expr {$strap_m8_pitch / 2 - $strap_m8_width}] -offset 5.4
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -pitch $strap_m9_pitch \
    -spacing [expr {$strap_m9_pitch / 2 - $strap_m9_width}] -offset 5.4

# The layout rules space V6 and V8 cuts wider than the technology LEF that
# pdngen reads, so these arrays get explicit cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Engine supply pins
# ----------------------------------------------------------------------------

# The engines' M6 supply pins meet the M7 straps that cross them.
define_pdn_grid -name engine -voltage_domains Core -macro -cells $engine_master -halo {0 0 0 0}
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078

pdngen

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS
save_stage 3_pdn
