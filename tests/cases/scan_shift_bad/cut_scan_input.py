# ============================================================================
# cut_scan_input.py    Netlist copy with one scan input open
# ============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The scan input of the thousandth scan flop in the file is left open.
connections = list(re.finditer(r"\.SI\([^()]*\)", text))
if len(connections) < 1000:
    sys.exit(f"only {len(connections)} scan inputs in {source}")
cut = connections[999]
print(f"cut {cut.group(0)} at offset {cut.start()}")
open(target, "w").write(text[:cut.start()] + ".SI()" + text[cut.end():])
