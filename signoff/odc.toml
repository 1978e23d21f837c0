include = "signoff/odc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/odc/synth.v"
def = "build/odc/final.def"
gds = "build/odc/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/bist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"

[power]
workload = "test=workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"
