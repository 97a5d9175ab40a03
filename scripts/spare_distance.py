#!/usr/bin/env python3

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
ADMISSION = re.compile(r"^(charge_(valid|queue|cells|source|tag)_q|verdict_(valid|tag|admit|borrowed))[\[$]")
SKIPPED = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


def read_def(path):
    units = None
    cells = []
    regions = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1] == "DISTANCE":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "REGIONS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    parse_statement(section, statement, cells, regions)
                    statement = ""
    if units is None:
        raise SystemExit(f"FAIL: no UNITS DISTANCE in {path}")
    return units, cells, regions


def parse_statement(section, statement, cells, regions):
    words = statement.replace("\\", "").split()
    if not words or words[0] != "-":
        return
    if section == "COMPONENTS":
        name, master = words[1], words[2]
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                cells.append((name, master, float(words[index + 2]), float(words[index + 3]), words[index + 5]))
                return
    else:
        numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", " ".join(words[2:]))]
        regions[words[1]] = [tuple(numbers[i:i + 4]) for i in range(0, len(numbers) - 3, 4)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--limit", type=float, default=15.0)
    parser.add_argument("--keep-out-limit", type=float, default=20.0)
    parser.add_argument("--min-groups", type=int, default=1)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    units, cells, regions = read_def(args.def_file)

    centres = []
    spares = []
    groups = defaultdict(Counter)
    keep_out = [tuple(value / units for value in box) for box in regions.get("loop", [])]
    admission = []
    for name, master, x, y, orient in cells:
        if master not in sizes:
            if SKIPPED.match(master):
                continue
            size = None
        else:
            size = sizes[master]
        if size is None:
            continue
        width, height = size
        if height > 1.0:
            continue
        centre = (x / units + width / 2, y / units + height / 2)
        match = SPARE.match(name)
        if match:
            spares.append(centre)
            groups[int(match.group(1))][master] += 1
        elif not SKIPPED.match(master):
            centres.append((name, centre))
            if ADMISSION.match(name):
                admission.append((x / units, y / units, x / units + width, y / units + height))

    # admission register rows: clusters along each band, bands at least 5 um and clusters at least
    # 8 um apart, as the spare stage draws them
    bands = []
    for box in sorted(admission, key=lambda b: b[1]):
        if bands and box[1] <= bands[-1][-1][1] + 5.0:
            bands[-1].append(box)
        else:
            bands.append([box])
    for band in bands:
        cluster = None
        for box in sorted(band):
            if cluster and box[0] > cluster[2] + 8.0:
                keep_out.append(tuple(cluster))
                cluster = None
            if cluster is None:
                cluster = list(box)
            else:
                cluster = [cluster[0], min(cluster[1], box[1]), max(cluster[2], box[2]), max(cluster[3], box[3])]
        if cluster:
            keep_out.append(tuple(cluster))

    failures = []
    if len(groups) < args.min_groups:
        failures.append(f"{len(groups)} spare groups, at least {args.min_groups} expected")
    if not centres:
        failures.append("no placed standard cell")

    # nearest spare by buckets of 10 um
    buckets = defaultdict(list)
    for x, y in spares:
        buckets[(int(x // 10), int(y // 10))].append((x, y))

    def nearest(point):
        x, y = point
        best = math.inf
        ring = 0
        while ring < 200:
            for i in range(int(x // 10) - ring, int(x // 10) + ring + 1):
                for j in range(int(y // 10) - ring, int(y // 10) + ring + 1):
                    if max(abs(i - int(x // 10)), abs(j - int(y // 10))) != ring:
                        continue
                    for sx, sy in buckets.get((i, j), ()):
                        best = min(best, math.hypot(sx - x, sy - y))
            if best <= ring * 10:
                return best
            ring += 1
        return best

    worst = {"open": (0.0, None), "keep_out": (0.0, None)}
    beyond = Counter()
    for name, centre in centres:
        inside = any(b[0] <= centre[0] <= b[2] and b[1] <= centre[1] <= b[3] for b in keep_out)
        area = "keep_out" if inside else "open"
        distance = nearest(centre) if spares else math.inf
        if distance > worst[area][0]:
            worst[area] = (distance, name, centre)
        if distance > (args.keep_out_limit if inside else args.limit):
            beyond[area] += 1

    kinds = Counter()
    for counts in groups.values():
        kinds.update(counts)
    sizes_seen = Counter(sum(counts.values()) for counts in groups.values())
    print(f"level {args.level}: {len(groups)} spare groups, {sum(kinds.values())} spare cells, "
          f"{len(centres)} other standard cells ({100.0 * sum(kinds.values()) / max(1, len(centres)):.2f}%)")
    print("cells per group: " + ", ".join(f"{size} in {count}" for size, count in sorted(sizes_seen.items())))
    for master, count in sorted(kinds.items()):
        print(f"  {master}: {count}")
    for area, limit in (("open", args.limit), ("keep_out", args.keep_out_limit)):
        distance = worst[area][0]
        where = ""
        if worst[area][1]:
            where = f" ({worst[area][1]} at {worst[area][2][0]:.1f} {worst[area][2][1]:.1f} um)"
        label = "outside the keep-out areas" if area == "open" else "in the keep-out areas"
        print(f"largest distance to a spare {label}: {distance:.1f} um, limit {limit:.1f} um{where}")
        if beyond[area]:
            failures.append(f"{beyond[area]} cells {label} lie further than {limit:.1f} um from a spare, "
                            f"the furthest {distance:.1f} um{where}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"SPARE DISTANCE PASS: {args.level}")


if __name__ == "__main__":
    main()
