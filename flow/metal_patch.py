#!/usr/bin/env python3
# UNDERFLOW cleared by a register write, as a patch of the routed partition in spare cells alone
#
# The write's decode and the clear are formed in spare gates from nets the layout already has: the
# address compare that the read path decodes, the request and direction registers and the
# configuration unit's reset. The counter is cleared as its reset clears it: the reset's pins
# inside the logic that feeds the counter alone move to a net that also falls on the clear, and
# the error flag's next value takes the timeout alone on a cleared write.

import argparse
import importlib.util
import json
import math
import os
import re
import sys

spec = importlib.util.spec_from_file_location("eco_cones", os.path.join(os.path.dirname(__file__), "eco_cones.py"))
eco_cones = importlib.util.module_from_spec(spec)
spec.loader.exec_module(eco_cones)

UNDERFLOW_ADDRESS = 0xF06
ADDRESS_BITS = 12
REPEATERS = re.compile(r"^(BUF|HB|INV|CKINV)")


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, bits in pins.items():
                for net in bits:
                    if pin in cell["outputs"]:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.netlist.instances[name][0]

    def pin_net(self, name, pin):
        return self.netlist.instances[name][1][pin][0]

    def sequential(self, name):
        cell = self.cells.get(self.master(name))
        return cell is None or cell["sequential"]

    def register(self, key):
        found = [name for name in self.netlist.instances
                 if eco_cones.register_key(name) == key and self.master(name).startswith("SDF")]
        if len(found) != 1:
            raise SystemExit(f"FAIL: register {key} matches {len(found)} flops")
        return found[0]

    def function(self, name, pin):
        return self.cells[self.master(name)]["outputs"][pin]

    def inputs(self, name):
        cell = self.cells[self.master(name)]
        pins = self.netlist.instances[name][1]
        return [(pin, pins[pin][0]) for pin in cell["inputs"] if pin in pins]

    def outputs(self, name):
        cell = self.cells[self.master(name)]
        pins = self.netlist.instances[name][1]
        return [(pin, pins[pin][0]) for pin in cell["outputs"] if pin in pins]


def evaluate(function, values, mask):
    return eco_cones.compile_function(function)(values) & mask


# nets that a register's output reaches through repeaters alone, with their polarity
def repeater_tree(design, net, inverted):
    tree = {net: inverted}
    pending = [net]
    while pending:
        current = pending.pop()
        for name, pin in design.loads.get(current, []):
            master = design.master(name)
            if not REPEATERS.match(master) or design.sequential(name):
                continue
            for _, output in design.outputs(name):
                if output not in tree:
                    tree[output] = tree[current] ^ master.startswith(("INV", "CKINV"))
                    pending.append(output)
    return tree


# a net that equals the address compare, or its complement, over the address registers alone
def address_compare(design, address_nets):
    width = 1 << ADDRESS_BITS
    mask = (1 << width) - 1
    values = {}
    for bit, net in enumerate(address_nets):
        word = 0
        for pattern in range(width):
            if (pattern >> bit) & 1:
                word |= 1 << pattern
        values[net] = mask ^ word
    target = 1 << UNDERFLOW_ADDRESS

    def value(net, depth=0):
        if net in values:
            return values[net]
        values[net] = None
        if net not in design.driver or depth > 60:
            return None
        name, pin = design.driver[net]
        if design.sequential(name) or design.function(name, pin) is None:
            return None
        inputs = {}
        for input_pin, input_net in design.inputs(name):
            word = value(input_net, depth + 1)
            if word is None:
                return None
            inputs[input_pin] = word
        values[net] = evaluate(design.function(name, pin), inputs, mask)
        return values[net]

    reached = set()
    pending = list(address_nets)
    while pending:
        net = pending.pop()
        for name, _ in design.loads.get(net, []):
            if design.sequential(name):
                continue
            for _, output in design.outputs(name):
                if output not in reached:
                    reached.add(output)
                    pending.append(output)
    found = []
    for net in sorted(reached):
        word = value(net)
        if word == target:
            found.append((net, False))
        elif word == mask ^ target:
            found.append((net, True))
    if not found:
        raise SystemExit("FAIL: no net of the layout decodes the UNDERFLOW address")
    return found


