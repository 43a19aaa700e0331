# ============================================================================
# unmatched.sdc    Functional constraints naming a port that is gone
# ============================================================================

source constraints/bp_engine_func.sdc

# The tile bus valid under a former name, which matches no port
set_input_delay -clock clk -max 300 [get_ports tile_valid_in]
