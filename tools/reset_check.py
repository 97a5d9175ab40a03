#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim

RESET_CYCLES = 16
ACT_CYCLES = 8
INIT_CYCLES = 400
TRAFFIC_CYCLES = 64
QUIET_CYCLES = 64
TRAFFIC_PORTS = ["charge_queue", "charge_cells", "charge_source", "charge_tag", "reclaim_queue", "reclaim_cells"]


def testbench(top, port_list, imports, outputs, periods):
    names = [name for direction, width, name in port_list]
    missing = [name for name in outputs + list(periods) if name not in names]
    if missing:
        sys.exit(f"{top} has no port {', '.join(missing)}")
    fastest = min(periods, key=periods.get)
    slowest = max(periods.values())
    resets = [name for name in names if name.startswith("rst_")]
    inputs = [name for direction, width, name in port_list if direction == "input" and name not in periods]
    lines = [
        "`timescale 1ns/1ps",
        "module reset_check_tb;",
        "",
        *[f"  import {package}::*;" for package in imports],
        gate_sim.declarations(port_list),
        "",
        f"  {top} dut (.*);",
        "",
        "  // clocks",
    ]
    for clock, period in periods.items():
        lines += [f"  initial {clock} = 1'b0;", f"  always #{period / 2} {clock} = ~{clock};"]
    lines += [
        "",
        "  int checks;",
        "  int unknown;",
        f"  int high [{len(outputs)}];",
        "  bit checking;",
        "  bit traffic;",
        "  int cycle;",
        "",
        f"  // sample every control output at each falling edge of {fastest}",
        f"  always @(negedge {fastest}) begin",
        "    if (checking) begin",
        "      checks++;",
    ]
    for index, name in enumerate(outputs):
        lines += [
            f"      high[{index}] += $countones({name});",
            f"      if ($isunknown({name})) begin",
            "        if (unknown < 20) begin",
            f"          $display(\"FAIL: {name} is %b at %t\", {name}, $realtime);",
            "        end",
            "        unknown++;",
            "      end",
        ]
    lines += [
        "    end",
        "  end",
        "",
        "  // charges on every port and reclaims every other cycle, once the partitions are initialized",
        f"  always @(negedge {fastest}) begin",
        "    cycle++;",
        "    if (traffic) begin",
        "      charge_valid = '1;",
        "      reclaim_valid = {$bits(reclaim_valid){cycle[0]}};",
    ]
    lines += [f"      {name} = {{$bits({name}){{cycle[7:0]}}}};" for name in TRAFFIC_PORTS if name in names]
    lines += [
        "    end else begin",
        "      charge_valid = '0;",
        "      reclaim_valid = '0;",
        "    end",
        "  end",
        "",
        "  initial begin",
        "    $timeformat(-9, 2, \" ns\", 0);",
        "    checks = 0;",
        "    high = '{default: 0};",
        "    unknown = 0;",
        "    checking = 1'b0;",
        "    traffic = 1'b0;",
        "    cycle = 0;",
    ]
    lines += [f"    {name} = '0;" for name in inputs]
    lines += [
        "",
        "    // resets asserted from the start, checks once they have acted",
        f"    #({ACT_CYCLES * slowest});",
        "    checking = 1'b1;",
        f"    #({(RESET_CYCLES - ACT_CYCLES) * slowest});",
        f"    @(negedge {fastest});",
    ]
    lines += [f"    {name} = 1'b1;" for name in resets]
    lines += [
        "",
        "    // initialization, a burst of traffic, and the pipelines drained",
        f"    repeat ({INIT_CYCLES}) @(negedge {fastest});",
        "    traffic = 1'b1;",
        f"    repeat ({TRAFFIC_CYCLES}) @(negedge {fastest});",
        "    traffic = 1'b0;",
        f"    repeat ({QUIET_CYCLES}) @(negedge {fastest});",
        "",
    ]
    if "cfg_valid" in names:
        lines += [
            "    // a configuration read",
            f"    @(negedge {fastest});",
            "    cfg_valid = 1'b1;",
            f"    @(negedge {fastest});",
            "    cfg_valid = 1'b0;",
            f"    repeat ({QUIET_CYCLES}) @(negedge {fastest});",
            "",
        ]
    if "reg_req" in names:
        lines += [
            "    // a register read, four phases",
            "    @(negedge clk_reg);",
            "    reg_req = 1'b1;",
            f"    for (int wait_cycle = 0; wait_cycle < {QUIET_CYCLES} && reg_ack !== 1'b1; wait_cycle++) @(negedge clk_reg);",
            "    reg_req = 1'b0;",
            f"    for (int wait_cycle = 0; wait_cycle < {QUIET_CYCLES} && reg_ack !== 1'b0; wait_cycle++) @(negedge clk_reg);",
            "    repeat (4) @(negedge clk_reg);",
            "",
        ]
    lines += [
        "    // ones seen on each output, to show that it moved",
    ]
    lines += [f"    $display(\"{name}: %0d ones over the run\", high[{index}]);" for index, name in enumerate(outputs)]
    lines += [
        "",
        "    if (unknown != 0) begin",
        "      $display(\"RESET CHECK FAIL: %0d unknown samples of %0d\", unknown, checks);",
        "      $error(\"control output unknown after reset\");",
        "      $finish;",
        "    end",
        f"    $display(\"RESET CHECK PASS: {len(outputs)} control outputs known in %0d samples from %0d ns\", checks,",
        f"             {ACT_CYCLES * slowest});",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(usage="%(prog)s --sim COMMAND --top LEVEL --outputs A,B --clock NAME=NS ... "
                                           "(--netlist FILE ... | --rtl FILE ...) --out DIR")
    parser.add_argument("--sim", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--outputs", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--netlist", nargs="+")
    parser.add_argument("--rtl", nargs="+")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if bool(arguments.netlist) == bool(arguments.rtl):
        sys.exit("give either --netlist or --rtl")

    periods = {}
    for clock in arguments.clock:
        name, period = clock.split("=")
        periods[name] = float(period)
    outputs = arguments.outputs.split(",")

    os.makedirs(arguments.out, exist_ok=True)
    imports = []
    if arguments.netlist:
        port_list = gate_sim.ports(arguments.netlist[0], arguments.top)
        files = gate_sim.cell_models(os.path.join(arguments.out, "cells")) + gate_sim.MACRO_MODELS + arguments.netlist
    else:
        port_list, imports = gate_sim.rtl_ports(arguments.rtl, arguments.top)
        files = gate_sim.MACRO_MODELS + [gate_sim.CLOCK_GATE_MODEL] + arguments.rtl
    bench = os.path.join(arguments.out, "reset_check_tb.sv")
    with open(bench, "w") as handle:
        handle.write(testbench(arguments.top, port_list, imports, outputs, periods))

    log = os.path.join(arguments.out, "reset_check.log")
    status, text = gate_sim.run(arguments.sim, files + [bench], "reset_check_tb", arguments.out, log)
    report = [line for line in text.split("\n") if line.startswith("FAIL") or "RESET CHECK" in line or " ones over" in line]
    print("\n".join(report))
    if status != 0 or not any(line.startswith("RESET CHECK PASS") for line in report):
        print(f"reset check of {arguments.top} failed (exit {status}), see {log}")
        print("\n".join(line for line in text.strip().split("\n")[-15:] if line not in report))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
