# ============================================================================
# skip_scan_stage.py    Top netlist copy with one engine chain stage bypassed
# ============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Cells with their pin connections, and the cell driving each net
cells = {}
drivers = {}
pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
for cell in pattern.finditer(text):
    master, name, body = cell.group(1), cell.group(2), cell.group(3)
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(((?:\\\S+ )|[^(){},]*)\)", body)}
    cells[name] = (master, pins, cell)
    for pin in ("Y", "QN", "Q"):
        if pin in pins:
            drivers[pins[pin]] = name

# Chain 1 of engine 3, which is top chain 13, loses its last inbound stage,
# the plain flop that drives the engine's scan input through buffers or
# inverters. An inverter takes its place, so the chain keeps its polarity
# and is one flop short.
instance = re.search(r"bp_engine \\engine_column\[3\]\.engine_core +\((.*?)\);", text, re.S)
if instance is None:
    sys.exit(f"no engine_column[3] in {source}")
connection = re.search(r"\.scan_in\(\{([^{}]*)\}\)", instance.group(1))
if connection is None:
    sys.exit("engine_column[3] has no scan_in bus")
bits = [bit.strip() for bit in connection.group(1).split(",")]
if len(bits) != 4:
    sys.exit(f"scan_in of engine_column[3] has {len(bits)} bits")

# The bus is listed from bit 3 down to bit 0.
net = bits[2]
while True:
    if net not in drivers:
        sys.exit(f"no driver of {net}")
    master, pins, cell = cells[drivers[net]]
    if master.startswith("DFF"):
        break
    if not re.match(r"(BUF|HB|INV)", master):
        sys.exit(f"scan_in[1] of engine_column[3] comes from {master} {drivers[net]}")
    net = pins["A"]

name = drivers[net]
if "QN" not in pins or "D" not in pins:
    sys.exit(f"stage {name} ({master}) has no D and QN")
print(f"stage {name} ({master}) bypassed before scan_in[1] of engine_column[3]")
# An escaped name ends at white space.
def reference(net):
    return net + " " if net.startswith("\\") else net

inverter = f"INVx1_ASAP7_75t_L {name} (.A({reference(pins['D'])}), .Y({reference(pins['QN'])}));"
open(target, "w").write(text[:cell.start()] + "\n " + inverter + text[cell.end():])
