#!/usr/bin/env python3
import argparse
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spares_used  # noqa: E402


def fail_hard(message):
    print(f"spare check: FAIL {message}")
    sys.exit(1)


def read_settings(path):
    text = open(path).read()
    values = {}
    for name in ("spare_limit", "spare_area_low_pct", "spare_area_high_pct"):
        match = re.search(rf"^set {name} ([0-9.]+)$", text, re.M)
        if not match:
            fail_hard(f"{path}: no {name}")
        values[name] = float(match.group(1))
    match = re.search(r"^set spare_group \{\n(.*?)^\}", text, re.M | re.S)
    if not match:
        fail_hard(f"{path}: no spare_group")
    group = {}
    for line in match.group(1).splitlines():
        found = re.fullmatch(r"\s*(\w+)\s+(\S+)\s+\{([^}]*)\}\s*", line)
        if not found:
            fail_hard(f"{path}: spare_group line not understood: {line.strip()}")
        pins = found.group(3).split()
        group[found.group(1)] = (found.group(2), dict(zip(pins[0::2], pins[1::2])))
    return values, group


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": None, "inputs": set(), "outputs": set()}
            elif name and words[0] == "CLASS" and pin is None and masters[name]["class"] is None:
                masters[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                kind = "inputs" if words[1] == "INPUT" else "outputs"
                masters[name][kind].add(pin)
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail_hard(f"{path}: no UNITS")
    dbu = float(units.group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / dbu, (x + count * step) / dbu, y / dbu))
    if not rows:
        fail_hard(f"{path}: no rows")
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail_hard(f"{path}: no COMPONENTS")
    components = {}
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.fullmatch(r"- (\S+) (\S+)(.*)", statement, re.S)
        if not match:
            fail_hard(f"{path}: component not understood: {statement[:80]}")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if not place:
            fail_hard(f"{path}: component {match.group(1)} is not placed")
        components[match.group(1)] = (match.group(2), place.group(1), int(place.group(2)) / dbu,
                                      int(place.group(3)) / dbu, place.group(4))
    if len(components) != int(section.group(1)):
        fail_hard(f"{path}: {len(components)} components read, {section.group(1)} declared")
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail_hard(f"{path}: no NETS")
    pin_net = {}
    spare_nets = {}
    for statement in re.split(r";\s*\n", section.group(2)):
        head = statement.split("+", 1)[0]
        match = re.match(r"\s*- (\S+)", head)
        if not match:
            continue
        net = match.group(1)
        pins = re.findall(r"\( (\S+) (\S+) \)", head)
        for instance, pin in pins:
            if instance.startswith("spare_"):
                pin_net[(instance, pin)] = net
        if net.startswith("spare_"):
            spare_nets[net] = sorted(pins)
    return dbu, rows, components, pin_net, spare_nets


def groups_of(components):
    groups = {}
    for name, entry in components.items():
        match = re.fullmatch(r"(spare_g\d+)_(\w+)", name)
        if match:
            groups.setdefault(match.group(1), {})[match.group(2)] = entry
    return groups


