"""Groups failing setup endpoints by class, from the table of scripts/trial_timing.tcl.

    python3 scripts/timing_classes.py FAILING.tsv

Each endpoint goes to the first class whose rule matches its worst path (startpoint, endpoint or an instance that
the path passes); an endpoint that no rule matches is listed under 'other' with its names, so that a new class is
seen. Prints count, worst slack and total negative slack of each class.
"""
import re
import sys

# (class, where, pattern): where is start, end or through
CLASSES = [
    ("ordering range compare", "through", r"^u_order\."),
    ("clock-gate enables", "end", r"gate_cell/ENA$"),
    ("scoreboard read to hazard decision", "start", r"macro_cell"),
    ("report bus stage", "through", r"^report\."),
    ("completion stage", "through", r"^completion\."),
    ("issue pair decision", "through", r"^issue\."),
]


def main():
    rows = []
    with open(sys.argv[1]) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["slack_ps", "endpoint", "startpoint", "instances"]:
            sys.exit("timing_classes: FAIL the table's header is not read")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"timing_classes: FAIL line {number} is not read")
            rows.append((float(fields[0]), fields[1], fields[2], fields[3].split()))
    groups = {}
    other = []
    for slack, end, start, through in rows:
        for name, where, pattern in CLASSES:
            names = {"start": [start], "end": [end], "through": through}[where]
            if any(re.search(pattern, item) for item in names):
                groups.setdefault(name, []).append((slack, end, start))
                break
        else:
            groups.setdefault("other", []).append((slack, end, start))
            other.append((slack, end, start))
    print(f"{'class':44s} {'ends':>6s} {'worst ps':>9s} {'TNS ps':>10s}  worst endpoint <- startpoint")
    print("(TNS counts negative slack only)")
    for name, _, _ in CLASSES + [("other", "", "")]:
        if name not in groups:
            continue
        ends = groups[name]
        worst = min(ends)
        tns = sum(min(e[0], 0.0) for e in ends)
        print(f"{name:44s} {len(ends):6d} {worst[0]:9.1f} {tns:10.1f}  {worst[1]} <- {worst[2]}")
    total = sum(min(r[0], 0.0) for r in rows)
    print(f"{'all':44s} {len(rows):6d} {min(r[0] for r in rows) if rows else 0:9.1f} {total:10.1f}")
    for slack, end, start in sorted(other)[:40]:
        print(f"  other {slack:7.1f} {end} <- {start}")


if __name__ == "__main__":
    main()
