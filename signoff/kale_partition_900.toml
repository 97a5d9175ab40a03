include = "signoff/kale_partition_900.limits.toml"
design = "designs/kale_partition_900.json"

[files]
synth = "build/kale_partition_900/1_synth.v"
def = "build/kale_partition_900/final.def"
gds = "build/kale_partition_900/final.gds"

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
