"""Compares the hand-off LEF's outline and signal pins with a released layout's cut (outline/release_1_4.def).

    python3 scripts/lef_outline.py --lef build/handoff/pungwe_seq.lef --macro pungwe_seq --cut outline/release_1_4.def

The LEF's SIZE must equal the cut's die area, and each signal pin of the cut must stand in the LEF with the same
direction and the same shapes (layer and rectangle, in um from the die's origin), and the LEF may hold no other
signal pin. Supply pins are left out: make straps-check holds the M9 straps.
"""
import argparse
import re
import sys


def cut_pins(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not pins:
        raise ValueError(f"{path}: no units, die area or PINS section")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    found = {}
    for entry in pins.group(1).split("\n    - ")[0:]:
        entry = entry.strip()
        if entry.startswith("- "):
            entry = entry[2:]
        if not entry:
            continue
        name = entry.split()[0]
        use = re.search(r"\+ USE (\S+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        shapes = set()
        for port in entry.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place or place.group(3) != "N":
                raise ValueError(f"{path}: pin {name} has a port that is not read")
            px, py = int(place.group(1)), int(place.group(2))
            for layer, a, b, c, d in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.add((layer, round((px + int(a)) / scale, 3), round((py + int(b)) / scale, 3),
                            round((px + int(c)) / scale, 3), round((py + int(d)) / scale, 3)))
        if not shapes:
            raise ValueError(f"{path}: pin {name} has no shape")
        found[name] = (direction.group(1) if direction else None, shapes)
    return (round((x1 - x0) / scale, 3), round((y1 - y0) / scale, 3)), found


def lef_pins(path, macro):
    text = open(path).read()
    body = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$(.*?)^END\s+{re.escape(macro)}\s*$", text, re.S | re.M)
    if not body:
        raise ValueError(f"{path}: no MACRO {macro}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body.group(1), re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    found = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body.group(1), re.S | re.M):
        use = re.search(r"^\s*USE\s+(\S+)\s*;", pin, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", pin, re.M)
        shapes = set()
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) < 6:
                    raise ValueError(f"{path}: pin {name}: a shape that is not read: {line.strip()}")
                shapes.add((layer, *(round(float(value), 3) for value in words[1:5])))
            elif words[:1] in (["POLYGON"], ["VIA"]):
                raise ValueError(f"{path}: pin {name}: a shape that is not read: {line.strip()}")
        found[name] = (direction.group(1) if direction else None, shapes)
    return (round(float(size.group(1)), 3), round(float(size.group(2)), 3)), found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--cut", required=True)
    arguments = parser.parse_args()
    try:
        cut_size, cut = cut_pins(arguments.cut)
        lef_size, lef = lef_pins(arguments.lef, arguments.macro)
    except ValueError as error:
        sys.exit(f"lef_outline: FAIL {error}")
    failures = []
    if cut_size != lef_size:
        failures.append(f"size {lef_size[0]} x {lef_size[1]} um, the release's {cut_size[0]} x {cut_size[1]} um")
    for name in sorted(set(cut) | set(lef)):
        if name not in lef:
            failures.append(f"pin {name} of the release is not in the LEF")
        elif name not in cut:
            failures.append(f"pin {name} is not the release's")
        else:
            if cut[name][0] != lef[name][0]:
                failures.append(f"pin {name}: direction {lef[name][0]}, the release's {cut[name][0]}")
            if cut[name][1] != lef[name][1]:
                failures.append(f"pin {name}: shapes {sorted(lef[name][1])}, the release's {sorted(cut[name][1])}")
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    print(f"size {lef_size[0]} x {lef_size[1]} um; {len(cut)} signal pins in the release, {len(lef)} in the LEF")
    if failures:
        sys.exit(f"lef_outline: FAIL {len(failures)} differences from the release")
    print("lef_outline: PASS the LEF's outline and signal pins are the release's")


if __name__ == "__main__":
    main()
