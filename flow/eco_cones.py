#!/usr/bin/env python3
"""Functional patch of a routed netlist from the netlist of its changed RTL.

Nets are matched by the words they carry when both netlists are simulated with the same random
words at their ports, registers and macro outputs, which keep their names from one synthesis to
the next. No match is trusted as a proof: the flow proves the patched layout against the RTL.
"""

import argparse
import fnmatch
import gzip
import json
import random
import re
import sys
import heapq
from collections import ChainMap

WIDTH = 8192
MASK = (1 << WIDTH) - 1


# liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([^\s\"\)]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            cells[name] = parse_cell(body)
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced liberty group")


def parse_cell(body):
    cell = {"inputs": [], "outputs": {}, "sequential": False, "buses": {}}
    if re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
        cell["sequential"] = True
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([^\s\"\)]+)\"?\s*\)\s*\{", body):
        kind, name = match.groups()
        inner = group_body(body, match.end() - 1)
        direction = re.search(r"direction\s*:\s*\"?(\w+)", inner)
        if not direction:
            continue
        direction = direction.group(1)
        if kind == "bus":
            cell["buses"][name] = direction
            continue
        if direction == "input":
            cell["inputs"].append(name)
        elif direction == "output":
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", inner)
            cell["outputs"][name] = function.group(1) if function else None
    return cell


def compile_function(expression):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*&+|^']|[01]", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def primary():
        token = take()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(expression)
        elif token == "!":
            value = "(M^%s)" % primary()
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = "v[%r]" % token
        while peek() == "'":
            take()
            value = "(M^%s)" % value
        return value

    def conjunction():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in (")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            value = "(%s&%s)" % (value, primary())
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = "(%s^%s)" % (value, conjunction())
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = "(%s|%s)" % (value, exclusive())
        return value

    code = disjunction()
    if position[0] != len(tokens):
        raise ValueError("unparsed function: " + expression)
    return eval("lambda v, M=%d: %s" % (MASK, code))


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-F_xzXZ]+|\d+|\S")


def strip_escape(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.ports = {}
        self.assigns = []
        self.ranges = {}
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            self.parse_statement(statement)

    def statements(self, body):
        tokens = TOKEN.findall(body)
        statement = []
        for token in tokens:
            if token == ";":
                yield statement
                statement = []
            else:
                statement.append(token)

    def parse_statement(self, tokens):
        if not tokens:
            return
        head = tokens[0]
        if head in ("input", "output", "wire", "inout"):
            if len(tokens) > 1 and tokens[1] == "[":
                msb, lsb = int(tokens[2]), int(tokens[4])
                names = [strip_escape(t) for t in tokens[6:] if t != ","]
            else:
                msb = lsb = None
                names = [strip_escape(t) for t in tokens[1:] if t != ","]
            for name in names:
                if msb is not None:
                    self.ranges[name] = (msb, lsb)
                if head != "wire":
                    self.ports[name] = (head, msb, lsb)
            return
        if head == "assign":
            equal = tokens.index("=")
            left = self.expression(tokens[1:equal])
            right = self.expression(tokens[equal + 1:])
            for target, source in zip(left, right):
                self.assigns.append((target, source))
            return
        master = head
        name = strip_escape(tokens[1])
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                depth = 0
                start = index + 3
                end = start
                while True:
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                bits = self.expression(tokens[start:end])
                if bits:
                    pins[pin] = bits
                index = end + 1
            else:
                index += 1
        self.instances[name] = (master, pins)

    def expression(self, tokens):
        """Bits of a connection, most significant first."""
        if not tokens:
            return []
        if tokens[0] == "{":
            bits = []
            part = []
            depth = 0
            for token in tokens[1:-1]:
                if token == "," and depth == 0:
                    bits += self.expression(part)
                    part = []
                    continue
                if token == "{":
                    depth += 1
                elif token == "}":
                    depth -= 1
                part.append(token)
            bits += self.expression(part)
            return bits
        if re.match(r"\d+'", tokens[0]):
            width, value = tokens[0].split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", "").replace("x", "0").replace("z", "0"), base)
            return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(width)))]
        name = strip_escape(tokens[0])
        if len(tokens) >= 4 and tokens[1] == "[":
            if tokens[3] == ":":
                msb, lsb = int(tokens[2]), int(tokens[4])
                step = -1 if msb >= lsb else 1
                return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]
            return ["%s[%s]" % (name, tokens[2])]
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]
        return [name]


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# Boundaries such as a loan exactly at its cap lie on one point of a wide compare, which uniform
# words almost never hit, so a compare of >= would match one of >. Half the patterns are uniform.
# In a quarter every bus holds a value from 0 to 3, and in the last quarter every bus holds one
# shared value, one more, one less or zero, repeating every 24 bits as the ledger fields do.
PATTERN_CLASSES = {}


