# ============================================================================
# tie_engine_scan_input.py    Top netlist copy with one engine chain cut
# ============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Chain 1 of engine 3, which is top chain 13, is tied low at the engine's
# scan input instead of driven by its last inbound stage.
instance = re.search(r"bp_engine \\engine_column\[3\]\.engine_core +\((.*?)\);", text, re.S)
if instance is None:
    sys.exit(f"no engine_column[3] in {source}")
connection = re.search(r"\.scan_in\(\{([^{}]*)\}\)", instance.group(1))
if connection is None:
    sys.exit("engine_column[3] has no scan_in bus")

# The bus is listed from bit 3 down to bit 0. The bits keep their white
# space, which ends an escaped name.
bits = connection.group(1).split(",")
if len(bits) != 4:
    sys.exit(f"scan_in of engine_column[3] has {len(bits)} bits")
print(f"scan_in[1] of engine_column[3] leaves {bits[2].strip()}")
bits[2] = " 1'b0 "

start = instance.start(1) + connection.start(1)
end   = instance.start(1) + connection.end(1)
open(target, "w").write(text[:start] + ",".join(bits) + text[end:])
