#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: equiv_gate_change.py NETLIST OUT")
netlist, out = sys.argv[1:3]

with open(netlist) as handle:
    text = handle.read()

instance = re.compile(r"^ *(\w+) +(\\?\S+) *\((.*?)\);", re.S | re.M)
gates = []
data_pins = {}
for match in instance.finditer(text):
    pins = {name: net.strip() for name, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
    if match.group(1).startswith(("SDF", "DFF")) and "D" in pins:
        data_pins.setdefault(pins["D"], match.group(2))
    if match.group(1).startswith("AND2x2_") and pins.get("A") != pins.get("B"):
        gates.append((match, pins))

# the first two-input AND that drives a flop's data pin (scan flop after the swap) becomes an OR
for match, pins in gates:
    register = data_pins.get(pins.get("Y"))
    if register is not None:
        break
else:
    sys.exit(f"no AND2x2 drives the data pin of a flop in {netlist}")

cell = match.group(1)
changed = cell.replace("AND2x2_", "OR2x2_", 1)
start, end = match.span(1)
with open(out, "w") as handle:
    handle.write(text[:start] + changed + text[end:])
print(f"{match.group(2)}: {cell} changed to {changed}, driving {register}/D")
