import os
import re
import shlex
import subprocess
import sys

KIT_MODELS = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
MACRO_MODELS = ["model/fakeregfile_128x64.v", "model/fakeram7_256x32.v"]
CLOCK_GATE_MODEL = "model/ICGx1_ASAP7_75t_R.v"


# The kit has cell models for RVT alone. The LVT and SLVT copies are renamed, and leave out the
# primitives, which the RVT files already declare.
def cell_models(folder):
    source = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    os.makedirs(folder, exist_ok=True)
    files = []
    for flavour in ["R", "L", "SL"]:
        for name in KIT_MODELS:
            target = os.path.join(folder, name.replace("RVT", flavour + "VT").replace(".v", "_" + flavour + ".v"))
            with open(os.path.join(source, name)) as handle:
                text = handle.read()
            if flavour != "R":
                text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
                text = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, text)
            with open(target, "w") as handle:
                handle.write(text)
            files.append(target)
    return files


def ports(netlist, module):
    found = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if not inside:
                inside = re.match(r"\s*module\s+" + re.escape(module) + r"\b", line) is not None
                continue
            match = re.match(r"\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+)\s*;", line)
            if match:
                found.append((match.group(1), match.group(2) or "", match.group(3)))
            elif re.match(r"\s*(wire|assign|endmodule)\b", line) or re.match(r"\s*[A-Za-z]\w*\s+\\?\S+\s*\(", line):
                break
    if not found:
        sys.exit(f"no ports of {module} in {netlist}")
    return found


# ranges as written in the header, with the packages that it imports
def rtl_ports(files, module):
    for path in files:
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"^module\s+" + re.escape(module) + r"\b(.*?)\);", text, re.S | re.M)
        if match:
            header = re.sub(r"//[^\n]*", "", match.group(1))
            imports = re.findall(r"import\s+(\w+)::\*", header)
            found = re.findall(r"\b(input|output)\s+(?:logic|wire)?\s*(\[[^\]]+\])?\s*(\w+)", header)
            return [(direction, width, name) for direction, width, name in found], imports
    sys.exit(f"no module {module} in the RTL")


def declarations(port_list):
    lines = []
    for direction, width, name in port_list:
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {width + ' ' if width else ''}{name};")
    return "\n".join(lines)


def run(command, files, top, folder, log):
    list_file = os.path.join(folder, "files.f")
    with open(list_file, "w") as handle:
        handle.write("\n".join(files) + "\n")
    arguments = shlex.split(command) + ["-nospecify", "--timescale", "1ns/1ps", "-f", list_file, "--top", top]
    with open(log, "w") as handle:
        handle.write(" ".join(arguments) + "\n")
        handle.flush()
        try:
            status = subprocess.run(arguments, stdout=handle, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            handle.write(f"cannot start the simulator: {error}\n")
            status = 127
    with open(log) as handle:
        text = handle.read()
    return status, text
