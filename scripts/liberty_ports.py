#!/usr/bin/env python3
import argparse
import re
import sys

SIDES = (("west", ("in_", "ord_")), ("east", ("uop_", "cpl_")), ("south", ("scan_", "rst_n")))


def fail(message):
    print(f"liberty ports: FAIL {message}")
    sys.exit(1)


def parse(text):
    """Liberty groups as (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{};()]|[^\s{};()]+', text)
    position = 0

    def group():
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return attributes, children
            # name : value ;  or  name ( args ) ;  or  name ( args ) { ... }
            name = token
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                value = []
                position += 1
                while tokens[position] != ";":
                    value.append(tokens[position])
                    position += 1
                position += 1
                attributes[name] = " ".join(value).strip('"')
            elif position < len(tokens) and tokens[position] == "(":
                arguments = []
                position += 1
                while tokens[position] != ")":
                    arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner_attributes, inner_children = group()
                    children.append((name, " ".join(arguments).replace(" ,", ",").replace(", ", ","), inner_attributes,
                                     inner_children))
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
                    attributes.setdefault(name, " ".join(arguments))
                else:
                    attributes.setdefault(name, " ".join(arguments))
            elif position < len(tokens) and tokens[position] == ";":
                position += 1
            else:
                raise ValueError(f"token {name!r} not understood near token {position}")
        return attributes, children

    if not tokens or tokens[0] != "library":
        raise ValueError("no library group")
    position = 0
    _, children = group()
    return children


def first_value(table_children, kinds):
    values = []
    for kind, _, attributes, _ in table_children:
        if kind in kinds and "values" in attributes:
            numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", attributes["values"])]
            if not numbers:
                raise ValueError(f"{kind}: no values")
            values.append(numbers[0])
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty", nargs="+")
    options = parser.parse_args()

    print(f"{'view':28} {'period':>8} {'tree min':>9} {'tree max':>9} {'clk fF':>7}  "
          + "  ".join(f"{side + ' setup':>11} {side + ' hold':>10} {side + ' out':>10}" for side, _ in SIDES))
    for path in options.liberty:
        try:
            library = parse(open(path).read())
        except (OSError, ValueError, IndexError) as error:
            fail(f"{path}: {error}")
        cells = [entry for entry in library if entry[0] == "library"]
        cells = [child for entry in cells for child in entry[3] if child[0] == "cell"] or \
            [child for child in library if child[0] == "cell"]
        if not cells:
            fail(f"{path}: no cell")
        _, _, _, cell_children = cells[0]
        pins = []
        for kind, name, attributes, children in cell_children:
            if kind == "pin":
                pins.append((name, attributes, children))
            elif kind == "bus":
                pins.append((name, attributes, children))
                for pin_kind, pin_name, pin_attributes, pin_children in children:
                    if pin_kind == "pin":
                        pins.append((pin_name, pin_attributes, pin_children))
        clock = [pin for pin in pins if pin[0] == "clk"]
        if not clock:
            fail(f"{path}: no pin clk")
        figures = {}
        _, clock_attributes, clock_children = clock[0]
        for kind, _, attributes, children in clock_children:
            if kind != "timing":
                continue
            kind_of = attributes.get("timing_type")
            if kind_of == "minimum_period":
                figures["period"] = first_value(children, ("rise_constraint",))[0]
            elif kind_of in ("min_clock_tree_path", "max_clock_tree_path"):
                figures[kind_of] = first_value(children, ("cell_rise",))[0]
        for key in ("period", "min_clock_tree_path", "max_clock_tree_path"):
            if key not in figures:
                fail(f"{path}: clk has no {key}")
        sides = {side: {"setup": [], "hold": [], "out": []} for side, _ in SIDES}
        for name, _, children in pins:
            side = next((side for side, prefixes in SIDES if name.startswith(prefixes)), None)
            if side is None:
                continue
            for kind, _, attributes, tables in children:
                if kind != "timing" or attributes.get("related_pin") != "clk":
                    continue
                kind_of = attributes.get("timing_type")
                if kind_of == "setup_rising":
                    sides[side]["setup"].extend(first_value(tables, ("rise_constraint", "fall_constraint")))
                elif kind_of == "hold_rising":
                    sides[side]["hold"].extend(first_value(tables, ("rise_constraint", "fall_constraint")))
                elif kind_of == "rising_edge":
                    sides[side]["out"].extend(first_value(tables, ("cell_rise", "cell_fall")))
        columns = []
        for side, _ in SIDES:
            for key in ("setup", "hold", "out"):
                values = sides[side][key]
                columns.append(f"{max(values):10.1f}" if values else f"{'none':>10}")
        capacitance = float(clock_attributes.get("capacitance", "nan"))
        print(f"{path[-28:]:28} {figures['period']:8.1f} {figures['min_clock_tree_path']:9.1f} "
              f"{figures['max_clock_tree_path']:9.1f} {capacitance:7.3f}  " + "  ".join(
                  " ".join(columns[index:index + 3]) for index in range(0, len(columns), 3)))


if __name__ == "__main__":
    main()
