# ============================================================================
# bp_top.toml    Top-level sign-off configuration
# ============================================================================

include  = "signoff/bp_top.limits.toml"
design   = "design.json"
patience = 4

# clk_cfg is clk divided by two outside the block, with its rising edges
# within the offset range of doc/integration.rst, section 3, which both
# mode SDCs give as its source latency: transfers between the two are
# timed and need no synchronizer.
related_clocks = [["clk", "clk_cfg"]]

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

# ----------------------------------------------------------------------------
# Constant outputs and unread inputs (doc/interface.rst, section 3)
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]",
          "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]"]
reason = "read and write addresses are 32-byte aligned"

[[allow]]
what   = "constant_output"
names  = ["m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "read bursts are 1 to 16 beats"

[[allow]]
what   = "constant_output"
names  = ["m_axi_awlen", "m_axi_wlast"]
reason = "every write is one beat: awlen is 0 and wlast is 1"

[[allow]]
what   = "constant_output"
names  = ["m_axi_arsize", "m_axi_awsize", "m_axi_arburst", "m_axi_awburst"]
reason = "every beat is 256 bits (size 5) and every burst is INCR"

[[allow]]
what   = "constant_output"
names  = ["s_axil_rresp[0]", "s_axil_bresp[0]"]
reason = "the register file answers OKAY (0) or SLVERR (2) only"

[[allow]]
what   = "unread_input"
names  = ["m_axi_rlast"]
reason = "the loader counts the beats of each burst it asked for"

[[allow]]
what   = "unread_input"
names  = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "the registers are 32-bit words; the byte offset is not decoded"