def pattern_classes(seed):
    if seed not in PATTERN_CLASSES:
        generator = random.Random("classes|%s" % seed)
        uniform = small = shared = 0
        for pattern in range(WIDTH):
            choice = generator.random()
            if choice < 0.5:
                uniform |= 1 << pattern
            elif choice < 0.75:
                small |= 1 << pattern
            else:
                shared |= 1 << pattern
        value_bits = [random.Random("shared|%s|%d" % (seed, bit)).getrandbits(WIDTH) for bit in range(24)]
        PATTERN_CLASSES[seed] = (uniform, small, shared, value_bits)
    return PATTERN_CLASSES[seed]


BUS_CACHE = {}


def bus_word(bus, index, seed):
    """Word of one bit of a bus whose bits move together in the small and shared patterns."""
    key = (bus, seed)
    if key not in BUS_CACHE:
        uniform, small, shared, value_bits = pattern_classes(seed)
        generator = random.Random("bus|%s|%s" % (seed, bus))
        offset = generator.getrandbits(WIDTH), generator.getrandbits(WIDTH)
        small_bits = [generator.getrandbits(WIDTH) & small, generator.getrandbits(WIDTH) & small]
        plus = offset[0] & ~offset[1] & shared
        minus = ~offset[0] & offset[1] & shared
        zero = offset[0] & offset[1] & shared
        carry = plus
        borrow = minus
        shared_bits = []
        for bit in range(64):
            value = value_bits[bit % 24]
            if bit % 24 == 0:
                carry = plus
                borrow = minus
            result = value ^ carry ^ borrow
            carry = value & carry
            borrow = ~value & borrow
            shared_bits.append(result & shared & ~zero & MASK)
        BUS_CACHE[key] = (generator.random(), small_bits, shared_bits)
    _, small_bits, shared_bits = BUS_CACHE[key]
    uniform, small, shared, _ = pattern_classes(seed)
    uniform_word = random.Random("%s|%s|%d" % (seed, bus, index)).getrandbits(WIDTH) & uniform
    small_word = small_bits[index] if index < 2 else 0
    return uniform_word | small_word | shared_bits[index % 64]


def words(key, seed):
    """Word of a free value: a port bit, a register output or a macro output bit."""
    owner, pin, bit = key if len(key) == 3 else (key[0], key[1], 0)
    inverted = False
    if owner == "port":
        name = pin
        pin = ""
    else:
        name = owner
        if pin in ("QN", "IQN"):
            inverted = True
            pin = "Q"
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match and owner != "port" and bit == 0:
        bus, index = match.group(1) + "/" + pin, int(match.group(2))
    elif match:
        bus, index = match.group(1), int(match.group(2))
    elif owner != "port" and pin != "Q":
        bus, index = "%s/%s" % (name, pin), bit
    else:
        word = random.Random("%s|%s|%s" % (seed, name, pin)).getrandbits(WIDTH)
        return MASK ^ word if inverted else word
    word = bus_word(bus, index, seed)
    return MASK ^ word if inverted else word


CLOCK_PINS = ("CLK", "clk", "rclk", "wclk", "clk_in")


