import argparse
import re
import sys
from collections import Counter, defaultdict


class DefError(Exception):
    pass


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def section(lines, keyword):
    start = next((i for i, line in enumerate(lines) if re.match(rf"{keyword} \d+ ;", line)), None)
    if start is None:
        raise DefError(f"no {keyword} section")
    end = next((i for i in range(start, len(lines)) if lines[i] == f"END {keyword}"), None)
    if end is None:
        raise DefError(f"{keyword} section has no end")
    return start, end


def entries(lines, start, end, path):
    """the statements of a section, each from its '- NAME' line to the line that ends it with ';'"""
    found = {}
    order = []
    current = None
    for number in range(start + 1, end):
        line = lines[number]
        if current is None:
            match = re.match(r"\s*- (\S+)", line)
            if not match:
                raise DefError(f"{path}:{number + 1}: expected a statement, found '{line.strip()}'")
            current = match.group(1)
            if current in found:
                raise DefError(f"{path}:{number + 1}: {current} is listed twice")
            found[current] = []
            order.append(current)
        found[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        raise DefError(f"{path}: statement {current} is not ended")
    return found, order


def lef_vias(path):
    """cut and metal layers of the technology LEF's fixed vias"""
    vias = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                current = words[1]
                vias[current] = []
            elif current and len(words) >= 2 and words[0] == "LAYER":
                vias[current].append(words[1].rstrip(";"))
            elif current and words[:1] == ["END"]:
                current = None
    return vias


def def_vias(via_entries):
    vias = {}
    for name, text in via_entries.items():
        joined = " ".join(text)
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", joined)
        vias[name] = list(layers.groups()) if layers else list(dict.fromkeys(re.findall(r"\+ RECT (\S+)", joined)))
    return vias


def routing(text, vias, net):
    """a net's routing as wires, vias and patches, with their layers and points in DEF units"""
    joined = " ".join(line.strip() for line in text).rstrip(" ;")
    routed = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) ", joined)
    if not routed:
        return
    for statement in re.split(r"\bNEW\b", re.split(r"\s\+\s", joined[routed.end() :])[0]):
        tokens = re.findall(r"\([^)]*\)|\S+", statement)
        if not tokens:
            continue
        layer = tokens.pop(0)
        previous = None
        while tokens:
            token = tokens.pop(0)
            if token == "TAPER":
                continue
            if token in ("RECT", "VIRTUAL", "MASK", "STYLE", "TAPERRULE"):
                argument = tokens.pop(0)
                if token == "RECT":
                    yield "rect", layer, tuple(previous[:2]) if previous else None, argument
                elif token == "VIRTUAL":
                    previous = argument.strip("() ").split()
                continue
            if token.startswith("("):
                coordinates = token.strip("() ").split()
                if previous is not None:
                    x = previous[0] if coordinates[0] == "*" else coordinates[0]
                    y = previous[1] if coordinates[1] == "*" else coordinates[1]
                    coordinates = [x, y] + coordinates[2:]
                    yield "wire", layer, (int(previous[0]), int(previous[1])), (int(x), int(y))
                previous = coordinates
                continue
            if token not in vias:
                raise DefError(f"net {net}: via or keyword {token} is not defined")
            yield "via", token, (int(previous[0]), int(previous[1])) if previous else None, vias[token]
            metals = [name for name in vias[token] if name != layer and not re.match(r"V\d", name)]
            layer = metals[-1] if metals else layer


def wiring(text, vias, net):
    """a net's routing as shapes by layer, and the length of its paths by layer in DEF units"""
    shapes = defaultdict(Counter)
    length = Counter()
    for kind, layer, first, second in routing(text, vias, net):
        if kind == "wire":
            length[layer] += abs(second[0] - first[0]) + abs(second[1] - first[1])
            shapes[layer][("path", first, second)] += 1
        elif kind == "via":
            for via_layer in second:
                shapes[via_layer][("via", layer, first)] += 1
        else:
            shapes[layer][("rect", first, second)] += 1
    return shapes, length


