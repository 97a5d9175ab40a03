#!/usr/bin/env python3
# the metal revision's netlist with the spare NAND that forms the clear turned into a NOR

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: metal_gate_change.py NETLIST OUT")
netlist, out = sys.argv[1:3]

with open(netlist) as handle:
    text = handle.read()

pattern = re.compile(r"^( *)NAND2x1_ASAP7_75t_L( +spare_\d+_nand *\([^;]*\.Y\(metal_clear_n\)[^;]*\);)", re.M)
text, count = pattern.subn(r"\1NOR2x1_ASAP7_75t_L\2", text)
if count != 1:
    sys.exit(f"{count} spare NAND gates drive metal_clear_n in {netlist}, not 1")
with open(out, "w") as handle:
    handle.write(text)
print(f"the spare NAND driving metal_clear_n is a NOR in {out}")
