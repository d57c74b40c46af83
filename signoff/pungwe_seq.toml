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

# a new implementation in release 1.4's outline: the same ports, pins, pin layers, pin order, die and core, against a
# cut of release 1.4's final layout (outline/release_1_4.def, written by scripts/outline_cut.py). The M9 supply
# straps, which this check leaves out, are held by make straps-check
[frozen]
start = "outline/release_1_4.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5 replaces release 1.4 in the SoC floorplan unchanged: inside the outline everything may change"

# the 1.0 GHz grade of release 1.5: the functional clock's period at SS, shorter than the locked limits' 1.176 ns
[[goal]]
figure = "period_ns"
max = 1.000
