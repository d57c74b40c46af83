include = "signoff/pungwe_seq.limits.toml"
design = "design.json"

# the build folder whose layout is judged; an ECO or a trial gives its own with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/synth/pungwe_seq.v"
def = "$build/flow/final.def"
gds = "$build/flow/final.gds"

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
