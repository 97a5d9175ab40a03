#!/usr/bin/env python3
# the patched layout with the routed fix nets of the scratch route spliced into its NETS section

import argparse
import sys


def net_entries(lines):
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- ") and current is None:
            current = [line]
        elif current is not None:
            current.append(line)
        if current is not None and line.rstrip().endswith(";"):
            name = current[0].split()[1]
            entries[name] = current
            order.append(name)
            current = None
    return start, end, entries, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = open(args.patched).read().split("\n")
    routed = open(args.routed).read().split("\n")
    names = [line.strip() for line in open(args.nets) if line.strip()]
    start, end, entries, order = net_entries(patched)
    _, _, routed_entries, _ = net_entries(routed)

    failures = []
    for name in names:
        key = name.replace("[", "\\[").replace("]", "\\]") if name not in entries else name
        if key not in entries or key not in routed_entries:
            failures.append(f"net {name} is missing from {'the patched' if key not in entries else 'the routed'} layout")
            continue
        text = " ".join(routed_entries[key])
        pins = text.split("+")[0].count("(")
        if pins > 1 and "ROUTED" not in text:
            failures.append(f"net {name} has {pins} pins and no wires in the routed layout")
            continue
        entries[key] = routed_entries[key]
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)

    body = [line for name in order for line in entries[name]]
    with open(args.out, "w") as handle:
        handle.write("\n".join(patched[:start + 1] + body + patched[end:]))
    print(f"{len(names)} nets spliced from {args.routed} into {args.out}")


if __name__ == "__main__":
    main()