class Simulation:
    """Words of every net of a netlist, with cells in evaluation order for later changes."""

    def __init__(self, netlist, seed, extra_cells=(), substitutions=None, rewires=None):
        self.netlist = netlist
        cells = netlist.cells
        self.value = {"1'b0": 0, "1'b1": MASK}
        self.driver = {}
        self.endpoints = {}
        self.loads = {}
        self.clock_net = {}
        substitutions = substitutions or {}
        rewires = rewires or {}
        combinational = []

        for name, (direction, msb, lsb) in netlist.ports.items():
            bits = [name] if msb is None else \
                ["%s[%d]" % (name, bit) for bit in range(msb, lsb + (-1 if msb >= lsb else 1), -1 if msb >= lsb else 1)]
            for bit in bits:
                if direction == "input":
                    self.value[bit] = words(("port", bit, 0), seed)
                else:
                    self.endpoints[("port", bit)] = substitutions.get(bit, bit)

        instances = list(netlist.instances.items())
        for name, (master, pins) in instances:
            if not pins:
                continue
            cell = cells.get(master)
            if cell is None:
                raise SystemExit("no liberty view of %s (%s)" % (master, name))
            if cell["sequential"] or cell["buses"]:
                key = register_key(name)
                if "CLK" in pins:
                    self.clock_net[key] = pins["CLK"][0]
                for pin, bits in pins.items():
                    direction = cell["buses"].get(pin, "output" if pin in cell["outputs"] else "input")
                    for position, net in enumerate(bits):
                        bit = len(bits) - 1 - position
                        if direction == "output":
                            self.value[net] = words((key, pin, bit), seed)
                            self.driver[net] = (name, pin)
                        elif pin not in CLOCK_PINS:
                            net = rewires.get((key, pin, bit), substitutions.get(net, net))
                            self.endpoints[(key, pin, bit)] = net
            else:
                inputs = {pin: substitutions.get(pins[pin][0], pins[pin][0]) for pin in cell["inputs"] if pin in pins}
                outputs = {pin: pins[pin][0] for pin in cell["outputs"] if pin in pins and cell["outputs"][pin]}
                combinational.append((name, master, inputs, outputs))
        for name, master, pins in extra_cells:
            cell = cells[master]
            inputs = {pin: pins[pin] for pin in cell["inputs"] if pin in pins}
            outputs = {pin: pins[pin] for pin in cell["outputs"] if pin in pins}
            if cell["sequential"]:
                for pin, net in outputs.items():
                    self.value[net] = words((register_key(name), pin, 0), seed)
                    self.driver[net] = (name, pin)
                for pin, net in inputs.items():
                    if pin not in CLOCK_PINS:
                        self.endpoints[(register_key(name), pin, 0)] = net
            else:
                combinational.append((name, master, inputs, outputs))
        for target, source in netlist.assigns:
            combinational.append((None, "assign", {"A": substitutions.get(source, source)}, {"Y": target}))

        # evaluation order
        self.functions = {}
        waiting = {}
        ready = []
        for index, (name, master, inputs, outputs) in enumerate(combinational):
            for net in inputs.values():
                self.loads.setdefault(net, []).append(index)
            missing = {net for net in inputs.values() if net not in self.value}
            if missing:
                waiting[index] = missing
            else:
                ready.append(index)
        pending = {}
        for index, missing in waiting.items():
            for net in missing:
                pending.setdefault(net, []).append(index)
        self.order = []
        self.depth = {}
        while ready:
            index = ready.pop()
            self.order.append(index)
            name, master, inputs, outputs = combinational[index]
            level = max([self.depth.get(net, 0) for net in inputs.values()] + [0])
            if not re.match(r"(BUF|HB)", master) and master != "assign":
                level += 1
            for net, word in self.evaluate(combinational[index], self.value).items():
                self.value[net] = word
                self.depth[net] = level
                self.driver[net] = (combinational[index][0], None)
                for load in pending.pop(net, []):
                    waiting[load].discard(net)
                    if not waiting[load]:
                        del waiting[load]
                        ready.append(load)
        if waiting:
            stuck = sorted({net for missing in waiting.values() for net in missing})
            raise SystemExit("%d cells never evaluated, e.g. waiting on %s" % (len(waiting), stuck[:5]))
        self.rank = {index: position for position, index in enumerate(self.order)}
        self.combinational = combinational
        self.cell_of = {}
        for index, (name, master, inputs, outputs) in enumerate(combinational):
            if name is not None:
                self.cell_of[name] = index

    def evaluate(self, entry, value):
        name, master, inputs, outputs = entry
        if master == "assign":
            return {outputs["Y"]: value[inputs["A"]]}
        arguments = {pin: value[net] for pin, net in inputs.items()}
        result = {}
        for pin, net in outputs.items():
            function = self.netlist.cells[master]["outputs"][pin]
            if function not in self.functions:
                self.functions[function] = compile_function(function)
            result[net] = self.functions[function](arguments)
        return result

    def forced(self, net, word):
        """Words that change when one net is forced, through its fan-out."""
        return self.forced_many({net: word})

    def forced_many(self, overrides):
        """Words that change when some nets are forced at once, through their fan-out."""
        overlay = dict(overrides)
        heap = []
        queued = set()
        for net in overrides:
            for load in self.loads.get(net, []):
                if load not in queued:
                    queued.add(load)
                    heapq.heappush(heap, (self.rank[load], load))
        while heap:
            _, index = heapq.heappop(heap)
            entry = self.combinational[index]
            view = ChainMap(overlay, self.value)
            for output, result in self.evaluate(entry, view).items():
                if output in overrides:
                    continue
                if result != self.value.get(output) or output in overlay:
                    overlay[output] = result
                    for load in self.loads.get(output, []):
                        if load not in queued:
                            queued.add(load)
                            heapq.heappush(heap, (self.rank[load], load))
        return overlay

    def clock_nets(self):
        """Nets of the clock trees: those at clock pins and before them through buffers."""
        nets = set()
        stack = list(self.clock_net.values())
        while stack:
            net = stack.pop()
            if net in nets:
                continue
            nets.add(net)
            driver = self.driver.get(net)
            if driver and driver[0] in self.cell_of:
                entry = self.combinational[self.cell_of[driver[0]]]
                if re.match(r"(BUF|CKBUF|HB|INV)", entry[1]):
                    stack.extend(entry[2].values())
        return nets

    def clock_root(self, key):
        """The clock gate or port at the root of a register's clock, through the tree's buffers."""
        net = self.clock_net.get(key)
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return net
            name = driver[0]
            index = self.cell_of.get(name)
            if index is None:
                return name
            entry = self.combinational[index]
            if not re.match(r"(BUF|CKBUF|HB)", entry[1]) or len(entry[2]) != 1:
                return name
            net = list(entry[2].values())[0]
        raise SystemExit("the clock of %s has no root within 64 cells" % key)

    def fan_in(self, nets):
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver and driver[1] is None and driver[0] in self.cell_of:
                stack.extend(self.combinational[self.cell_of[driver[0]]][2].values())
        return seen


