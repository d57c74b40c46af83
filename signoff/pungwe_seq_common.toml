# the configuration of the design, shared by the release (signoff/pungwe_seq.toml) and by a metal-only change on its
# layout (signoff/pungwe_seq_eco.toml), each of which adds its own frozen check
include = "signoff/pungwe_seq.limits.toml"
design = "design.json"

# the folders of the synthesized netlist and of the layout judged; a trial or an ECO gives its own with -D
[vars]
synth = "build/synth"
layout = "build/flow"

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

# the single-issue figures of the bench (doc/interface.rst, Latency and throughput)
[[goal]]
figure = "bench_single_ingress_latency_cycles"
max = 10

[[goal]]
figure = "bench_single_outer_products_per_kcycle"
min = 250

# the 1.0 GHz grade of release 1.5: the functional clock's period at SS, shorter than the locked limits' 1.176 ns
[[goal]]
figure = "period_ns"
max = 1.000
