import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_models  # noqa: E402
import spares_used  # noqa: E402

VERILOG_TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=])")


def statements(path):
    with open(path) as handle:
        text = re.sub(r'//[^\n]*|/\*.*?\*/', ' ', handle.read(), flags=re.S)
    tokens = VERILOG_TOKEN.findall(text)
    current = []
    for token in tokens:
        if token == ';':
            yield current
            current = []
        else:
            current.append(token)


def net_name(tokens):
    """One net from a port connection: a name, a bit of a bus, or a constant."""
    if len(tokens) == 1:
        return tokens[0]
    if len(tokens) == 4 and tokens[1] == '[' and tokens[3] == ']':
        return f'{tokens[0]}[{tokens[2]}]'
    return None


def read_netlist(path):
    instances = {}
    aliases = {}
    ports = {}
    for statement in statements(path):
        if not statement:
            continue
        keyword = statement[0]
        if keyword in ('module', 'endmodule', 'wire'):
            continue
        if keyword in ('input', 'output'):
            width = 1
            if statement[1] == '[':
                width = int(statement[2]) - int(statement[4]) + 1
                names = statement[6:]
            else:
                names = statement[1:]
            for name in names:
                if name != ',':
                    ports[name] = (keyword, width)
            continue
        if keyword == 'assign':
            equals = statement.index('=')
            aliases[net_name(statement[1:equals])] = net_name(statement[equals + 1:])
            continue
        cell, name = statement[0], statement[1]
        pins = {}
        index = 3
        while index < len(statement):
            if statement[index] == '.':
                pin = statement[index + 1]
                depth = 0
                start = index + 3
                end = start
                while True:
                    token = statement[end]
                    if token == '(':
                        depth += 1
                    elif token == ')':
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = net_name(statement[start:end])
                index = end + 1
            else:
                index += 1
        instances[name] = (cell, pins)
    return ports, instances, aliases


def scan_behaviour(cell):
    """How a scan flop's output follows its scan input with the enable high: 0 for the same value, 1 inverted."""
    if len(cell.states) != 1 or cell.states[0]['kind'] != 'ff' or 'SI' not in cell.pins or 'SE' not in cell.pins:
        return None
    state = cell.states[0]
    next_state = liberty_models.parse_function(state['next_state'])
    outputs = cell.outputs()
    if len(outputs) != 1:
        return None
    function = liberty_models.parse_function(cell.pins[outputs[0]]['function'])
    names = state['names']
    seen = set()
    for data in (0, 1):
        for scan_in in (0, 1):
            values = {pin: 0 for pin in cell.inputs()}
            values.update({'SE': 1, 'SI': scan_in, 'D': data})
            stored = liberty_models.evaluate(next_state, values)
            values[names[0]] = stored
            if len(names) > 1 and names[1]:
                values[names[1]] = 1 - stored
            seen.add((scan_in, liberty_models.evaluate(function, values)))
    if seen == {(0, 0), (1, 1)}:
        return (outputs[0], 0)
    if seen == {(0, 1), (1, 0)}:
        return (outputs[0], 1)
    raise ValueError(f'{cell.name}: output does not follow SI with SE high')


def follower(cell):
    """A one-input cell that passes its input, as a buffer (0) or an inverter (1)."""
    if cell.states or len(cell.inputs()) != 1 or len(cell.outputs()) != 1:
        return None
    source = cell.inputs()[0]
    function = liberty_models.parse_function(cell.pins[cell.outputs()[0]]['function'])
    values = [liberty_models.evaluate(function, {source: value}) for value in (0, 1)]
    if values == [0, 1]:
        return (source, 0)
    if values == [1, 0]:
        return (source, 1)
    return None


