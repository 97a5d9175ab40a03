include = "signoff/kale_top_900.limits.toml"
design = "designs/kale_top_900.json"

[files]
synth = "build/kale_top_900/1_synth.v"
def = "build/kale_top_900/final.def"
gds = "build/kale_top_900/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kale_top.func.sdc"]
vars = { CORE_PERIOD = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/kale_top.shift.sdc"]
vars = { CORE_PERIOD = "1111" }

[[macro]]
name = "kale_partition"
lef = "build/kale_partition_900/views/kale_partition.lef"
gds = "build/kale_partition_900/final.gds"
lib = { slow = "build/kale_partition_900/views/kale_partition_slow.lib", typical = "build/kale_partition_900/views/kale_partition_typical.lib", fast = "build/kale_partition_900/views/kale_partition_fast.lib" }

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

# scan ports in func mode: the top's wiring to the partitions' west edge keeps 60%
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "the same asynchronous reset pins and reset synchronizers in shift, where scan_en is free and the capture paths are those of func"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_register_core.busy", "u_register_core.done", "pool_ready"]
reason = "request, busy, done and ready levels of the register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_write", "u_register_port.request_addr", "u_register_port.request_wdata", "u_register_core.result_rdata", "u_register_core.result_error"]
reason = "address, data and direction held while the request is high; results held while done is high"

# a fault of the free space sum that only a pool size write during a run of grants shows
[[fault]]
patch = "tests/cases/fault_resize_grant.patch"
fails = "bench:run/test=limits"
