include = "signoff/pungwe_seq_compact_common.toml"
name = "pungwe_seq_compact"

# the compact outline against its intended cut (outline/compact.def, written from release 1.5's cut by
# scripts/outline_cut.py narrow): the west pins where release 1.5 has them, the east pins at the same heights on the
# new edge, the south pins in the same order in the centre channel. The M9 supply straps are held by make straps-check
[frozen]
start = "outline/compact.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the compact layout meets the cluster's and the array's wiring where release 1.5 does: inside the outline everything may change"
