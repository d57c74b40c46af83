include = "signoff/pungwe_seq_common.toml"
name = "pungwe_seq"

# a new implementation in release 1.4's outline: the same ports, pins, pin layers, pin order, die and core, against a
# cut of release 1.4's final layout (outline/release_1_4.def, written by scripts/outline_cut.py). The M9 supply
# straps, which this check leaves out, are held by make straps-check
[frozen]
start = "outline/release_1_4.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5 replaces release 1.4 in the SoC floorplan unchanged: inside the outline everything may change"
