#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"zone utilization: FAIL {message}")
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_def(path, sizes, macro):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{path}: no UNITS")
    dbu = float(units.group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        fail(f"{path}: no DIEAREA")
    rows = []
    for found in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in found.groups())
        rows.append((x / dbu, (x + count * step) / dbu, y / dbu))
    if not rows:
        fail(f"{path}: no ROW")
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no COMPONENTS")
    cells = []
    macros = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"{path}: component not understood: {statement.strip()[:80]}")
        master = words[2]
        if master not in sizes:
            fail(f"{path}: {words[1]}: master {master} in no LEF")
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not placed:
            fail(f"{path}: {words[1]} is not placed")
        x, y = int(placed.group(1)) / dbu, int(placed.group(2)) / dbu
        width, height = sizes[master]
        if placed.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        entry = (words[1], master, x, y, width, height)
        if master == macro:
            macros.append(entry)
        else:
            cells.append(entry)
    if len(cells) + len(macros) != int(section.group(1)):
        fail(f"{path}: {len(cells) + len(macros)} components read of {section.group(1)}")
    return rows, cells, macros, [int(value) / dbu for value in die.groups()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--fill", default="FILLER")
    parser.add_argument("--csv")
    parser.add_argument("lefs", nargs="+")
    options = parser.parse_args()

    sizes = read_sizes(options.lefs)
    rows, cells, macros, die = read_def(options.def_file, sizes, options.macro)
    if not macros:
        fail(f"no {options.macro} placed")

    # zones: west of the westmost macro, the macro band, east of the eastmost macro
    band_west = min(entry[2] for entry in macros)
    band_east = max(entry[2] + entry[4] for entry in macros)
    core_west = min(row[0] for row in rows)
    core_east = max(row[1] for row in rows)
    zones = [("west", core_west, band_west), ("band", band_west, band_east), ("east", band_east, core_east)]

    table = []
    for name, west, east in zones:
        row_area = 0.0
        for start, end, _ in rows:
            overlap = min(end, east) - max(start, west)
            if overlap > 0:
                row_area += overlap
        cell_area = 0.0
        count = 0
        for _, master, x, _, width, height in cells:
            if master.startswith(options.fill):
                continue
            if west <= x + width / 2 < east:
                cell_area += width * height
                count += 1
        table.append([name, west, east, count, cell_area, row_area])

    # the row height is the site's, taken from the first row's pitch
    pitches = sorted({round(b[2] - a[2], 4) for a, b in zip(sorted(rows, key=lambda r: r[2]), sorted(rows, key=lambda r: r[2])[1:]) if b[2] > a[2]})
    if not pitches:
        fail("rows of one height only")
    row_pitch = pitches[0]

    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, core rows from {core_west:.3f} to {core_east:.3f} um, "
          f"macro band from {band_west:.3f} to {band_east:.3f} um")
    print(f"{'zone':6} {'from um':>9} {'to um':>9} {'width um':>9} {'cells':>7} {'cell um2':>10} {'row um2':>10} {'util %':>7}")
    total_cells = total_area = total_rows = 0.0
    lines = ["zone,from_um,to_um,width_um,cells,cell_area_um2,row_area_um2,utilization_pct"]
    for name, west, east, count, cell_area, row_length in table:
        row_area = row_length * row_pitch
        utilization = 100 * cell_area / row_area if row_area else 0.0
        print(f"{name:6} {west:9.3f} {east:9.3f} {east - west:9.3f} {count:7d} {cell_area:10.1f} {row_area:10.1f} {utilization:7.1f}")
        lines.append(f"{name},{west:.3f},{east:.3f},{east - west:.3f},{count},{cell_area:.1f},{row_area:.1f},{utilization:.1f}")
        total_cells += count
        total_area += cell_area
        total_rows += row_area
    print(f"{'all':6} {core_west:9.3f} {core_east:9.3f} {core_east - core_west:9.3f} {int(total_cells):7d} {total_area:10.1f} "
          f"{total_rows:10.1f} {100 * total_area / total_rows:7.1f}")
    lines.append(f"all,{core_west:.3f},{core_east:.3f},{core_east - core_west:.3f},{int(total_cells)},{total_area:.1f},"
                 f"{total_rows:.1f},{100 * total_area / total_rows:.1f}")
    if options.csv:
        open(options.csv, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
