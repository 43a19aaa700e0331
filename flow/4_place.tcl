# ============================================================================
# 4_place.tcl    Scan insertion, placement and timing repair
# ============================================================================

source flow/common.tcl
source flow/scan_chains.tcl

load_stage 3_pdn slow

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set scan_flops [insert_scan_flops scan_en]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# Chains are stitched by location once the flops have their places.
set chain_lengths [stitch_scan_chains $scan_chains $scan_strip_width]

# Every port that switches meets a buffer, the chain ends included, so the
# level's pin timing does not hang on the logic behind the pin.
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

repair_timing -setup -repair_tns 100

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# Repair buffers come without supply connections.
global_connect

# ----------------------------------------------------------------------------
# Save and report
# ----------------------------------------------------------------------------

save_stage 4_place

estimate_parasitics -placement
report_stage 4_place

set report [open $report_dir/4_place.scan w]
puts $report [format "scan_flops     %d" $scan_flops]
puts $report [format "chain_lengths  %s" $chain_lengths]
close $report

# Congestion estimate only; routing is a later stage.
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
global_route -allow_congestion -verbose -congestion_report_file $report_dir/4_place.congestion.rpt

# The picture goes last, since the session ends with the viewer.
set picture_path $report_dir/4_place.png
gui::show "source flow/picture.tcl" false
