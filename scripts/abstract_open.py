#!/usr/bin/env python3
"""Reopen M8 and M9 of a bloated abstract LEF outside the block's own straps."""

import argparse
import re
import sys

OPEN_LAYERS = ("M8", "M9", "V7", "V8")
CLOSED_METALS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
CLOSED_CUTS = ("V1", "V2", "V3", "V4", "V5", "V6")
SUPPLY_NETS = ("VDD", "VSS")


class ParseError(Exception):
    pass


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return b[0] <= a[0] and b[1] <= a[1] and a[2] <= b[2] and a[3] <= b[3]


def subtract_x(rect, cutters):
    pieces = [rect]
    for cut in cutters:
        kept = []
        for piece in pieces:
            if not overlaps(piece, cut):
                kept.append(piece)
                continue
            if piece[0] < cut[0]:
                kept.append((piece[0], piece[1], cut[0], piece[3]))
            if cut[2] < piece[2]:
                kept.append((cut[2], piece[1], piece[2], piece[3]))
        pieces = kept
    return pieces


# LEF

def read_lef(path, scale):
    with open(path) as handle:
        lines = handle.read().split("\n")

    macros = [i for i, line in enumerate(lines) if re.match(r"MACRO\s+\S+\s*$", line)]
    if len(macros) != 1:
        raise ParseError(f"{path}: expected one MACRO, found {len(macros)}")
    name = lines[macros[0]].split()[1]

    size = None
    for line in lines:
        match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
        if match:
            size = (round(float(match.group(1)) * scale), round(float(match.group(2)) * scale))
        if re.match(r"\s*ORIGIN\s", line) and not re.match(r"\s*ORIGIN\s+0(\.0*)?\s+0(\.0*)?\s*;", line):
            raise ParseError(f"{path}: non-zero ORIGIN is not handled: {line.strip()}")
    if size is None:
        raise ParseError(f"{path}: no SIZE")

    obs_start = [i for i, line in enumerate(lines) if line.strip() == "OBS"]
    if len(obs_start) != 1:
        raise ParseError(f"{path}: expected one OBS section, found {len(obs_start)}")
    obs_end = next((i for i in range(obs_start[0] + 1, len(lines)) if lines[i].strip() == "END"), None)
    if obs_end is None:
        raise ParseError(f"{path}: OBS section has no END")

    obstructions = []
    layer = None
    for line in lines[obs_start[0] + 1:obs_end]:
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 3 and words[2] == ";":
            layer = words[1]
            obstructions.append((layer, []))
        elif words[0] == "RECT" and len(words) == 6 and words[5] == ";" and layer:
            obstructions[-1][1].append(tuple(round(float(value) * scale) for value in words[1:5]))
        else:
            raise ParseError(f"{path}: OBS statement not understood: {line.strip()}")

    pins = read_supply_pins(lines, path, scale)
    return lines, name, size, obs_start[0], obs_end, obstructions, pins


def read_supply_pins(lines, path, scale):
    pins = {}
    index = 0
    while index < len(lines):
        match = re.match(r"\s*PIN\s+(\S+)\s*$", lines[index])
        if not match or match.group(1) not in SUPPLY_NETS:
            index += 1
            continue
        net = match.group(1)
        rects = []
        layer = None
        index += 1
        while not re.match(rf"\s*END\s+{re.escape(net)}\s*$", lines[index]):
            words = lines[index].split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if len(words) != 6:
                    raise ParseError(f"{path}: pin {net} RECT not understood: {lines[index].strip()}")
                rects.append((layer, tuple(round(float(value) * scale) for value in words[1:5])))
            elif words[:1] in (["POLYGON"], ["VIA"]):
                raise ParseError(f"{path}: pin {net} shape not understood: {lines[index].strip()}")
            index += 1
        pins[net] = rects
    for net in SUPPLY_NETS:
        if not any(layer == "M9" for layer, _ in pins.get(net, [])):
            raise ParseError(f"{path}: no M9 pin shape for {net}")
    return pins


# DEF

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(\s+-?\d+)?\s*\)")
ROUTE = re.compile(r"^\s*(?:\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s+(\S+)\s")
WIRE = re.compile(r"^\s*(?:\+\s+(?:ROUTED|FIXED|COVER)|NEW)\s+(\S+)\s+(\d+)((?:\s+\+\s+\S+\s+\S+)*)\s+(\(.*)$")