def numbered(names):
    """group names as runs of consecutive numbers: spare_g00 to spare_g55, spare_g57"""
    numbers = sorted(int(name[len("spare_g"):]) for name in names)
    runs = []
    for number in numbers:
        if runs and number == runs[-1][1] + 1:
            runs[-1][1] = number
        else:
            runs.append([number, number])
    return ", ".join(f"spare_g{low:02d}" if low == high else f"spare_g{low:02d} to spare_g{high:02d}" for low, high in runs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--reference", required=True, help="the DEF of the stage that placed and fixed the spares")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--report")
    parser.add_argument("--groups", help="CSV of each group's box, written for the integration notes")
    parser.add_argument("--spares-used", help="file of the spares that a change puts to use")
    parser.add_argument("lefs", nargs="+")
    options = parser.parse_args()

    values, group_content = read_settings(options.settings)
    masters = read_lefs(options.lefs)
    try:
        used = spares_used.read(options.spares_used)
    except (OSError, ValueError) as error:
        fail_hard(error)
    dbu, rows, components, pin_net, spare_nets = read_def(options.def_file)
    _, _, reference_components, _, reference_nets = read_def(options.reference)
    groups = groups_of(components)
    failures = []
    lines = []
    for name in used:
        if name not in components:
            failures.append(f"{name}: in use, but no such spare")

    # content and ties. A spare in use keeps its cell and place, and its pins may leave the ties; a tie net whose
    # tie cell is in use may reach design pins
    for group, cells in sorted(groups.items()):
        if set(cells) != set(group_content):
            failures.append(f"{group}: holds {sorted(cells)}, not {sorted(group_content)}")
            continue
        for kind, (master, status, x, y, orient) in cells.items():
            name = f"{group}_{kind}"
            expected_master, ties = group_content[kind]
            if master != expected_master:
                failures.append(f"{name}: {master}, not {expected_master}")
                continue
            if status != "FIXED":
                failures.append(f"{name}: {status}, not fixed")
            if name in used:
                idle = True
                for pin in sorted(masters[master]["inputs"]):
                    net = pin_net.get((name, pin))
                    if net is None:
                        failures.append(f"{name}/{pin}: input floats")
                    idle = idle and pin in ties and net == f"{group}_{ties[pin]}"
                for pin in sorted(masters[master]["outputs"]):
                    tie = {"tielo": ("L", f"{group}_lo"), "tiehi": ("H", f"{group}_hi")}.get(kind)
                    net = pin_net.get((name, pin))
                    if tie and pin == tie[0]:
                        idle = idle and net == tie[1] and all(
                            instance.startswith(group + "_") for instance, _ in spare_nets.get(net, []))
                    else:
                        idle = idle and net is None
                if idle:
                    failures.append(f"{name}: in use, but its pins are where its group put them")
                continue
            for pin in sorted(masters[master]["inputs"]):
                net = pin_net.get((name, pin))
                if net is None:
                    failures.append(f"{name}/{pin}: input floats")
                elif pin not in ties or net != f"{group}_{ties[pin]}":
                    failures.append(f"{name}/{pin}: on {net}")
            for pin in sorted(masters[master]["outputs"]):
                net = pin_net.get((name, pin))
                tie = {"tielo": ("L", f"{group}_lo"), "tiehi": ("H", f"{group}_hi")}.get(kind)
                if tie and pin == tie[0]:
                    if net != tie[1]:
                        failures.append(f"{name}/{pin}: drives {net}, not {tie[1]}")
                elif net is not None:
                    failures.append(f"{name}/{pin}: output on {net}")
        for level in ("lo", "hi"):
            net = f"{group}_{level}"
            if f"{group}_tie{level}" in used:
                continue
            for instance, pin in spare_nets.get(net, []):
                if not instance.startswith(group + "_"):
                    failures.append(f"{net}: joins {instance}/{pin}")

    # kept from the stage that placed them
    reference_spares = {name: entry for name, entry in reference_components.items() if name.startswith("spare_")}
    spares = {name: entry for name, entry in components.items() if name.startswith("spare_")}
    if not reference_spares:
        failures.append(f"{options.reference}: no spare cells")
    for name in sorted(set(reference_spares) | set(spares)):
        if name not in spares:
            failures.append(f"{name}: removed")
        elif name not in reference_spares:
            failures.append(f"{name}: not in {options.reference}")
        else:
            before = reference_spares[name]
            after = spares[name]
            if (before[0], before[2], before[3], before[4]) != (after[0], after[2], after[3], after[4]):
                failures.append(f"{name}: {before[0]} at ({before[2]}, {before[3]}) {before[4]} became "
                                f"{after[0]} at ({after[2]}, {after[3]}) {after[4]}")

    def idle_pins(net, pins):
        tie_in_use = re.sub(r"_(lo|hi)$", r"_tie\1", net) in used
        return [(instance, pin) for instance, pin in pins or []
                if instance not in used and (instance.startswith("spare_") or not tie_in_use)]

    for net in sorted(set(reference_nets) | set(spare_nets)):
        if idle_pins(net, reference_nets.get(net)) != idle_pins(net, spare_nets.get(net)) or \
                (net in reference_nets) != (net in spare_nets):
            failures.append(f"{net}: pins changed since {options.reference}")

    # reach over the rows
    boxes = []
    for group, cells in sorted(groups.items()):
        left = min(entry[2] for entry in cells.values())
        bottom = min(entry[3] for entry in cells.values())
        right = max(entry[2] + masters[entry[0]]["size"][0] for entry in cells.values())
        top = max(entry[3] + masters[entry[0]]["size"][1] for entry in cells.values())
        boxes.append((left, bottom, right, top))
    if not boxes:
        fail_hard("no spare groups")
    if options.groups:
        with open(options.groups, "w") as table:
            table.write(f"# generated by scripts/spare_check.py from {options.def_file}\n")
            table.write("group,x_min_um,y_min_um,x_max_um,y_max_um\n")
            for group, box in zip(sorted(groups), boxes):
                table.write(f"{group}," + ",".join(f"{value:.3f}" for value in box) + "\n")
    boxes = numpy.array(boxes)
    row_height = min(masters[entry[0]]["size"][1] for entry in components.values()
                     if masters.get(entry[0], {}).get("class") == "CORE")
    worst = (0.0, 0.0, 0.0)
    for low, high, y in rows:
        xs = numpy.append(numpy.arange(low, high, 0.25), high)
        for edge in (y, y + row_height):
            dx = numpy.maximum(numpy.maximum(boxes[None, :, 0] - xs[:, None], xs[:, None] - boxes[None, :, 2]), 0)
            dy = numpy.maximum(numpy.maximum(boxes[:, 1] - edge, edge - boxes[:, 3]), 0)
            nearest = numpy.sqrt(dx ** 2 + dy[None, :] ** 2).min(axis=1)
            index = int(nearest.argmax())
            if nearest[index] > worst[0]:
                worst = (float(nearest[index]), float(xs[index]), edge)
    lines.append(f"groups {len(groups)}, farthest row point ({worst[1]:.2f}, {worst[2]:.2f}) um is "
                 f"{worst[0]:.2f} um from a group (limit {values['spare_limit']:.1f})")
    if worst[0] > values["spare_limit"]:
        failures.append(f"row point ({worst[1]:.2f}, {worst[2]:.2f}) is {worst[0]:.2f} um from every group")

    # area, counted apart from the design's cells, which include the spares in use
    fill = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|TAPCELL_WITH_FILLER|DECAP\w*)_ASAP7")
    spare_area = 0.0
    design_area = 0.0
    design_cells = 0
    counted = 0
    for name, entry in components.items():
        master = masters.get(entry[0])
        if master is None:
            fail_hard(f"{name}: master {entry[0]} in no LEF")
        if master["class"] != "CORE" or fill.match(entry[0]):
            continue
        area = master["size"][0] * master["size"][1]
        if name.startswith("spare_") and name not in used:
            spare_area += area
        else:
            design_area += area
            design_cells += 1
            counted += name in used
    share = 100 * spare_area / design_area
    lines.append(f"spare cells {len(spares) - counted} ({spare_area:.1f} um2), design cells {design_cells} "
                 f"({design_area:.1f} um2), spare share {share:.2f}% (bounds {values['spare_area_low_pct']} to "
                 f"{values['spare_area_high_pct']}%)")
    lines.append(f"spares in use counted as design cells: {counted}"
                 + (f" ({', '.join(f'{name} {components[name][0]}' for name in used if name in components)})"
                    if counted else ""))
    touched = sorted({re.match(r"spare_g\d+", name).group(0) for name in used} & set(groups))
    untouched = sorted(set(groups) - set(touched))
    lines.append(f"groups left untouched: {len(untouched)} of {len(groups)}"
                 + (f" ({numbered(untouched)}); in use: {', '.join(touched)}" if touched else ""))
    if not values["spare_area_low_pct"] <= share <= values["spare_area_high_pct"]:
        failures.append(f"spare share {share:.2f}%")
    for kind in group_content:
        lines.append(f"  {kind:6s} {group_content[kind][0]}")

    for line in lines:
        print(line)
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"... {len(failures) - 40} more")
    if options.report:
        with open(options.report, "w") as report:
            report.write("\n".join(lines + [f"FAIL {failure}" for failure in failures]) + "\n")
    print(f"spare check: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    sys.exit(1 if failures else 0)


main()
