"""Which of a metal-only change's wires lie in the windows that the sign-off's DRC deck ran on.

The sign-off runs the kit's deck on a sample of the die's windows and writes each as windowN.gds in its drc folder.
This reads the windows' extents from those files and the changed nets' wires from the change's DEF, and prints, for
each changed net, how much of its wire lies inside a window, and the spare cells in use inside one.

    $PYTHON_EXE scripts/eco_drc_windows.py --drc DRC_FOLDER --def FINAL.def --changed CHANGED_NETS [--spares LIST]
"""
import argparse
import glob
import re
import sys

import klayout.db as db


def windows(folder):
    """Each window's extent. A window file holds the die's outline, the supply rails and straps that cross the window
    and whole cells at its edges, so the extent is taken as the median edge of the layers that hold 200 shapes or more
    and span less than half the die each way (the routing and via layers, cut at the window)."""
    boxes = []
    for path in sorted(glob.glob(f'{folder}/window*.gds'), key=lambda p: int(re.search(r'(\d+)\.gds$', p).group(1))):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        die = top.dbbox()
        extents = []
        for index in layout.layer_indexes():
            extent = db.DBox()
            count = 0
            for shape in top.shapes(index).each():
                extent += shape.dbbox()
                count += 1
            if count < 200 or extent.width() > die.width() / 2 or extent.height() > die.height() / 2:
                continue
            extents.append(extent)
        if not extents:
            sys.exit(f'FAIL {path}: no window found in it')

        def median(values):
            values = sorted(values)
            return values[len(values) // 2]
        boxes.append(db.DBox(median([e.left for e in extents]), median([e.bottom for e in extents]),
                             median([e.right for e in extents]), median([e.top for e in extents])))
    if not boxes:
        sys.exit(f'FAIL {folder}: no window*.gds')
    return boxes


def read_def(path, wanted, instances):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    segments = {name: [] for name in wanted}
    nets = text[text.index('\nNETS '):text.index('END NETS')]
    for block in nets.split('\n    - ')[1:]:
        name = block.split(None, 1)[0].replace('\\', '')
        if name not in wanted:
            continue
        for match in re.finditer(r'(?:ROUTED|NEW) (M\d+) \( (\d+) (\d+)(?: \d+)? \) \( (\S+) (\S+)(?: \d+)? \)', block):
            layer, x1, y1, x2, y2 = match.groups()
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == '*' else int(x2)
            y2 = y1 if y2 == '*' else int(y2)
            segments[name].append((layer, x1 / units, y1 / units, x2 / units, y2 / units))
    places = {}
    components = text[text.index('\nCOMPONENTS '):text.index('END COMPONENTS')]
    for match in re.finditer(r'- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', components):
        name = match.group(1).replace('\\', '')
        if name in instances:
            places[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return segments, places


def inside(boxes, x1, y1, x2, y2):
    """Length of a straight wire inside the union of the boxes, from 200 points along it."""
    length = abs(x2 - x1) + abs(y2 - y1)
    if length == 0:
        return 0.0
    steps = 200
    hits = 0
    for k in range(steps):
        t = (k + 0.5) / steps
        point = db.DPoint(x1 + (x2 - x1) * t, y1 + (y2 - y1) * t)
        if any(box.contains(point) for box in boxes):
            hits += 1
    return length * hits / steps


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n\n')[0])
    parser.add_argument('--drc', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--changed', required=True)
    parser.add_argument('--spares')
    options = parser.parse_args()
    boxes = windows(options.drc)
    wanted = [line.split()[0] for line in open(options.changed) if line.strip()]
    spares = []
    if options.spares:
        spares = [line.split('#', 1)[0].strip() for line in open(options.spares)]
        spares = [name for name in spares if name]
    segments, places = read_def(options.def_file, set(wanted), set(spares))
    area = sum(box.area() for box in boxes)
    print(f'{len(boxes)} windows, {area:.0f} um2 in all')
    for index, box in enumerate(boxes):
        print(f'window {index}: x {box.left:.2f} to {box.right:.2f}, y {box.bottom:.2f} to {box.top:.2f} um')
    total = covered = 0.0
    for name in wanted:
        wires = segments.get(name, [])
        length = sum(abs(x2 - x1) + abs(y2 - y1) for _, x1, y1, x2, y2 in wires)
        held = sum(inside(boxes, x1, y1, x2, y2) for _, x1, y1, x2, y2 in wires)
        total += length
        covered += held
        print(f'{name:28} {length:9.3f} um of wire, {held:9.3f} um in a window')
    print(f'changed nets: {total:.3f} um of wire, {covered:.3f} um ({100 * covered / total if total else 0:.1f}%) '
          f'in the windows')
    for name in spares:
        if name not in places:
            sys.exit(f'FAIL {name}: not in {options.def_file}')
        x, y = places[name]
        where = [i for i, box in enumerate(boxes) if box.contains(db.DPoint(x, y))]
        print(f'{name:28} at ({x:.3f}, {y:.3f}) um: {"window " + str(where[0]) if where else "in no window"}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