def main():
    parser = argparse.ArgumentParser(description='scan chains of a netlist, traced from scan_out back to scan_in')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--output', required=True, help='SystemVerilog include with the chain table')
    parser.add_argument('--spares', help='pattern of spare flops, which hold their scan enable off and join no chain')
    parser.add_argument('--spares-used', help='file of the spares that a change puts to use, whose flops join a chain')
    parser.add_argument('liberty', nargs='+')
    arguments = parser.parse_args()

    try:
        used = spares_used.read(arguments.spares_used)
    except (OSError, ValueError) as error:
        sys.exit(f'FAIL {error}')
    ports, instances, aliases = read_netlist(arguments.netlist)
    missing = [name for name in used if name not in instances]
    if missing:
        sys.exit(f'FAIL spares in use not in the netlist: {", ".join(missing)}')
    cells = liberty_models.read_cells(arguments.liberty, {cell for cell, _ in instances.values()})
    scan_cells = {name: scan_behaviour(cell) for name, cell in cells.items()}
    scan_cells = {name: behaviour for name, behaviour in scan_cells.items() if behaviour}
    followers = {name: follower(cell) for name, cell in cells.items()}

    drivers = {}
    for instance, (cell, pins) in instances.items():
        if cell not in cells:
            continue
        for pin in cells[cell].outputs():
            if pins.get(pin):
                drivers[pins[pin]] = (instance, pin)

    count = ports['scan_out'][1]
    flops = {name for name, (cell, _) in instances.items() if cell in scan_cells}
    spares = {name for name in flops if arguments.spares and fnmatch.fnmatchcase(name, arguments.spares)}
    spares -= set(used)
    flops -= spares
    counted = sorted(flops & set(used))
    chained = {}
    lengths = []
    inverts = []
    traced = []
    for chain in range(count):
        net = f'scan_out[{chain}]'
        order = []
        inversions = 0
        buffers = 0
        inverters = 0
        problem = None
        visited = set()
        while problem is None:
            if net in visited:
                problem = f'loop at {net}'
                break
            visited.add(net)
            if net in aliases:
                net = aliases[net]
                continue
            match = re.fullmatch(r'scan_in\[(\d+)\]', net or '')
            if match:
                if int(match.group(1)) != chain:
                    problem = f'starts at {net}'
                break
            if net not in drivers:
                problem = f'net {net} has no driver'
                break
            instance, pin = drivers[net]
            cell, pins = instances[instance]
            if cell in scan_cells and scan_cells[cell][0] == pin:
                order.append(instance)
                inversions += scan_cells[cell][1]
                net = pins.get('SI')
            elif followers.get(cell):
                source, inverted = followers[cell]
                inversions += inverted
                inverters += inverted
                buffers += 1 - inverted
                net = pins.get(source)
            else:
                problem = f'passes {cell} {instance}'
        order.reverse()
        for flop in order:
            chained.setdefault(flop, []).append(chain)
        lengths.append(len(order))
        inverts.append(inversions % 2)
        traced.append(problem is None)
        polarity = 'inverted' if inversions % 2 else 'true'
        if problem:
            print(f'chain {chain:2d}: FAIL, {problem} after {len(order)} flops')
        else:
            print(f'chain {chain:2d}: {len(order)} flops, {buffers} buffers, {inverters} inverters, output {polarity}, '
                  f'from {order[0] if order else "-"} to {order[-1] if order else "-"}')

    # every scan flop on exactly one chain, and the chains balanced to one flop
    unchained = sorted(flops - set(chained))
    shared = sorted(flop for flop, chains in chained.items() if len(chains) > 1)
    shortest = len(flops) // count
    longest = -(-len(flops) // count)
    for chain, length in enumerate(lengths):
        if traced[chain] and not shortest <= length <= longest:
            print(f'chain {chain:2d}: FAIL, {length} flops where {shortest} or {longest} are due')
            traced[chain] = False
    if unchained:
        print(f'FAIL {len(unchained)} scan flops on no chain, such as {unchained[0]}')
    if shared:
        print(f'FAIL {len(shared)} scan flops on more than one chain, such as {shared[0]}')
    print(f'{len(flops)} scan flops, {len(chained)} on chains, chains of {min(lengths)} to {max(lengths)}, '
          f'{len(spares)} spare flops left out, {len(counted)} spare flops in use counted as scan flops'
          + (f' ({", ".join(counted)})' if counted else ''))

    if unchained or shared:
        traced = [False] * count

    def table(values):
        return ", ".join(str(int(value)) for value in values)

    with open(arguments.output, 'w') as handle:
        handle.write('// generated by scripts/scan_chains.py from the netlist\n')
        handle.write(f'localparam int CHAIN_COUNT = {count};\n')
        handle.write(f'localparam int CHAIN_LENGTH [{count}] = \'{{{table(lengths)}}};\n')
        handle.write(f'localparam bit CHAIN_INVERTS [{count}] = \'{{{table(inverts)}}};\n')
        handle.write(f'localparam bit CHAIN_TRACED [{count}] = \'{{{table(traced)}}};\n')


if __name__ == '__main__':
    main()
