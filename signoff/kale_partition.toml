include = "signoff/kale_partition.limits.toml"
design = "designs/kale_partition.json"

[files]
synth = "build/kale_partition/1_synth.v"
def = "build/kale_partition/final.def"
gds = "build/kale_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kale_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kale_partition.shift.sdc"]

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
