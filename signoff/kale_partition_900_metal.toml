include = "signoff/kale_partition_900.limits.toml"
design = "designs/kale_partition_900_metal.json"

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
synth = "build/kale_partition_900_metal/1_synth.v"
def = "build/kale_partition_900_metal/final.def"
gds = "build/kale_partition_900_metal/final.gds"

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

# the fix in metal: spare cells of the routed base partition connected, every cell in its place
# The fix's nets are routed below M5, so that M5, M6 and the vias that reach them keep every other
# net's wire as it was.
[frozen]
start = "build/kale_partition_900/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6"]
except = ["net92", "spare_06_low", "spare_07_low", "spare_11_low"]
reason = "a fix in metal alone uses spare cells placed in the base layout, which keeps every cell, its place and the fill, and the wires of every net that the fix leaves alone; the nets excepted are the fix's own nets whose pins change and whose old wire reached M5 or M6, which the fix routes anew below M5, so their wire there is gone and no new wire is drawn on the held layers"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
