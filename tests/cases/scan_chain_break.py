#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 6 or sys.argv[4] not in ("bypass", "cut"):
    sys.exit("usage: scan_chain_break.py NETLIST CHAINS CHAIN bypass|cut OUT")
netlist, chains, chain, mode, out = sys.argv[1:6]

first = None
with open(chains) as handle:
    for line in handle.read().split("\n")[1:]:
        fields = line.split()
        if fields and fields[0] == chain:
            first = "\\" + fields[4].replace("\\[", "[").replace("\\]", "]")
if first is None:
    sys.exit(f"no chain {chain} in {chains}")

with open(netlist) as handle:
    text = handle.read()

instance = re.compile(r"^ (SDF\w+) (\\?\S+) *\((.*?)\);", re.S | re.M)
pins = {}
spans = {}
for match in instance.finditer(text):
    pins[match.group(2)] = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
    spans[match.group(2)] = match.span(3)
if first not in pins:
    first = first[1:]
if first not in pins:
    sys.exit(f"no scan flop {first} in {netlist}")

# bypass: the follower of the chain's first flop takes the chain's input, so the chain is one flop
# short and its inversion flips. cut: the first flop reads a constant.
scan_input = pins[first]["SI"]
if mode == "cut":
    target = first
    new_input = "1'b0"
else:
    # through any buffers that placement or hold repair put into the chain
    buffers = {}
    for match in re.finditer(r"^ (BUF\w+|HB\w+) (\\?\S+) *\((.*?)\);", text, re.S | re.M):
        connections = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        buffers[connections.get("A")] = connections.get("Y")
    net = pins[first]["QN"]
    while net in buffers:
        net = buffers[net]
    followers = [name for name, connections in pins.items() if connections.get("SI") == net]
    if len(followers) != 1:
        sys.exit(f"{first} drives {len(followers)} scan inputs")
    target = followers[0]
    new_input = scan_input

start, end = spans[target]
body = re.sub(r"\.SI\([^()]*\)", f".SI({new_input})", text[start:end])
with open(out, "w") as handle:
    handle.write(text[:start] + body + text[end:])
print(f"chain {chain}: {mode} at {target}, scan input now {new_input}")
