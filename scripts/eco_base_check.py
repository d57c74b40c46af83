import argparse
import re
import sys
import time

import klayout.db as db

from eco_splice import DefError, entries, read_lines, section

# the layers below the first via, from the wells to the first metal, by their names in the kit's layer map. The
# router lays signal wires from M2 up, so a metal-only ECO may only add or move vias from V1 and metal above
BASE_LAYERS = [
    "well", "P_SUB", "fin", "Active", "Nselect", "Pselect", "SDT", "LVT", "SLVT", "SRAMVT",
    "Gate", "Dummy", "GCut", "LIG", "LISD", "V0", "M1",
]


def layer_map(path):
    """(name, purpose, layer, datatype) of every row of the kit's map"""
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
                raise DefError(f"{path}:{number}: cannot read '{line.strip()}'")
            rows.append((words[0], words[1], int(words[2]), int(words[3])))
    return rows


def components(path):
    lines = read_lines(path)
    found, _ = entries(lines, *section(lines, "COMPONENTS"), path)
    placed = {}
    for name, text in found.items():
        joined = " ".join(line.strip() for line in text)
        match = re.match(r"- \S+ (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", joined)
        if not match:
            raise DefError(f"{path}: component {name} has no place: '{joined}'")
        placed[name] = match.groups()
    return placed


def compare_instances(base_def, eco_def, failures):
    before = components(base_def)
    after = components(eco_def)
    missing = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    if missing:
        failures.append(f"instances: {len(missing)} of the base are missing, first {missing[:3]}")
    if added:
        failures.append(f"instances: {len(added)} are new, first {added[:3]}")
    fields = ("cell", "x", "y", "orientation")
    differing = {field: [] for field in fields}
    for name in sorted(set(before) & set(after)):
        for field, old, new in zip(fields, before[name], after[name]):
            if old != new:
                differing[field].append(f"{name} {old} -> {new}")
    for field, changes in differing.items():
        if changes:
            failures.append(f"instances: {len(changes)} differ in {field}, first {changes[:3]}")
    print(f"instances compared: {len(before)} in the base, {len(after)} after the ECO")


def compare_layers(base_gds, eco_gds, rows, threads, failures):
    base = db.Layout()
    base.read(base_gds)
    eco = db.Layout()
    eco.read(eco_gds)
    if base.top_cell().name != eco.top_cell().name:
        failures.append(f"top cells differ: {base.top_cell().name} and {eco.top_cell().name}")
    store = db.DeepShapeStore()
    store.threads = threads
    taken = [(name, purpose, layer, datatype) for name, purpose, layer, datatype in rows if name in BASE_LAYERS]
    absent = sorted(set(BASE_LAYERS) - {row[0] for row in taken})
    if absent:
        failures.append(f"layers {' '.join(absent)} are not in the kit's map")
    print("layer       purpose   gds     base shapes  eco shapes  xor")
    compared = 0
    empty = []
    for name, purpose, layer, datatype in taken:
        info = db.LayerInfo(layer, datatype)
        regions = []
        for layout in (base, eco):
            index = layout.find_layer(info)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        count = difference.count()
        sizes = [region.count() for region in regions]
        compared += min(sizes) > 0
        if not (count or any(sizes)):
            empty.append(f"{layer}/{datatype}")
            continue
        print(f"{name:<11} {purpose:<9} {layer}/{datatype:<5} {sizes[0]:12d} {sizes[1]:11d} {count:4d}")
        if count:
            box = difference.bbox()
            failures.append(
                f"{name} {purpose} ({layer}/{datatype}): {count} polygons differ, within"
                f" ({box.left * base.dbu:.3f}, {box.bottom * base.dbu:.3f}) ({box.right * base.dbu:.3f}, {box.top * base.dbu:.3f}) um"
            )
    if not compared:
        failures.append("no base layer holds shapes in both files")
    mapped = {(row[2], row[3]) for row in rows}
    unmapped = sorted(
        str(base.get_info(index)) for index in base.layer_indexes() if (base.get_info(index).layer, base.get_info(index).datatype) not in mapped
    )
    routing = sorted({row[0] for row in rows} - set(BASE_LAYERS))
    print(f"base layers of the map with no shape in either file: {' '.join(empty) or 'none'}")
    print(f"layers of the map not compared: {' '.join(routing)}")
    print(f"layers of the base GDS not in the map: {' '.join(unmapped) or 'none'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--eco-gds", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.time()
    failures = []
    try:
        rows = layer_map(args.layer_map)
        print(f"layer map {args.layer_map}: {len(rows)} rows")
        compare_instances(args.base_def, args.eco_def, failures)
        compare_layers(args.base_gds, args.eco_gds, rows, args.threads, failures)
    except (DefError, OSError, RuntimeError) as error:
        failures.append(f"cannot compare: {error}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"base layers and instances: {'FAIL' if failures else 'PASS'} ({time.time() - start:.0f} s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