def via_cut_box(definition):
    """Cut box and cut layer of a DEF via, relative to its origin."""
    words = definition.split()
    if "VIARULE" in words:
        for key in ("ORIGIN", "OFFSET", "PATTERN"):
            if key in words:
                raise ParseError(f"via rule with {key} is not handled: {definition}")
        cut_size = [int(value) for value in words[words.index("CUTSIZE") + 1:words.index("CUTSIZE") + 3]]
        spacing = [int(value) for value in words[words.index("CUTSPACING") + 1:words.index("CUTSPACING") + 3]]
        rows, columns = [int(value) for value in words[words.index("ROWCOL") + 1:words.index("ROWCOL") + 3]]
        cut_layer = words[words.index("LAYERS") + 2]
        width = columns * cut_size[0] + (columns - 1) * spacing[0]
        height = rows * cut_size[1] + (rows - 1) * spacing[1]
        return cut_layer, (-width // 2, -height // 2, width - width // 2, height - height // 2)
    rects = re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", definition)
    cuts = [r for r in rects if re.fullmatch(r"V\d+", r[0])]
    if not cuts or "POLYGON" in words or len({r[0] for r in cuts}) != 1:
        raise ParseError(f"via not understood: {definition}")
    xs = [int(r[i]) for r in cuts for i in (1, 3)]
    ys = [int(r[i]) for r in cuts for i in (2, 4)]
    return cuts[0][0], (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    units = die = None
    vias = {}
    signal_wires_on_open_layers = []
    straps = {net: [] for net in SUPPLY_NETS}
    via_cuts = {net: {"V7": [], "V8": []} for net in SUPPLY_NETS}
    section = None
    net = None
    pending = ""

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [int(v) for v in re.findall(r"-?\d+", line)]
                    if len(values) != 4:
                        raise ParseError(f"{path}:{number}: DIEAREA not understood")
                    die = tuple(values)
                elif re.match(r"(VIAS|NETS|SPECIALNETS)\s+\d+\s*;", line):
                    section = line.split()[0]
                continue
            if line.startswith("END " + section):
                section = None
                continue

            if section == "VIAS":
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    words = pending.split()
                    vias[words[1]] = pending
                    pending = ""

            elif section == "NETS":
                if " M8 " in line or " M9 " in line:
                    match = ROUTE.match(line)
                    if match and match.group(1) in ("M8", "M9"):
                        signal_wires_on_open_layers.append(number)

            elif section == "SPECIALNETS":
                stripped = line.strip()
                header = re.match(r"-\s+(\S+)", stripped)
                if header:
                    net = header.group(1)
                    if net not in SUPPLY_NETS:
                        raise ParseError(f"{path}:{number}: special net {net} is not a supply net")
                    rest = stripped[header.end():]
                    if "ROUTED" not in rest:
                        continue
                    stripped = rest[rest.index("+ ROUTED"):]
                if stripped in (";", "") or re.fullmatch(r"\+ USE (POWER|GROUND)", stripped):
                    continue
                match = WIRE.match(" " + stripped)
                if not match:
                    raise ParseError(f"{path}:{number}: special wire not understood: {stripped}")
                layer, width, options, tail = match.groups()
                width = int(width)
                points = POINT.findall(tail)
                leftover = POINT.sub(" ", tail).replace(";", " ").split()
                if len(leftover) > 1:
                    raise ParseError(f"{path}:{number}: special wire not understood: {stripped}")
                via = leftover[0] if leftover else None

                if via is not None:
                    if len(points) != 1 or points[0][2] or "*" in points[0][:2]:
                        raise ParseError(f"{path}:{number}: via placement not understood: {stripped}")
                    if via not in vias:
                        if layer in ("M7", "M8"):
                            raise ParseError(f"{path}:{number}: via {via} is not defined in the DEF")
                        continue
                    cut_layer, box = via_cut_box(vias[via])
                    if cut_layer in ("V7", "V8"):
                        x, y = int(points[0][0]), int(points[0][1])
                        via_cuts[net][cut_layer].append((x + box[0], y + box[1], x + box[2], y + box[3]))
                    continue

                if layer != "M8":
                    if layer == "M9" and "+ SHAPE STRIPE" not in options:
                        raise ParseError(f"{path}:{number}: M9 special wire that is not a strap: {stripped}")
                    continue
                if len(points) != 2 or any(p[2] for p in points) or "*" in points[0][:2] or width <= 0:
                    raise ParseError(f"{path}:{number}: M8 wire not understood: {stripped}")
                x1, y1 = int(points[0][0]), int(points[0][1])
                x2 = x1 if points[1][0] == "*" else int(points[1][0])
                y2 = y1 if points[1][1] == "*" else int(points[1][1])
                half = width // 2
                if width % 2:
                    raise ParseError(f"{path}:{number}: M8 wire of odd width: {stripped}")
                if y1 == y2:
                    straps[net].append((min(x1, x2), y1 - half, max(x1, x2), y1 + half))
                elif x1 == x2:
                    straps[net].append((x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
                else:
                    raise ParseError(f"{path}:{number}: diagonal M8 wire: {stripped}")

    if units is None or die is None:
        raise ParseError(f"{path}: no UNITS or DIEAREA")
    return units, die, straps, via_cuts, signal_wires_on_open_layers


# output

def format_rect(rect, scale):
    return "     RECT  " + " ".join(f"{value / scale:g}" for value in rect) + " ;"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    failures = []

    def check(condition, message):
        print(("PASS " if condition else "FAIL ") + message)
        if not condition:
            failures.append(message)

    try:
        units, die, straps, via_cuts, signal_wires = read_def(args.def_file)
        lines, name, size, obs_start, obs_end, obstructions, pins = read_lef(args.lef, units)
    except (ParseError, OSError, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        return 1

    # inputs
    block = (0, 0) + size
    if die != block:
        print(f"FAIL DEF die {die} differs from the LEF outline {block}")
        return 1
    if signal_wires:
        print(f"FAIL signal routing on M8 or M9 in the DEF (first at line {signal_wires[0]})")
        return 1
    for net in SUPPLY_NETS:
        if not straps[net]:
            print(f"FAIL no M8 strap of {net} among the DEF's special wires")
            return 1
    pin_rects = {net: [rect for layer, rect in pins[net] if layer == "M9"] for net in SUPPLY_NETS}
    all_pins = [rect for net in SUPPLY_NETS for rect in pin_rects[net]]
    closed_layers = [layer for layer, _ in obstructions if layer not in OPEN_LAYERS]
    for layer in CLOSED_METALS:
        rects = dict(obstructions).get(layer, [])
        if block not in rects:
            print(f"FAIL {layer} is not closed over the whole block in {args.lef}")
            return 1

    # obstructions
    m8_rects = [rect for net in SUPPLY_NETS for rect in straps[net]]
    v7_rects = list(m8_rects)
    v8_rects = [piece for rect in m8_rects for piece in subtract_x(rect, all_pins)]
    added_cuts = [layer for layer in CLOSED_CUTS if layer not in closed_layers]

    body = ["  OBS"]
    for layer, rects in obstructions:
        if layer in OPEN_LAYERS:
            continue
        body.append(f"    LAYER {layer} ;")
        body.extend(format_rect(rect, units) for rect in rects)
    for layer in added_cuts:
        body.append(f"    LAYER {layer} ;")
        body.append(format_rect(block, units))
    for layer, rects in (("V7", v7_rects), ("M8", m8_rects), ("V8", v8_rects)):
        body.append(f"    LAYER {layer} ;")
        body.extend(format_rect(rect, units) for rect in sorted(rects, key=lambda r: (r[1], r[0])))

    output = lines[:obs_start] + body + lines[obs_end:]
    with open(args.output, "w") as handle:
        handle.write("\n".join(output))

    # report
    print(f"macro {name}, {size[0] / units:g} x {size[1] / units:g} um")
    print("layers kept closed: " + " ".join(closed_layers + added_cuts))
    for net in SUPPLY_NETS:
        print(f"{net}: {len(straps[net])} M8 straps, {len(pin_rects[net])} M9 pins, "
              f"{len(via_cuts[net]['V7'])} V7 and {len(via_cuts[net]['V8'])} V8 vias")
    print(f"obstructions: {len(m8_rects)} on M8, {len(v7_rects)} on V7, {len(v8_rects)} on V8, none on M9")

    # self-check, on the file as written
    _, _, _, _, _, written, written_pins = read_lef(args.output, units)
    written = dict(written)
    for net in SUPPLY_NETS:
        count = sum(1 for rect in written.get("M8", []) if rect in straps[net])
        check(count == len(straps[net]) and count > 0, f"{net}: {count} M8 obstruction rects, one per strap")
    check(len(written.get("M8", [])) == len(m8_rects), f"M8 holds only the straps ({len(written.get('M8', []))} rects)")
    check(not written.get("M9"), "no M9 obstruction")
    for layer in ("M9", "V8"):
        hits = [rect for rect in written.get(layer, []) for pin in all_pins if overlaps(rect, pin)]
        check(not hits, f"no {layer} obstruction overlaps a VDD or VSS M9 pin ({len(hits)} found)")
    check(written_pins == pins, "supply pins unchanged")
    for layer in CLOSED_METALS:
        check(block in written.get(layer, []), f"{layer} closed over the whole block")

    # every pin must keep room on M8 beside the straps for a top strap of the pin's own width
    narrowest = None
    for pin in all_pins:
        spans = sorted((rect[1], rect[3]) for rect in m8_rects if overlaps(rect, pin))
        gaps, low = [], pin[1]
        for bottom, top in spans:
            gaps.append(bottom - low)
            low = max(low, top)
        gaps.append(pin[3] - low)
        widest = max(gaps)
        narrowest = widest if narrowest is None else min(narrowest, widest)
    pin_width = min(pin[2] - pin[0] for pin in all_pins)
    check(narrowest >= pin_width,
          f"every M9 pin crosses an open M8 gap of at least {narrowest / units:g} um (pin width {pin_width / units:g} um)")

    for net in SUPPLY_NETS:
        stray = [cut for cut in via_cuts[net]["V7"] if not any(inside(cut, rect) for rect in v7_rects)]
        check(not stray, f"{net}: every block V7 via lies under the V7 obstruction ({len(stray)} outside)")
        own = [rect for rect in pin_rects[net]]
        stray = [cut for cut in via_cuts[net]["V8"] if not any(inside(cut, pin) for pin in own)]
        check(not stray, f"{net}: every block V8 via lies on a {net} pin ({len(stray)} elsewhere)")

    print(f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