def splice(args):
    base = read_lines(args.base)
    routed = read_lines(args.routed)
    changed = {}
    with open(args.changed) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 2 or not words[1].isdigit():
                raise DefError(f"{args.changed}:{number}: cannot read '{line.strip()}'")
            changed[words[0]] = int(words[1])
    if not changed:
        raise DefError(f"{args.changed} names no net")

    base_nets, base_order = entries(base, *section(base, "NETS"), args.base)
    routed_nets, _ = entries(routed, *section(routed, "NETS"), args.routed)
    for name in changed:
        if name not in routed_nets:
            raise DefError(f"changed net {name} is not in {args.routed}")
    created = [name for name in changed if name not in base_nets]

    # new via definitions of the routed copy join the base's
    base_start, base_end = section(base, "VIAS")
    base_vias, via_order = entries(base, base_start, base_end, args.base)
    routed_vias, routed_via_order = entries(routed, *section(routed, "VIAS"), args.routed)
    added_vias = []
    for name in routed_via_order:
        if name not in base_vias:
            added_vias.append(name)
        elif routed_vias[name] != base_vias[name]:
            raise DefError(f"via {name} is defined otherwise in {args.routed}")

    output = base[:base_start]
    output.append(f"VIAS {len(via_order) + len(added_vias)} ;")
    for name in via_order:
        output += base_vias[name]
    for name in added_vias:
        output += routed_vias[name]
    nets_start, nets_end = section(base, "NETS")
    output += base[base_end:nets_start]
    output.append(f"NETS {len(base_order) + len(created)} ;")
    for name in base_order:
        output += routed_nets[name] if name in changed else base_nets[name]
    for name in created:
        output += routed_nets[name]
    output += base[nets_end:]
    with open(args.output, "w") as handle:
        handle.write("\n".join(output))
    print(f"spliced {len(changed)} nets ({len(created)} new) and {len(added_vias)} via definitions into {args.output}")


def compare(args):
    base = read_lines(args.base)
    eco = read_lines(args.eco)
    changed = set()
    with open(args.changed) as handle:
        for line in handle:
            changed.add(line.split()[0])
    vias = lef_vias(args.tech_lef)

    # everything outside the nets and the via definitions is the base's
    failures = []
    base_nets_range = section(base, "NETS")
    eco_nets_range = section(eco, "NETS")
    base_vias_range = section(base, "VIAS")
    eco_vias_range = section(eco, "VIAS")
    base_vias, _ = entries(base, *base_vias_range, args.base)
    eco_vias, _ = entries(eco, *eco_vias_range, args.eco)
    for name, text in base_vias.items():
        if eco_vias.get(name) != text:
            failures.append(f"via definition {name} differs or is missing")
    vias.update(def_vias(eco_vias))
    outside = [
        (base[: base_vias_range[0]], eco[: eco_vias_range[0]], "head"),
        (base[base_vias_range[1] : base_nets_range[0]], eco[eco_vias_range[1] : eco_nets_range[0]], "components to special nets"),
        (base[base_nets_range[1] :], eco[eco_nets_range[1] :], "tail"),
    ]
    for before, after, part in outside:
        if before != after:
            failures.append(f"DEF {part} differs")

    # every other net keeps its statement; the changed ones are measured before and after
    base_nets, _ = entries(base, *base_nets_range, args.base)
    eco_nets, _ = entries(eco, *eco_nets_range, args.eco)
    missing = sorted(set(base_nets) - set(eco_nets))
    if missing:
        failures.append(f"{len(missing)} nets of the base are missing: {missing[:5]}")
    added = sorted(set(eco_nets) - set(base_nets) - changed)
    if added:
        failures.append(f"{len(added)} nets are new but not changed: {added[:5]}")
    differing = [name for name in base_nets if name not in changed and eco_nets.get(name) not in (None, base_nets[name])]
    if differing:
        failures.append(f"{len(differing)} other nets differ: {differing[:5]}")
    others = len(base_nets) - len(changed & set(base_nets))

    removed_length = Counter()
    added_length = Counter()
    touched = set()
    removed_vias = Counter()
    added_vias = Counter()
    for name in sorted(changed):
        if name not in eco_nets:
            failures.append(f"changed net {name} is missing")
            continue
        before, before_length = wiring(base_nets.get(name, []), vias, name)
        after, after_length = wiring(eco_nets[name], vias, name)
        removed_length += before_length
        added_length += after_length
        for layer in set(before) | set(after):
            if before.get(layer, Counter()) != after.get(layer, Counter()):
                touched.add(layer)
        for layer, shapes in before.items():
            removed_vias[layer] += sum(count for shape, count in shapes.items() if shape[0] == "via")
        for layer, shapes in after.items():
            added_vias[layer] += sum(count for shape, count in shapes.items() if shape[0] == "via")

    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(base[:20])).group(1))
    order = lambda layer: (int(re.sub(r"\D", "", layer) or 0), layer.startswith("V"))
    cut = lambda layer: re.fullmatch(r"V\d+", layer) is not None
    lines = [f"nets routed again: {len(changed)}", "", "layer  removed um  added um"]
    for layer in sorted(set(removed_length) | set(added_length), key=order):
        lines.append(f"{layer:<5} {removed_length[layer] / unit:10.3f} {added_length[layer] / unit:9.3f}")
    lines.append(f"total {sum(removed_length.values()) / unit:10.3f} {sum(added_length.values()) / unit:9.3f}")
    lines += ["", "cut    vias removed  vias added"]
    for layer in sorted(layer for layer in set(removed_vias) | set(added_vias) if cut(layer)):
        lines.append(f"{layer:<5} {removed_vias[layer]:13d} {added_vias[layer]:11d}")
    lines.append("")
    lines.append("layers touched: " + (" ".join(sorted(touched, key=order)) or "none"))
    lines.append(f"other nets with unchanged wiring: {others - len(differing)} of {others}")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("other wiring unchanged: " + ("no" if failures else "yes"))
    report = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(report)
    print(report, end="")
    return 1 if failures else 0