def informative(word):
    ones = word.bit_count()
    return 16 <= ones <= WIDTH - 16


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed netlist of the frozen design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", help="the patch, as JSON and as Tcl lists beside it")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--substitutions", type=int, default=4, help="most old nets given a new driver")
    parser.add_argument("--check", help="check this patch against the new netlist, and compute none")
    parser.add_argument("--depth-margin", type=int, default=2,
                        help="most logic levels by which a cut may lie deeper than the net it stands for")
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"], help="outputs that the layout drives")
    parser.add_argument("--join-term", help="FORM:NET, the one term that two rectification points may take, "
                        "NET a net of the new netlist (for example and_not:u_loop.hold_blocks)")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    old = Netlist(arguments.old, cells)
    new = Netlist(arguments.new, cells)
    old_run = Simulation(old, arguments.seed)
    new_run = Simulation(new, arguments.seed)

    # changed endpoints
    def differing(overlay):
        view = ChainMap(overlay, old_run.value)
        result = []
        for key, net in new_run.endpoints.items():
            if inserted(key):
                continue
            if key in old_run.endpoints and view.get(old_run.endpoints[key]) != new_run.value.get(net):
                result.append(key)
        return set(result)

    def inserted(key):
        return key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in arguments.inserted)

    if not arguments.check and not arguments.out:
        parser.error("give --out, or --check with a patch")
    if arguments.check:
        with open(arguments.check) as handle:
            patch = json.load(handle)
        sys.exit(check_patch(old, new, cells, patch, arguments.seed, inserted))

    added = sorted((key for key in new_run.endpoints if key not in old_run.endpoints), key=str)
    changed = differing({})
    print("endpoints: %d old, %d new, %d changed, %d only in the new netlist" %
          (len(old_run.endpoints), len(new_run.endpoints), len(changed), len(added)))
    for key in sorted(changed, key=str):
        print("  changed: %s" % (key,))
    for key in added:
        print("  new: %s" % (key,))

    # registers whose clock comes from another gate than in the frozen layout
    reclocked = []
    for key in sorted(new_run.clock_net):
        if key in old_run.clock_net and old_run.clock_root(key) != new_run.clock_root(key):
            reclocked.append({"register": key, "clock": new_run.clock_root(key)})
            print("  clock of %s: %s in the layout, %s in the new netlist" %
                  (key, old_run.clock_root(key), new_run.clock_root(key)))

    # registers whose inferred type, and so whose name, changed with the logic before them
    renamed = []
    old_names = {register_key(name): name for name in old.instances}
    for name in sorted(new.instances):
        key = register_key(name)
        if key != name and key in old_names and old_names[key] != name:
            renamed.append({"old": old_names[key], "new": name})
            print("  renamed: %s to %s" % (old_names[key], name))

    # registers that only the new netlist has
    old_keys = {key[0] for key in old_run.endpoints}
    new_registers = {}
    for name, (master, pins) in new.instances.items():
        cell = cells[master]
        if cell["sequential"] and not cell["buses"] and register_key(name) not in old_keys:
            new_registers[name] = (master, pins)

    # the old net of least logic depth for each word
    by_word = {}
    for net, word in old_run.value.items():
        if net.startswith("1'b"):
            continue
        if word not in by_word or old_run.depth.get(net, 0) < old_run.depth.get(by_word[word], 0):
            by_word[word] = net
    constants = {0: "1'b0", MASK: "1'b1"}

    patch_cells = {}
    net_map = {}

    def new_net(net):
        return "new:eco_" + net.strip("\\").replace("$", "_")

    def visit(net):
        if net in net_map:
            return net_map[net]
        word = new_run.value[net]
        driver = new_run.driver.get(net)
        if driver is None:
            net_map[net] = "old:" + net
            return net_map[net]
        if driver[0] in new_registers:
            net_map[net] = new_net(net)
            return net_map[net]
        if word in constants:
            net_map[net] = "old:" + constants[word]
            return net_map[net]
        # A cut at an old net deeper than the new one would leave the patch slower than the new
        # netlist, as where the only match is the sum of an adder whose carry chain the new logic
        # does not need. The cell is copied instead.
        if informative(word) and word in by_word and \
                old_run.depth.get(by_word[word], 0) <= new_run.depth.get(net, 0) + arguments.depth_margin:
            net_map[net] = "old:" + by_word[word]
            return net_map[net]
        if informative(word) and (MASK ^ word) in by_word and \
                old_run.depth.get(by_word[MASK ^ word], 0) < new_run.depth.get(net, 0) + arguments.depth_margin:
            name = "eco_inverter_%d" % len([c for c in patch_cells if c.startswith("eco_inverter")])
            patch_cells[name] = ("INVx1_ASAP7_75t_L", {"A": "old:" + by_word[MASK ^ word], "Y": new_net(net)})
            net_map[net] = new_net(net)
            return net_map[net]
        index = new_run.cell_of.get(driver[0])
        if index is None:
            raise SystemExit("the cone reaches %s, whose output no old net carries" % (driver[0],))
        name, master, inputs, outputs = new_run.combinational[index]
        net_map[net] = new_net(net)
        pins = {pin: visit(source) for pin, source in inputs.items()}
        pins.update({pin: new_net(target) for pin, target in outputs.items()})
        patch_cells["eco_" + name.strip("\\").replace("$", "_")] = (master, pins)
        return net_map[net]

    # the naive patch, every changed endpoint's cone
    for key in changed:
        visit(new_run.endpoints[key])
    naive = dict(patch_cells)
    print("cones of the changed endpoints: %d cells" % len(naive))

    # rectification points
    # An old net X that reaches changed endpoints can take a new driver W = X op Z, where Z is a net
    # of either netlist. For each pattern the endpoints behind X must all match the new netlist with
    # X at 0 or with X at 1, and W must give such a value wherever only one of them does. A point
    # that mends a decision fanning out to a whole entry saves copying that entry's cone. Timing
    # repair may have cloned X or built it again behind an inverter, so every old net that carries
    # X or its complement is forced with it. Where few patterns decide W, many nets Z fit by
    # chance, so each choice must also hold on a second set of fresh words.
    endpoint_of = {}
    for key, net in old_run.endpoints.items():
        if key in new_run.endpoints:
            endpoint_of.setdefault(net, []).append(key)
    target = {key: new_run.value[net] for key, net in new_run.endpoints.items()}
    old_clocks = old_run.clock_nets()
    new_clocks = new_run.clock_nets()
    candidates_z = {}
    for net, word in new_run.value.items():
        if informative(word) and net not in new_clocks:
            candidates_z.setdefault(word, ("new", net))
    for net, word in old_run.value.items():
        if informative(word) and net not in old_clocks:
            candidates_z[word] = ("old", net)
    old_groups = {}
    for net, word in old_run.value.items():
        if net not in old_clocks and not net.startswith("1'b") and net in old_run.loads:
            old_groups.setdefault(word, []).append(net)

    def members(run, net):
        """The old nets forced with X, each with 0 where it carries X and 1 where its complement."""
        word = old_run.value[net]
        return [(member, 0) for member in old_groups.get(word, [net])] + \
            [(member, 1) for member in old_groups.get(MASK ^ word, [])]

    def reached(overlay):
        keys = []
        for net in overlay:
            keys.extend(endpoint_of.get(net, []))
        return keys

    def cost(kind, net):
        if kind == "old":
            return 0
        saved_cells, saved_map = dict(patch_cells), dict(net_map)
        visit(net)
        added = len(patch_cells) - len(saved_cells)
        patch_cells.clear()
        patch_cells.update(saved_cells)
        net_map.clear()
        net_map.update(saved_map)
        return added

    forms = [
        ("and", lambda x, z: x & z), ("and_not", lambda x, z: x & (MASK ^ z)),
        ("or", lambda x, z: x | z), ("or_not", lambda x, z: x | (MASK ^ z)),
        ("buffer", lambda x, z: z), ("inverter", lambda x, z: MASK ^ z),
    ]

    def overrides_for(run, group, word):
        return {member: (MASK ^ word if polarity else word) for member, polarity in group}

    validate_seed = arguments.seed + "-validate"
    old_check = Simulation(old, validate_seed)
    new_check = Simulation(new, validate_seed)
    check_target = {key: new_check.value[net] for key, net in new_check.endpoints.items()}

    def holds(group, net, form, kind, z_net):
        x = old_check.value[net]
        z = (old_check if kind == "old" else new_check).value[z_net]
        overlay = old_check.forced_many(overrides_for(old_check, group, dict(forms)[form](x, z)))
        return all(ChainMap(overlay, old_check.value)[old_check.endpoints[key]] == check_target[key]
                   for key in reached(overlay) if key in check_target and not inserted(key))

    substitutions = {}
    remaining = set(changed)
    base_value = dict(old_run.value)
    check_value = dict(old_check.value)
    while remaining and len(substitutions) < arguments.substitutions:
        done = set(substitutions)
        cone = old_run.fan_in([old_run.endpoints[key] for key in remaining])
        found = []
        for net in cone:
            if net.startswith("1'b") or net not in old_run.loads or net in done or net in old_clocks:
                continue
            group = members(old_run, net)
            done.update(member for member, _ in group)
            x = old_run.value[net]
            flipped = old_run.forced_many(overrides_for(old_run, group, MASK ^ x))
            covered = [key for key in reached(flipped) if key in remaining]
            if not covered:
                continue
            low = old_run.forced_many(overrides_for(old_run, group, 0))
            high = old_run.forced_many(overrides_for(old_run, group, MASK))
            ok_low = MASK
            ok_high = MASK
            for key in set(reached(flipped)):
                endpoint = old_run.endpoints[key]
                ok_low &= MASK ^ (low.get(endpoint, old_run.value[endpoint]) ^ target[key])
                ok_high &= MASK ^ (high.get(endpoint, old_run.value[endpoint]) ^ target[key])
            if ok_low | ok_high != MASK:
                continue
            must_one = ok_high & (MASK ^ ok_low)
            must_zero = ok_low & (MASK ^ ok_high)
            for form, function in forms:
                for word, (kind, z_net) in candidates_z.items():
                    w = function(x, word)
                    if w & must_one != must_one or w & must_zero:
                        continue
                    found.append((len(covered), form, kind, z_net, net, group))
        best = None
        found.sort(key=lambda entry: -entry[0])
        for count, form, kind, z_net, net, group in found:
            if best is not None and count < best[0]:
                break
            price = cost(kind, z_net) + (0 if form in ("and", "or", "buffer") else 1) + 1
            if best is not None and price >= best[1]:
                continue
            if holds(group, net, form, kind, z_net):
                best = (count, price, net, form, kind, z_net, group)
        # two points with one term
        # Where synthesis built the decision as two branches, no single net reaches every changed
        # endpoint with a form that mends them all, and the best single point mends few. Two nets
        # then take the same form of the same term at once, and every endpoint that they reach must
        # match the new netlist, on both sets of words.
        points = [best[2:]] if best is not None else []
        if len(substitutions) + 2 <= arguments.substitutions and (best is None or 2 * best[0] < len(remaining)):
            terms = []
            for count, form, kind, z_net, net, group in found:
                if (form, kind, z_net) not in terms:
                    terms.append((form, kind, z_net))
            terms = terms[:8]
            # A term named by the RTL's designer stands alone. The terms that the search finds by
            # their words can be built behind the very compares that they join (trial M5).
            if arguments.join_term:
                form, name = arguments.join_term.split(":", 1)
                if name not in new_run.value or not informative(new_run.value[name]):
                    raise SystemExit("the join term %s is no informative net of the new netlist" % name)
                terms = [(form, "new", name)]
            branches = []
            seen = set(substitutions)
            for net in cone:
                if net.startswith("1'b") or net not in old_run.loads or net in seen or net in old_clocks:
                    continue
                group = members(old_run, net)
                seen.update(member for member, _ in group)
                flipped = old_run.forced_many(overrides_for(old_run, group, MASK ^ old_run.value[net]))
                covered = {key for key in reached(flipped) if key in remaining}
                if 4 * len(covered) >= len(remaining):
                    branches.append((len(covered), net, group))
            branches.sort(key=lambda entry: (-entry[0], entry[1]))
            branches = branches[:40]

            def pair_overrides(run, z_run, first, second, form, kind, z_net):
                z = z_run.value[z_net] if kind == "new" else run.value[z_net]
                overrides = {}
                for _, net, group in (first, second):
                    overrides.update(overrides_for(run, group, dict(forms)[form](run.value[net], z)))
                return overrides

            def pair_mends(run, z_run, goal, first, second, form, kind, z_net):
                overlay = run.forced_many(pair_overrides(run, z_run, first, second, form, kind, z_net))
                keys = {key for key in reached(overlay) if key in goal and not inserted(key)}
                view = ChainMap(overlay, run.value)
                if any(view[run.endpoints[key]] != goal[key] for key in keys):
                    return None
                return keys

            pair = None
            for index, first in enumerate(branches):
                for second in branches[index + 1:]:
                    if {member for member, _ in first[2]} & {member for member, _ in second[2]}:
                        continue
                    for form, kind, z_net in terms:
                        if form in ("buffer", "inverter"):
                            continue
                        keys = pair_mends(old_run, new_run, target, first, second, form, kind, z_net)
                        if keys is None:
                            continue
                        mended = len(keys & remaining)
                        if pair is not None and mended <= pair[0]:
                            continue
                        if pair_mends(old_check, new_check, check_target, first, second, form, kind, z_net) is None:
                            continue
                        pair = (mended, first, second, form, kind, z_net)
            if pair is not None and (best is None or pair[0] > best[0]):
                mended, first, second, form, kind, z_net = pair
                points = [(first[1], form, kind, z_net, first[2]), (second[1], form, kind, z_net, second[2])]
                print("rectification: %s and %s together take %s of themselves and %s net %s, %d endpoints mended" %
                      (first[1], second[1], form, kind, z_net, mended))
        if not points:
            break
        if len(points) == 1:
            count, price, net, form, kind, z_net, group = best
            print("rectification: %s (with %d nets of its word or its complement) takes %s of itself and %s net %s, "
                  "%d endpoints mended, %d cells" % (net, len(group) - 1, form, kind, z_net, count, price))
        for net, form, kind, z_net, group in points:
            substitutions[net] = (form, kind, z_net, group)
        for run, z_run in ((old_run, new_run), (old_check, new_check)):
            overrides = {}
            for net, form, kind, z_net, group in points:
                z = (run if kind == "old" else z_run).value[z_net]
                overrides.update(overrides_for(run, group, dict(forms)[form](run.value[net], z)))
            overlay = run.forced_many(overrides)
            for key, value in overlay.items():
                run.value[key] = value
        remaining = {key for key in remaining
                     if old_run.value[old_run.endpoints[key]] != target[key]}
    # Old nets behind a substituted net carry other values in the patched layout, so no cone may be
    # cut at them.
    moved = {net for net, value in old_run.value.items() if value != base_value.get(net)}
    moved |= {net for net, value in old_check.value.items() if value != check_value.get(net)}
    old_run.value = base_value
    old_check.value = check_value
    for word in [word for word, net in by_word.items() if net in moved]:
        del by_word[word]
    for net, word in old_run.value.items():
        if net.startswith("1'b") or net in moved:
            continue
        if word not in by_word or old_run.depth.get(net, 0) < old_run.depth.get(by_word[word], 0):
            by_word[word] = net

    # the patch: cones of the substituted nets and of the endpoints still changed
    patch_cells.clear()
    net_map.clear()
    substituted = []
    for position, (net, (form, kind, z_net, group)) in enumerate(sorted(substitutions.items())):
        z = "old:" + z_net if kind == "old" else visit(z_net)
        output = "new:eco_rectified_%d" % position
        if form in ("and_not", "or_not"):
            inverter = "eco_rectify_inverter_%d" % position
            patch_cells[inverter] = ("INVx1_ASAP7_75t_L", {"A": z, "Y": "new:eco_rectify_not_%d" % position})
            z = "new:eco_rectify_not_%d" % position
        if form == "buffer":
            output = z
        elif form == "inverter":
            patch_cells["eco_rectify_%d" % position] = ("INVx1_ASAP7_75t_L", {"A": z, "Y": output})
        else:
            # the gate reads the group's root, ahead of every net that takes the new driver
            root, polarity = min(group, key=lambda entry: old_run.depth.get(entry[0], 0))
            source = "old:" + root
            if polarity:
                # the net must not take the inverter's name, which the netlist readers refuse
                source = "new:eco_rectify_root_%d" % position
                patch_cells["eco_rectify_source_%d" % position] = ("INVx1_ASAP7_75t_L", {"A": "old:" + root, "Y": source})
            master = "AND2x2_ASAP7_75t_L" if form.startswith("and") else "OR2x2_ASAP7_75t_L"
            patch_cells["eco_rectify_%d" % position] = (master, {"A": source, "B": z, "Y": output})
        # Nets that the group's own buffers and inverters drive keep them, so the new value
        # reaches their loads through the tree that repair built. Only the heads take a new driver.
        names = {member for member, _ in group}

        def behind_member(member):
            net_name = member
            for _ in range(32):
                driver = old_run.driver.get(net_name)
                if not driver or driver[0] not in old_run.cell_of:
                    return False
                entry = old_run.combinational[old_run.cell_of[driver[0]]]
                if not re.match(r"(BUF|HB|INV)", entry[1]) or len(entry[2]) != 1:
                    return False
                net_name = list(entry[2].values())[0]
                if net_name in names:
                    return True
            return False

        complement = None
        for member, polarity in group:
            if behind_member(member):
                continue
            if polarity:
                if complement is None:
                    complement = "new:eco_rectified_not_%d" % position
                    patch_cells["eco_rectify_complement_%d" % position] = \
                        ("INVx1_ASAP7_75t_L", {"A": output, "Y": complement})
                substituted.append({"net": member, "source": complement})
            else:
                substituted.append({"net": member, "source": output})

    rewires = []
    for key in sorted(remaining, key=str):
        source = visit(new_run.endpoints[key])
        if key[0] == "port":
            raise SystemExit("output %s changed" % key[1])
        rewires.append({"instance": key[0], "pin": key[1], "bit": key[2], "net": source})
    for key in added:
        if key[0] not in {register_key(n) for n in new_registers}:
            source = visit(new_run.endpoints[key])
            rewires.append({"instance": key[0], "pin": key[1], "bit": key[2], "net": source})

    registers = []
    for name, (master, pins) in sorted(new_registers.items()):
        connections = {}
        for pin, bits in pins.items():
            net = bits[0]
            if pin in cells[master]["outputs"]:
                connections[pin] = new_net(net)
            elif pin in CLOCK_PINS:
                connections[pin] = "clock:" + new_run.clock_root(register_key(name))
            else:
                connections[pin] = visit(net)
        registers.append({"name": name, "master": master, "pins": connections})

    patch = {
        "cells": [{"name": name, "master": master, "pins": pins} for name, (master, pins) in sorted(patch_cells.items())],
        "registers": registers,
        "substitutions": substituted,
        "rewires": rewires,
        "reclocked": reclocked,
        "renamed": renamed,
    }
    print("patch: %d cells, %d new registers, %d nets given a new driver, %d endpoints rewired, %d registers reclocked" %
          (len(patch["cells"]), len(registers), len(substitutions), len(rewires), len(reclocked)))

    status = check_patch(old, new, cells, patch, arguments.seed, inserted)
    with open(arguments.out, "w") as handle:
        json.dump(patch, handle, indent=1)
    with open(re.sub(r"\.json$", "", arguments.out) + ".tcl", "w") as handle:
        write_tcl(handle, patch)
    sys.exit(status)