# gates whose every load lies in the logic that feeds the given pins alone
def exclusive_cone(design, sinks, boundary):
    members = set()
    changed = True
    candidates = set()
    pending = [design.pin_net(name, pin) for name, pin in sinks]
    while pending:
        net = pending.pop()
        if net in boundary or net not in design.driver:
            continue
        name, _ = design.driver[net]
        if design.sequential(name) or name in candidates:
            continue
        candidates.add(name)
        pending += [input_net for _, input_net in design.inputs(name)]
    sink_pins = set(sinks)
    while changed:
        changed = False
        for name in sorted(candidates - members):
            inside = True
            for _, output in design.outputs(name):
                if output in design.netlist.ports:
                    inside = False
                for load in design.loads.get(output, []):
                    if load not in sink_pins and load[0] not in members:
                        inside = False
            if inside:
                members.add(name)
                changed = True
    return members, candidates


def read_places(path):
    places = {}
    units = 1000.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--avoid", help="file of spare cells that the patch passes over")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    avoided = set()
    if args.avoid:
        avoided = {line.strip() for line in open(args.avoid) if line.strip()}

    cells = eco_cones.read_liberty(args.liberty)
    design = Design(eco_cones.Netlist(args.netlist, cells), cells)
    places = read_places(args.def_file)

    # registers
    valid = design.register("cfg_valid_q")
    write = design.register("cfg_write_q")
    address = [design.register(f"cfg_addr_q[{bit}]") for bit in range(ADDRESS_BITS)]
    reset = design.register("reset_config_n")
    timeout = design.register("u_config.timeout")
    error = design.register("u_config.cfg_error")
    counter = [design.register(f"u_config.underflow[{bit}]") for bit in range(16)]

    # the configuration unit's reset and its polarity on each net of its tree
    reset_tree = repeater_tree(design, design.pin_net(reset, "QN"), True)
    reset_true = sorted(net for net, inverted in reset_tree.items() if not inverted)
    reset_false = sorted(net for net, inverted in reset_tree.items() if inverted)

    # the address compare
    compares = address_compare(design, [design.pin_net(name, "QN") for name in address])
    compare_net, compare_inverted = compares[0]

    # the timeout flag, true polarity
    timeout_tree = repeater_tree(design, design.pin_net(timeout, "QN"), True)
    timeout_true = sorted(net for net, inverted in timeout_tree.items() if not inverted)

    # reset pins inside the logic that feeds the counter alone
    sinks = [(name, "D") for name in counter]
    members, cone = exclusive_cone(design, sinks, set(reset_tree))
    entries = []
    for name in sorted(cone):
        for pin, net in design.inputs(name):
            if net in reset_tree:
                if name not in members:
                    raise SystemExit(f"FAIL: the reset enters the counter's logic through {name}, which also feeds other logic")
                entries.append((name, pin, reset_tree[net]))
    for name, pin in sinks:
        if design.pin_net(name, pin) in reset_tree:
            raise SystemExit(f"FAIL: the reset drives {name}/{pin} directly")
    if not entries:
        raise SystemExit("FAIL: no reset pin in the counter's logic")

    # logical patch: (role, spare kind, {pin: net}); nets named new: are made by the patch
    reset_net = reset_true[0] if reset_true else None
    reset_low = design.pin_net(reset, "QN")
    gates = [
        ("request", "nor", {"A": design.pin_net(valid, "QN"), "B": design.pin_net(write, "QN")}, "new:metal_request"),
    ]
    if compare_inverted:
        gates.append(("decode", "nor", {"A": reset_low, "B": compare_net}, "new:metal_decode"))
    else:
        if reset_net is None:
            raise SystemExit("FAIL: no true-polarity net in the configuration reset's tree")
        gates.append(("decode", "and_or", {"A1": reset_net, "A2": compare_net}, "new:metal_decode"))
    gates += [
        ("clear_n", "nand", {"A": "new:metal_request", "B": "new:metal_decode"}, "new:metal_clear_n"),
        ("clear", "inv", {"A": "new:metal_clear_n"}, "new:metal_clear"),
    ]
    if reset_net is None:
        gates.append(("reset_true", "inv", {"A": reset_low}, "new:metal_reset"))
        reset_net = "new:metal_reset"
    gates += [
        ("keep", "or_and", {"A1": reset_net, "A2": reset_net, "B": "new:metal_clear_n"}, "new:metal_keep_unbuffered"),
        ("keep_buffer", "buf", {"A": "new:metal_keep_unbuffered"}, "new:metal_keep"),
    ]
    if any(inverted for _, _, inverted in entries):
        gates.append(("clear_reset", "inv", {"A": "new:metal_keep"}, "new:metal_clear_reset"))
    if not timeout_true:
        gates.append(("timeout", "inv", {"A": design.pin_net(timeout, "QN")}, "new:metal_timeout"))
        timeout_net = "new:metal_timeout"
    else:
        timeout_net = timeout_true[0]
    error_next = design.pin_net(error, "D")
    gates.append(("error", "mux", {"A1": error_next, "A2": "new:metal_clear_n", "B1": "new:metal_clear", "B2": timeout_net},
                  "new:metal_error_next"))

    # moved pins of the layout's own cells
    moves = [(error, "D", "new:metal_error_next")]
    for name, pin, inverted in entries:
        moves.append((name, pin, "new:metal_clear_reset" if inverted else "new:metal_keep"))

    # spares: each gate takes the free spare of its kind nearest to the cells it connects
    spares = {}
    for name in design.netlist.instances:
        match = re.match(r"^spare_(\d+)_([a-z_]+?)(_[ab])?$", name)
        if match:
            spares.setdefault(match.group(2), []).append(name)
    anchor_cells = [valid, write, reset, timeout, error] + counter
    centre = (sum(places[name][0] for name in anchor_cells) / len(anchor_cells),
              sum(places[name][1] for name in anchor_cells) / len(anchor_cells))
    used = {}
    edits = []
    for role, kind, pins, output in gates:
        choices = [name for name in spares.get(kind, []) if name not in used.values() and name not in avoided]
        if not choices:
            raise SystemExit(f"FAIL: no free spare {kind} for {role}")
        spare = min(choices, key=lambda name: math.dist(places[name], centre))
        used[role] = spare
        output_pin = list(cells[design.master(spare)]["outputs"])[0]
        edits.append((spare, output_pin, output))
        for pin, net in pins.items():
            edits.append((spare, pin, net))

    held = {}
    for spare in used.values():
        for pin, net in design.inputs(spare):
            if not any(edit[0] == spare and edit[1] == pin for edit in edits):
                held[f"{spare}/{pin}"] = net

    changed = sorted({net for _, _, net in edits + moves} | {design.pin_net(name, pin) for name, pin, _ in moves}
                     | {design.pin_net(spare, pin) for spare, pin, _ in edits if pin in dict(design.inputs(spare))})
    with open(args.out + ".tcl", "w") as handle:
        handle.write("# generated by flow/metal_patch.py from the routed partition's netlist\n")
        handle.write("set metal_edits {\n")
        for instance, pin, net in edits + moves:
            handle.write(f"  {{{instance}}} {pin} {{{net}}}\n")
        handle.write("}\n")
        handle.write("set metal_nets {\n")
        for net in changed:
            handle.write(f"  {{{net}}}\n")
        handle.write("}\n")
    report = {
        "address_compare": {"net": compare_net, "inverted": compare_inverted, "candidates": len(compares)},
        "reset_register": reset, "reset_pins_moved": len(entries),
        "spares": {role: {"cell": spare, "master": design.master(spare), "at_um": places[spare]} for role, spare in used.items()},
        "held_inputs": held,
        "moved_pins": [f"{name}/{pin}" for name, pin, _ in moves],
        "nets_changed": changed,
    }
    with open(args.out + ".json", "w") as handle:
        json.dump(report, handle, indent=1)
    print(f"address compare: {compare_net}{' (inverted)' if compare_inverted else ''}, {len(compares)} candidates")
    print(f"reset pins moved in the counter's logic: {len(entries)} ({sum(1 for e in entries if e[2])} of them active high)")
    for role, spare in used.items():
        print(f"{role}: {spare} {design.master(spare)} at {places[spare][0]:.1f} {places[spare][1]:.1f} um")
    if avoided:
        print(f"spare cells passed over: {', '.join(sorted(avoided))}")
    print(f"spare cells used: {len(used)}, layout pins moved: {len(moves)}, nets changed: {len(changed)}")


if __name__ == "__main__":
    main()
