#!/usr/bin/env python3
import argparse
import csv
import sys

MARGIN = 12.0


def load(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"port hold compare: FAIL {path} holds no endpoint")
    table = {}
    for row in rows:
        for key, value in row.items():
            if key not in ("port", "endpoint", "branch", "sets_count"):
                row[key] = float(value)
        for corner in ("ss", "ff"):
            row[f"{corner}_need"] = MARGIN - (row[f"{corner}_slack"] - row[f"{corner}_buffer_delay"])
        table[row["endpoint"]] = row
    return table


def mean(values):
    values = list(values)
    return sum(values) / len(values) if values else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--corner", default="ff", choices=("ss", "ff"))
    parser.add_argument("--groups", default="", help="comma-separated branch name prefixes to report apart")
    args = parser.parse_args()
    before = load(args.before)
    after = load(args.after)
    corner = args.corner

    common = sorted(set(before) & set(after))
    only_before = set(before) - set(after)
    only_after = set(after) - set(before)
    print(f"port endpoints: {len(before)} before, {len(after)} after, {len(common)} in both")
    print(f"buffers: {sum(r['buffers'] for r in before.values()):.0f} before, "
          f"{sum(r['buffers'] for r in after.values()):.0f} after; on endpoints in one table only: "
          f"{sum(before[e]['buffers'] for e in only_before):.0f} before, {sum(after[e]['buffers'] for e in only_after):.0f} after")

    # the delay that repair had to add is the margin less the slack without the hold buffers, and its change splits
    # into those of the capture clock, the launch reference, the hold time and the path without buffers
    parts = ("capture", "launch", "hold", "path")
    print(f"\nat {corner.upper()}, mean over the {len(common)} common endpoints (ps):")
    print(f"  {'':28s} {'before':>8s} {'after':>8s} {'change':>8s}")
    for field in ("need",) + parts + ("buffer_delay", "capture_offset", "slack"):
        b = mean(before[e][f"{corner}_{field}"] for e in common)
        a = mean(after[e][f"{corner}_{field}"] for e in common)
        print(f"  {field:28s} {b:8.1f} {a:8.1f} {a - b:+8.1f}")
    b = mean(before[e]["buffers"] for e in common)
    a = mean(after[e]["buffers"] for e in common)
    print(f"  {'buffers':28s} {b:8.2f} {a:8.2f} {a - b:+8.2f}")

    # by capture branch, copies joined to their gate
    def group(row):
        name = row["branch"].replace("\\", "")
        return name.split("_clone")[0]
    names = sorted({group(after[e]) for e in common} | {group(before[e]) for e in common})
    print(f"\nby clock gate of the capture register (copies joined), at {corner.upper()}:")
    print(f"  {'gate':44s} {'ends':>5s} {'bufs':>9s} {'need':>13s} {'capture':>13s} {'launch':>13s} {'hold':>13s} {'path':>13s}")
    for name in names:
        ends = [e for e in common if group(after[e]) == name]
        if not ends:
            continue
        cells = []
        for field in ("need", "capture", "launch", "hold", "path"):
            b = mean(before[e][f"{corner}_{field}"] for e in ends)
            a = mean(after[e][f"{corner}_{field}"] for e in ends)
            cells.append(f"{b:6.1f}>{a:6.1f}")
        bufs = f"{sum(before[e]['buffers'] for e in ends):4.0f}>{sum(after[e]['buffers'] for e in ends):4.0f}"
        print(f"  {name:44s} {len(ends):5d} {bufs:>9s} " + " ".join(f"{cell:>13s}" for cell in cells))

    # endpoints by their change of buffers
    changes = {}
    for e in common:
        step = int(after[e]["buffers"] - before[e]["buffers"])
        changes[step] = changes.get(step, 0) + 1
    print("\nendpoints by change of buffer count: " + ", ".join(f"{k:+d}: {v}" for k, v in sorted(changes.items())))


if __name__ == "__main__":
    main()