def check_patch(old, new, cells, patch, seed, inserted):
    """The patched old netlist against the new one, with fresh words: 0 when every endpoint matches."""
    def plain(token):
        return token.split(":", 1)[1]

    extra = [(cell["name"], cell["master"], {pin: plain(net) for pin, net in cell["pins"].items()})
             for cell in patch["cells"]]
    for register in patch["registers"]:
        extra.append((register["name"], register["master"],
                      {pin: plain(net) for pin, net in register["pins"].items() if not net.startswith("clock:")}))
    seed = seed + "-check"
    check = Simulation(old, seed, extra, {s["net"]: plain(s["source"]) for s in patch["substitutions"]},
                       {(r["instance"], r["pin"], r["bit"]): plain(r["net"]) for r in patch["rewires"]})
    reference = Simulation(new, seed)
    mismatches = [key for key, net in reference.endpoints.items()
                  if not inserted(key) and key in check.endpoints and check.value.get(check.endpoints[key]) != reference.value.get(net)]
    missing = [key for key in reference.endpoints if key not in check.endpoints]
    print("check with fresh words: %d endpoints differ, %d missing" % (len(mismatches), len(missing)))
    for key in (mismatches + missing)[:20]:
        print("  differs: %s" % (key,))
    return 1 if mismatches or missing else 0


