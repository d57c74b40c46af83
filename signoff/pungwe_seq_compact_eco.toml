include = "signoff/pungwe_seq_compact_common.toml"
name = "pungwe_seq_compact"

# the base layout of a metal-only ECO, given with -D base=FOLDER
[vars]
base = "build/compact/flow"

[frozen]
start = "$base/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
reason = "a metal-only ECO changes connections and the wires of the changed nets, and no cell, place or base layer"
