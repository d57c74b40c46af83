# the configuration of the compact layout (make LAYOUT=compact), shared by its release (signoff/pungwe_seq_compact.toml)
# and by a metal-only change on it (signoff/pungwe_seq_compact_eco.toml). It is release 1.5's design and synthesized
# netlist in an outline 752 sites narrower, so its record rows and area goal are its own
include = "signoff/pungwe_seq.limits.toml"
design = "design.json"

# the layout's own folder; the synthesized netlist is release 1.5's. A trial or an ECO gives its own with -D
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

# the single-issue figures of the bench (doc/interface.rst, Latency and throughput)
[[goal]]
figure = "bench_single_ingress_latency_cycles"
max = 10

[[goal]]
figure = "bench_single_outer_products_per_kcycle"
min = 250

# release 1.5's grade
[[goal]]
figure = "period_ns"
max = 1.000

# 15% below release 1.5's 29,895 um2, at its height of 110.700 um
[[goal]]
figure = "die_area_um2"
max = 25400.0
