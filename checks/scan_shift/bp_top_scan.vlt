// ============================================================================
// bp_top_scan.vlt    Verilator settings of the top scan simulation
// ============================================================================

`verilator_config

// The engine is verilated once, as a block of its own, for all six
// instances. Flattened, the top took about seven minutes to verilate.
hier_block -module "bp_engine"
