include = "signoff/kale_partition_900.limits.toml"
design = "designs/kale_partition_900_eco.json"

[[mode]]
name = "func"
sdc = ["constraints/kale_partition.func.sdc"]
vars = { CORE_PERIOD = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/kale_partition.shift.sdc"]
vars = { CORE_PERIOD = "1111" }

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

[files]
synth = "build/kale_partition_900_eco/1_synth.v"
def = "build/kale_partition_900_eco/final.def"
gds = "build/kale_partition_900_eco/final.gds"

# partition port budgets: the top keeps 55% of the one-cycle path through each port
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.611]
output_ns = [0.0, 0.611]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# the late change is a patch on the routed base partition
[frozen]
start = "build/kale_partition_900/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_charge.stage_effective_cap*", "u_charge.stage_hold_same*", "u_loop.effective_cap_q*", "u_loop.charge_decided_entry[48]*", "_22788_", "_22787_", "_22170_", "hold3301", "_26942_", "_26941_", "_22079_"]
reason = "the late change registers Ceff one stage ahead of the loop and again beside the decision, with a copy of the bypass select (31 new flops on leaves of the stages' clock gates), the hold-off flag's register takes the name of its new inferred type, and the gates of the old flag logic left without loads are removed, with a hold buffer of that logic (the removed gates are named, so the list follows the base layout)"

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 0
