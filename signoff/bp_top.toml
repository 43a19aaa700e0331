# ============================================================================
# bp_top.toml    Top-level sign-off configuration
# ============================================================================

include  = "signoff/bp_top.limits.toml"
design   = "design.json"
patience = 4

[vars]
engine = "build/bp_engine/abstract"

[files]
synth = "build/bp_top/1_synth.v"
odb   = "build/bp_top/7_finish.odb"
gds   = "build/bp_top/7_finish.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bp_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bp_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "bp_engine"
lef  = "$engine/bp_engine.lef"
gds  = "build/bp_engine/7_finish.gds"
lib  = { slow = "$engine/bp_engine_slow.lib", typical = "$engine/bp_engine_typical.lib", fast = "$engine/bp_engine_fast.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location at placement"

# ----------------------------------------------------------------------------
# Scan ports in functional mode
# ----------------------------------------------------------------------------

# The scan ports are static in functional mode; shift mode holds them to
# the specification's 2.5 ns.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.010]
output_ns = [0.0, 0.100]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "rst_cfg_n"]
modes  = ["func"]
reason = "both resets are asserted asynchronously and released through bp_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "rst_cfg_n"]
modes  = ["shift"]
reason = "both resets are asserted asynchronously and released through bp_sync"
