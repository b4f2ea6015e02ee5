include = "signoff/hebe_rcu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/hebe_rcu.synth.v"
odb = "build/pnr/final.odb"
gds = "build/pnr/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# scan is stitched after placement, so the RTL's scan ports are placeholders
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by location after placement"

# APB reset into the core clock domain
[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
reason = "APB reset, synchronized into the core domain to reset the crossing's core-side end"
