#!/usr/bin/env python3
# the layout without the spare group that the most cells lie nearest to

import math
import re
import sys
from collections import Counter

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")
component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
spare = re.compile(r"^spare_(\d+)_")

spares = []
cells = []
for line in lines:
    match = component.match(line)
    if not match:
        continue
    name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
    group = spare.match(name)
    if group:
        spares.append((int(group.group(1)), x, y))
    elif not re.match(r"^(FILLER|TAPCELL|fake|kale_)", master):
        cells.append((x, y))
if not spares:
    sys.exit(f"no spare cell in {source}")

nearest = Counter()
for x, y in cells:
    group = min(spares, key=lambda entry: math.hypot(entry[1] - x, entry[2] - y))[0]
    nearest[group] += 1
removed, count = nearest.most_common(1)[0]
prefix = f"spare_{removed:02d}_"

kept = [line for line in lines if not (component.match(line) and component.match(line).group(1).startswith(prefix))]
open(target, "w").write("\n".join(kept))
print(f"removed spare group {removed}, the nearest group of {count} cells, from {source}")
