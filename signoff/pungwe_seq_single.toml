# Release 1.4: the single-issue setting, added to release 1.3's layout by a metal-only ECO. The same locked limits as
# the frozen design; the design description, RTL, model and bench are the patched copies that make single-src
# writes, the synthesized netlist is the patched RTL's, and the layout is the ECO's (make single-eco)
include = "signoff/pungwe_seq.limits.toml"
name = "pungwe_seq_single"
design = "$single/src/design.json"

[vars]
single = "build/single"
base = "build/flow"
synth = "build/single/synth"
layout = "build/single/eco"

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

# metal only: against release 1.3's final layout, the same cells in the same places, the same base layers, pins,
# pin order and outline. Nothing is excepted
[frozen]
start = "$base/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
reason = "release 1.4 changes connections and the wires of the changed nets on release 1.3's layout, and no cell, place, base layer, pin or outline"

# the single-issue figures of the bench (doc/interface.rst, Latency and throughput)
[[goal]]
figure = "bench_single_ingress_latency_cycles"
max = 10

[[goal]]
figure = "bench_single_outer_products_per_kcycle"
min = 250