def level(layer):
    return int(layer[1:]) if re.fullmatch(r"M\d+", layer) else None


def pieces_below(items, lowest):
    """lengths of the connected pieces of wire on metal layers below the range, longest first"""
    wires = [(layer, first, second) for kind, layer, first, second in items
             if kind == "wire" and level(layer) is not None and level(layer) < lowest]
    joints = [(point, set(layers)) for kind, _, point, layers in items if kind == "via" and point]
    parent = list(range(len(wires)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    def touches(point, wire):
        (x1, y1), (x2, y2) = wire[1], wire[2]
        return min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2)

    for one in range(len(wires)):
        for other in range(one + 1, len(wires)):
            a, b = wires[one], wires[other]
            if a[0] == b[0]:
                joined = any(touches(point, b) for point in a[1:]) or any(touches(point, a) for point in b[1:])
            else:
                joined = any(a[0] in layers and b[0] in layers and touches(point, a) and touches(point, b)
                             for point, layers in joints)
            if joined:
                parent[find(one)] = find(other)
    lengths = Counter()
    for index, (layer, first, second) in enumerate(wires):
        lengths[find(index)] += abs(second[0] - first[0]) + abs(second[1] - first[1])
    return sorted(lengths.values(), reverse=True)


def ranges(args):
    listed = {}
    with open(args.ranges) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 6 or words[1] not in ("0", "1") or not re.fullmatch(r"M\d+-M\d+", words[4]):
                raise DefError(f"{args.ranges}:{number}: cannot read '{line.strip()}'")
            name, changed, kind, source, layers, rule = words
            low, high = (int(value[1:]) for value in layers.split("-"))
            listed[name] = (changed == "1", kind, source, layers, low, high, rule)
    if not listed:
        raise DefError(f"{args.ranges} lists no net")

    base = read_lines(args.base)
    eco = read_lines(args.eco)
    vias = lef_vias(args.tech_lef)
    for lines, path in ((base, args.base), (eco, args.eco)):
        vias.update(def_vias(entries(lines, *section(lines, "VIAS"), path)[0]))
    base_nets, _ = entries(base, *section(base, "NETS"), args.base)
    eco_nets, _ = entries(eco, *section(eco, "NETS"), args.eco)
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(base[:20])).group(1))

    # the base's own nets of each kind and range reach their pins with pieces of wire below the range; the longest
    # of them is what a changed net of that kind and range may have
    allowed = {}
    longest_net = {}
    counted = Counter()
    for name, (changed, kind, source, layers, low, high, rule) in listed.items():
        if changed or name not in base_nets:
            continue
        pieces = pieces_below(list(routing(base_nets[name], vias, name)), low)
        key = (kind, layers)
        counted[key] += 1
        if pieces and pieces[0] > allowed.get(key, 0):
            allowed[key] = pieces[0]
            longest_net[key] = name
    lines = ["base nets by kind and range, longest piece of wire below the range:"]
    for key in sorted(counted):
        lines.append(f"  {key[0]} {key[1]}: {counted[key]} nets, {allowed.get(key, 0) / unit:.3f} um"
                     + (f" ({longest_net[key]})" if key in longest_net else ""))

    failures = []
    changed_nets = [name for name, entry in listed.items() if entry[0]]
    order = lambda layer: (int(re.sub(r"\D", "", layer) or 0), layer.startswith("V"))
    lines.append("")
    lines.append(f"changed clock and bus nets: {len(changed_nets)}")
    kept = 0
    for name in sorted(changed_nets):
        _, kind, source, layers, low, high, rule = listed[name]
        if name not in eco_nets:
            failures.append(f"{name}: not in {args.eco}")
            continue
        text = eco_nets[name]
        joined = " ".join(line.strip() for line in text)
        pins = len(re.findall(r"\( (\S+) (\S+) \)", joined.split(" + ")[0]))
        found = re.search(r"\+ NONDEFAULTRULE (\S+)", joined)
        routed_rule = found.group(1) if found else "-"
        items = list(routing(text, vias, name))
        length = Counter()
        cuts = Counter()
        above = []
        for kind_of, layer, first, second in items:
            if kind_of == "wire":
                length[layer] += abs(second[0] - first[0]) + abs(second[1] - first[1])
                metals = [layer]
            elif kind_of == "via":
                cuts.update(via_layer for via_layer in second if re.fullmatch(r"V\d+", via_layer))
                metals = [via_layer for via_layer in second if level(via_layer) is not None]
            else:
                metals = [layer]
            above += [metal for metal in metals if level(metal) is not None and level(metal) > high]
        pieces = pieces_below(items, low)
        longest = pieces[0] if pieces else 0
        below = sum(value for layer, value in length.items() if level(layer) is not None and level(layer) < low)
        limit = allowed.get((kind, layers), 0)
        problems = []
        if routed_rule != rule:
            problems.append(f"spacing rule {routed_rule}, the base's is {rule}")
        if above:
            problems.append(f"{len(above)} shapes above {layers.split('-')[1]}: {' '.join(sorted(set(above), key=order))}")
        if longest > limit:
            problems.append(f"a piece of {longest / unit:.3f} um below {layers.split('-')[0]}, "
                            f"where the base's {kind} nets on {layers} reach {limit / unit:.3f} um at most")
        if pins > 1 and not length:
            problems.append("no wire")
        lines.append(f"{name}: {kind}, {pins} pins, range {layers} ({source}), spacing rule {routed_rule}")
        lines.append("  wire: " + ", ".join(f"{layer} {length[layer] / unit:.3f}" for layer in sorted(length, key=order))
                     + f", total {sum(length.values()) / unit:.3f} um; vias "
                     + ", ".join(f"{cut} {cuts[cut]}" for cut in sorted(cuts, key=order)))
        lines.append(f"  below {layers.split('-')[0]}: {below / unit:.3f} um in {len(pieces)} pieces, longest "
                     f"{longest / unit:.3f} um (base at most {limit / unit:.3f} um); above {layers.split('-')[1]}: "
                     f"{len(above)} shapes")
        lines.append("  kept to its range and rule: " + ("no" if problems else "yes"))
        failures += [f"{name}: {problem}" for problem in problems]
        kept += not problems
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"changed clock and bus nets kept to their ranges and rules: {kept} of {len(changed_nets)}")
    report = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(report)
    print(report, end="")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    splice_command = commands.add_parser("splice")
    splice_command.add_argument("--base", required=True)
    splice_command.add_argument("--routed", required=True)
    splice_command.add_argument("--changed", required=True)
    splice_command.add_argument("--output", required=True)
    compare_command = commands.add_parser("compare")
    compare_command.add_argument("--base", required=True)
    compare_command.add_argument("--eco", required=True)
    compare_command.add_argument("--changed", required=True)
    compare_command.add_argument("--tech-lef", required=True)
    compare_command.add_argument("--report", required=True)
    ranges_command = commands.add_parser("ranges")
    ranges_command.add_argument("--base", required=True)
    ranges_command.add_argument("--eco", required=True)
    ranges_command.add_argument("--ranges", required=True)
    ranges_command.add_argument("--tech-lef", required=True)
    ranges_command.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        if args.command == "splice":
            splice(args)
            return 0
        if args.command == "ranges":
            return ranges(args)
        return compare(args)
    except (DefError, OSError, ValueError) as error:
        print(f"eco splice: FAIL {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
