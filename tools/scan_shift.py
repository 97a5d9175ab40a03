#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim

MARKER = [1, 1, 1, 0, 1, 0, 0, 0]
PATTERN = [0, 0, 1, 1]
PERIOD_NS = 10.0
BLOCK_CHAINS = 4


def read_chains(path):
    chains = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) >= 4:
            chains[int(fields[0])] = (int(fields[2]), int(fields[3]))
    if not chains:
        sys.exit(f"no chains in {path}")
    return chains


def scan_flops(netlist):
    with open(netlist) as handle:
        return len(re.findall(r"^\s*SDF\w+\s+\\?\S+\s*\(", handle.read(), re.M))


def sequence(bit):
    if bit < len(MARKER):
        return MARKER[bit]
    return PATTERN[(bit - len(MARKER)) % len(PATTERN)]


def testbench(top, port_list, chains):
    width = len(chains)
    longest = max(length for length, inverting in chains.values())
    cycles = 2 * longest + len(MARKER)
    names = [name for direction, size, name in port_list]
    clocks = [name for name in names if name.startswith("clk_")]
    resets = [name for name in names if name.startswith("rst_")]
    held = [name for direction, size, name in port_list
            if direction == "input" and name not in clocks + resets + ["scan_en", "scan_in"]]
    lengths = ", ".join(str(chains[chain][0]) for chain in range(width))
    inversions = "".join(str(chains[chain][1]) for chain in reversed(range(width)))
    stream = "".join(str(sequence(bit)) for bit in reversed(range(cycles)))
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "",
        gate_sim.declarations(port_list),
        "",
        f"  localparam int CHAINS = {width};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam logic [CHAINS-1:0] INVERTING = {width}'b{inversions};",
        f"  localparam logic [CYCLES-1:0] STREAM = {cycles}'b{stream};",
        "",
        f"  {top} dut (.*);",
        "",
        "  // every clock runs the shift clock",
        "  logic clock = 1'b0;",
        f"  always #{PERIOD_NS / 2} clock = ~clock;",
    ]
    lines += [f"  assign {name} = clock;" for name in clocks]
    lines += [
        "",
        "  int errors [CHAINS];",
        "  int checked [CHAINS];",
        "  int first_error [CHAINS];",
        "  logic expected;",
        f"  localparam logic [{len(MARKER) - 1}:0] MARKER = {len(MARKER)}'b{''.join(str(bit) for bit in MARKER)};",
        f"  logic [{len(MARKER) - 1}:0] recent [CHAINS];",
        "  int seen_length [CHAINS];",
        "  int seen_inverting [CHAINS];",
        "",
        "  initial begin",
        "    scan_en = 1'b1;",
        "    scan_in = '0;",
    ]
    lines += [f"    {name} = 1'b1;" for name in resets]
    lines += [f"    {name} = '0;" for name in held]
    lines += [
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      errors[chain] = 0;",
        "      checked[chain] = 0;",
        "      first_error[chain] = -1;",
        "      seen_length[chain] = -1;",
        "      recent[chain] = 'x;",
        "    end",
        "",
        "    // shift: drive bit n before edge n, after edge n read the bit driven before edge n+1-length",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        scan_in[chain] = STREAM[cycle];",
        "      end",
        "      @(posedge clock);",
        "      @(negedge clock);",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        recent[chain] = {recent[chain], scan_out[chain]};",
        "        if (seen_length[chain] < 0 && (recent[chain] === MARKER || recent[chain] === ~MARKER)) begin",
        "          seen_length[chain] = cycle + 2 - $bits(MARKER);",
        "          seen_inverting[chain] = recent[chain] === ~MARKER;",
        "        end",
        "        if (cycle + 1 >= LENGTH[chain]) begin",
        "          expected = STREAM[cycle + 1 - LENGTH[chain]] ^ INVERTING[chain];",
        "          checked[chain]++;",
        "          if (scan_out[chain] !== expected) begin",
        "            if (errors[chain] == 0) begin",
        "              first_error[chain] = cycle + 1;",
        "            end",
        "            errors[chain]++;",
        "          end",
        "        end",
        "      end",
        "    end",
        "",
        "    // report",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (errors[chain] == 0) begin",
        "        $display(\"chain %0d: length %0d, inverting %0d, %0d bits out as shifted in\", chain, LENGTH[chain],",
        "                 INVERTING[chain], checked[chain]);",
        "      end else begin",
        "        $display(\"chain %0d: length %0d, inverting %0d, FAIL: %0d of %0d bits wrong, first after %0d shifts\",",
        "                 chain, LENGTH[chain], INVERTING[chain], errors[chain], checked[chain], first_error[chain]);",
        "        if (seen_length[chain] < 0) begin",
        "          $display(\"chain %0d: the marker never came out\", chain);",
        "        end else begin",
        "          $display(\"chain %0d: the marker came out after %0d shifts, inverting %0d\", chain, seen_length[chain],",
        "                   seen_inverting[chain]);",
        "        end",
        "      end",
        "    end",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (errors[chain] != 0) begin",
        "        $error(\"scan shift failed\");",
        "        $finish;",
        "      end",
        "    end",
        "    $display(\"SCAN SHIFT PASS: %0d chains, %0d shifts\", CHAINS, CYCLES);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(usage="%(prog)s --sim COMMAND --top LEVEL --netlist FILE --chains FILE "
                                           "[--block-netlist FILE --block-chains FILE] --out DIR")
    parser.add_argument("--sim", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--block-netlist")
    parser.add_argument("--block-chains")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    files = [arguments.netlist]

    # every scan flop sits in a chain
    counts = [(arguments.netlist, chains)]
    if arguments.block_netlist:
        counts.append((arguments.block_netlist, read_chains(arguments.block_chains)))
    for netlist, listed in counts:
        flops = scan_flops(netlist)
        chained = sum(length for length, inverting in listed.values())
        if flops != chained:
            print(f"FAIL: {netlist} has {flops} scan flops, and its chains hold {chained}")
            return 1
        print(f"{netlist}: {flops} scan flops in {len(listed)} chains")

    # chain k of the top runs through chain k % 4 of partition k / 4
    if arguments.block_netlist:
        block = read_chains(arguments.block_chains)
        for chain in range(min(chains)):
            chains[chain] = block[chain % BLOCK_CHAINS]
        files.append(arguments.block_netlist)
    if sorted(chains) != list(range(len(chains))):
        sys.exit(f"chains are not numbered 0 to {len(chains) - 1}: {sorted(chains)}")

    os.makedirs(arguments.out, exist_ok=True)
    port_list = gate_sim.ports(arguments.netlist, arguments.top)
    bench = os.path.join(arguments.out, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write(testbench(arguments.top, port_list, chains))
    files = gate_sim.cell_models(os.path.join(arguments.out, "cells")) + gate_sim.MACRO_MODELS + files + [bench]

    log = os.path.join(arguments.out, "scan_shift.log")
    status, text = gate_sim.run(arguments.sim, files, "scan_shift_tb", arguments.out, log)
    report = [line for line in text.split("\n") if line.startswith("chain ") or "SCAN SHIFT" in line]
    print("\n".join(report))
    if status != 0 or not any(line.startswith("SCAN SHIFT PASS") for line in report):
        print(f"scan shift of {arguments.netlist} failed (exit {status}), see {log}")
        print("\n".join(line for line in text.strip().split("\n")[-15:] if line not in report))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
