#!/usr/bin/env python3
"""Static IR drop of the two levels against the 2% budget, from each level's sign-off report."""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", action="append", nargs=2, metavar=("NAME", "REPORT"), required=True)
parser.add_argument("--level-limit", type=float, default=1.0)
parser.add_argument("--total-limit", type=float, default=2.0)
args = parser.parse_args()

failures = 0
total = 0.0
for name, path in args.level:
    try:
        with open(path) as handle:
            report = json.load(handle)
        drop = float(report["figures"]["ir_drop_pct"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL: {name}: no IR drop in {path} ({error})")
        failures += 1
        continue
    verdict = report.get("checks", {}).get("ir", {}).get("status", "not run")
    status = "ok" if drop <= args.level_limit else "FAIL"
    if status == "FAIL":
        failures += 1
    print(f"{status}: {name} {drop:.3f}% of the supply, limit {args.level_limit}% (sign-off's ir check: {verdict})")
    total += drop

if failures == 0:
    status = "ok" if total <= args.total_limit else "FAIL"
    if status == "FAIL":
        failures += 1
    print(f"{status}: both levels {total:.3f}%, limit {args.total_limit}%")

print("IR SPLIT " + ("PASS" if failures == 0 else f"FAIL: {failures} failures"))
sys.exit(1 if failures else 0)
