#!/usr/bin/env python3
"""Turns the first two-input AND or OR gate of a late-change patch into the other, for the check
that must then fail."""
import json
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    patch = json.load(handle)
swap = {"AND2x2_ASAP7_75t_L": "OR2x2_ASAP7_75t_L", "OR2x2_ASAP7_75t_L": "AND2x2_ASAP7_75t_L"}
for cell in patch["cells"]:
    if cell["master"] in swap:
        print("%s: %s made %s" % (cell["name"], cell["master"], swap[cell["master"]]))
        cell["master"] = swap[cell["master"]]
        break
else:
    sys.exit("no two-input AND or OR gate in the patch")
with open(target, "w") as handle:
    json.dump(patch, handle, indent=1)
