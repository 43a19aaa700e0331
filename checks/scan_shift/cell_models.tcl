# ============================================================================
# cell_models.tcl    Standard cell simulation models from Liberty
# ============================================================================

yosys -import
source flow/platform.tcl

# Flops come out as registers with nonblocking updates, so a clock that
# passes a gate or a buffer a delta later still samples the old data.
foreach file [cell_liberty typical {L SL R}] {
    read_liberty -ignore_miss_func $file
}
write_verilog -noattr $::env(SCAN_BUILD)/cells.v
