# ============================================================================
# bp_engine.toml    Engine sign-off configuration
# ============================================================================

include  = "signoff/bp_engine.limits.toml"
design   = "designs/bp_engine.json"
patience = 3

[files]
synth = "build/bp_engine/1_synth.v"
odb   = "build/bp_engine/7_finish.odb"
gds   = "build/bp_engine/7_finish.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bp_engine_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bp_engine_shift.sdc"]

# ----------------------------------------------------------------------------
# View SRAM
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location at placement"

# ----------------------------------------------------------------------------
# Port budget against the tap registers
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# Engine testbench
# ----------------------------------------------------------------------------

# The top's bench reaches the engine only through its taps, which hold the
# tile fields between beats and never write tiles under an active row. This
# bench drives the engine's own ports within the interface's rules.
[[extra_bench]]
top      = "bp_engine_tb"
files    = ["tb/bp_engine_tb.sv"]
plusargs = ["+test=bus", "+test=write", "+test=reset"]