def write_tcl(handle, patch):
    def braced(text):
        return "{%s}" % text

    def pins(connections):
        return " ".join("%s %s" % (pin, braced(net)) for pin, net in sorted(connections.items()))

    handle.write("# generated by flow/eco_cones.py\n")
    handle.write("set eco_cells {\n")
    for cell in patch["cells"]:
        handle.write("  {%s %s {%s}}\n" % (braced(cell["name"]), cell["master"], pins(cell["pins"])))
    handle.write("}\nset eco_registers {\n")
    for register in patch["registers"]:
        handle.write("  {%s %s {%s}}\n" % (braced(register["name"]), register["master"], pins(register["pins"])))
    handle.write("}\nset eco_substitutions {\n")
    for substitution in patch["substitutions"]:
        handle.write("  {%s %s}\n" % (braced(substitution["net"]), braced(substitution["source"])))
    handle.write("}\nset eco_rewires {\n")
    for rewire in patch["rewires"]:
        handle.write("  {%s %s %d %s}\n" % (braced(rewire["instance"]), rewire["pin"], rewire["bit"], braced(rewire["net"])))
    handle.write("}\nset eco_renamed {\n")
    for entry in patch["renamed"]:
        handle.write("  {%s %s}\n" % (braced(entry["old"]), braced(entry["new"])))
    handle.write("}\nset eco_reclocked {\n")
    for entry in patch["reclocked"]:
        handle.write("  {%s %s}\n" % (braced(entry["register"]), braced(entry["clock"])))
    handle.write("}\n")


def forced_with(run, overlay, net, word):
    """As Simulation.forced, on top of earlier forced nets."""
    saved = {}
    for key, value in overlay.items():
        saved[key] = run.value.get(key)
        run.value[key] = value
    try:
        extra = run.forced(net, word)
    finally:
        for key, value in saved.items():
            if value is None:
                del run.value[key]
            else:
                run.value[key] = value
    merged = dict(overlay)
    merged.update(extra)
    return merged


if __name__ == "__main__":
    main()
