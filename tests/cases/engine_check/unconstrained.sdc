# ============================================================================
# unconstrained.sdc    Functional constraints without result output delays
# ============================================================================

source constraints/bp_engine_func.sdc

# The result outputs lose their delays and end no timed path.
unset_output_delay -clock clk [get_ports {vox_valid vox_last vox_data[*]}]
