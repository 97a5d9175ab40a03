#!/usr/bin/env python3
"""Compares the floorplan of one grade's layout with another's, from their DEF files."""
import argparse
import re
import sys

MACROS = re.compile(r"^(fakeregfile_|fakeram7_|kale_partition)")


def sections(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for name in ("PINS", "COMPONENTS", "SPECIALNETS"):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if match is None:
            sys.exit("FAIL: %s has no %s section" % (path, name))
        found[name] = match.group(1)
    match = re.search(r"^DIEAREA (.*?);", text, re.M)
    if match is None:
        sys.exit("FAIL: %s has no DIEAREA" % path)
    found["DIEAREA"] = " ".join(match.group(1).split())
    return found


def entries(body):
    items = {}
    for entry in re.split(r"^\s*- ", body, flags=re.M)[1:]:
        words = " ".join(entry.split())
        items[words.split()[0]] = words
    return items


def floorplan(path):
    found = sections(path)
    # A pin placed by hand is FIXED where the placer's is PLACED, at the same place, and the net
    # behind a pin is the netlist's, not the floorplan's.
    pins = {name: re.sub(r"\+ NET \S+ ", "", words.replace("+ FIXED (", "+ PLACED ("))
            for name, words in entries(found["PINS"]).items()}
    macros = {}
    for name, words in entries(found["COMPONENTS"]).items():
        master = words.split()[1]
        if MACROS.match(master):
            placement = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", words)
            macros[name] = (master, placement.groups()[1:] if placement else None)
    grid = " ".join(found["SPECIALNETS"].split())
    return found["DIEAREA"], pins, macros, grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="DEF of the grade whose floorplan is kept")
    parser.add_argument("--layout", required=True, help="DEF of the grade to compare")
    arguments = parser.parse_args()

    die_a, pins_a, macros_a, grid_a = floorplan(arguments.reference)
    die_b, pins_b, macros_b, grid_b = floorplan(arguments.layout)
    faults = []
    if die_a != die_b:
        faults.append("die area %s, not %s" % (die_b, die_a))
    for name in sorted(set(pins_a) | set(pins_b)):
        if pins_a.get(name) != pins_b.get(name):
            faults.append("pin %s differs: %s" % (name, pins_b.get(name, "missing")))
    for name in sorted(set(macros_a) | set(macros_b)):
        if macros_a.get(name) != macros_b.get(name):
            faults.append("macro %s is %s, not %s" % (name, macros_b.get(name), macros_a.get(name)))
    if grid_a != grid_b:
        faults.append("the supply nets' wires differ")
    for fault in faults[:20]:
        print("FAIL: " + fault)
    print("floorplan of %s against %s: die area, %d pins, %d macros and the supply grid compared, %d differences"
          % (arguments.layout, arguments.reference, len(pins_a), len(macros_a), len(faults)))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
