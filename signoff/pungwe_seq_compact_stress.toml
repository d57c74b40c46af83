include = "signoff/pungwe_seq.limits.toml"
design = "tb/stress/pungwe_seq_stress.json"

[vars]
synth = "build/synth"
layout = "build/compact/flow"

[files]
synth = "$synth/pungwe_seq.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pungwe_seq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pungwe_seq_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[power]
workload = "test=stress,period_ns=1.000"
from_ns = "stress_start_ns"
to_ns = "stress_end_ns"
