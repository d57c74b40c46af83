import argparse
import csv
import fnmatch
import gzip
import re
import sys
import time
from collections import Counter, defaultdict

RULE = """\
unit: flops, clock gates and macros belong to the first component of their
instance name (a register of the top module itself, named without a dot,
to the top). A combinational cell is followed forward through combinational
cells to every input pin of a flop, clock gate or macro and to every output
port bit that it reaches. It takes the unit that receives the most of those
pins, ties going to the first unit in name order. A cell that reaches output
ports alone goes to 'ports', and one that reaches nothing to 'unloaded'.

cause, the first that applies:
  storage flop             DFF* and SDF* cells
  clock gate               ICG* cells
  inverter at flop output  INV* cells whose input is a flop output
  hold multiplexer         a cell that drives a flop's D pin, directly or
                           through one inverter, and has that flop's output
                           or its inverted copy among its inputs; the
                           inverter between it and the D pin counts with it
  read multiplexer         a cell whose flop fan-in, through at most two
                           cells other than inverters and buffers (itself
                           included), holds flops of two or more entries of
                           one register array; an array is a register name
                           with two or more indices, of which the last is
                           the bit and the others the entry
                           (issue.entry_sequence[3][7] is bit 7 of entry 3)
  buffer                   BUF* and HB* cells
  tie                      TIE* cells
  other logic              everything else
macros (fakeregfile*, fakeram*) are counted apart from the cells."""

CAUSES = ['storage flop', 'clock gate', 'inverter at flop output', 'hold multiplexer', 'read multiplexer',
          'buffer', 'tie', 'other logic']
MACRO = 'macro'
MACRO_PATTERNS = ['fakeregfile*', 'fakeram*']
GENERATED_NAME = re.compile(r'_\d+_$')


class CheckError(Exception):
    pass


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# liberty

LIBERTY_GROUP = re.compile(r'\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
LIBERTY_ATTRIBUTE = re.compile(r'\s*(\w+)\s*:\s*"?([^";]*?)"?\s*(?:;\s*)?$')


class LibertyCell:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.area = None
        self.pins = {}
        self.clocks = set()
        self.storage = False

    def outputs(self):
        return {pin for pin, direction in self.pins.items() if direction == 'output'}


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        try:
            handle = opener(path, 'rt')
            lines = handle.read().splitlines()
            handle.close()
        except (OSError, EOFError, UnicodeDecodeError) as error:
            raise CheckError(f'{path}: cannot read: {error}')
        depth = 0
        cell = None
        pin = None
        seen_library = False
        for line in lines:
            opens = line.count('{')
            closes = line.count('}')
            if opens:
                group = LIBERTY_GROUP.match(line)
                if group:
                    kind, name = group.groups()
                    if kind == 'library' and depth == 0:
                        seen_library = True
                    elif kind == 'cell' and depth == 1:
                        cell = LibertyCell(name, path)
                        if name not in cells:
                            cells[name] = cell
                    elif cell is not None and depth == 2 and kind in ('pin', 'bus', 'bundle'):
                        pin = name
                        cell.pins[pin] = None
                    elif cell is not None and depth == 2 and kind in ('ff', 'latch', 'statetable'):
                        cell.storage = True
            elif cell is not None and ':' in line:
                attribute = LIBERTY_ATTRIBUTE.match(line)
                if attribute:
                    key, value = attribute.groups()
                    if depth == 2 and key == 'area':
                        try:
                            cell.area = float(value)
                        except ValueError:
                            raise CheckError(f'{path}: cell {cell.name} has an area of "{value}"')
                    elif depth == 3 and pin is not None and key == 'direction':
                        cell.pins[pin] = value
                    elif depth == 3 and pin is not None and key == 'clock' and value == 'true':
                        cell.clocks.add(pin)
            depth += opens - closes
            if depth <= 2:
                pin = None
            if depth <= 1:
                cell = None
        if not seen_library or depth != 0:
            raise CheckError(f'{path}: not a complete Liberty library')
    return cells


# netlist

VERILOG_TOKEN = re.compile(r"""
    \s*(?:
      (?P<comment>//[^\n]*|/\*.*?\*/)
    | (?P<escaped>\\\S+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<symbol>[()\[\]{},;.:=])
    | (?P<end>$)
    | (?P<bad>\S)
    )""", re.S | re.X)

KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'assign'}


class Instance:
    __slots__ = ('name', 'type', 'position', 'inputs', 'outputs', 'pins')

    def __init__(self, name, cell_type, position):
        self.name = name
        self.type = cell_type
        self.position = position
        self.inputs = []
        self.outputs = []
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.top = None
        self.ports = {}
        self.ranges = {}
        self.declared = set()
        self.aliases = {}
        self.instances = []
        self.text = ''

    def where(self, instance):
        line = self.text.count('\n', 0, instance.position) + 1
        return f'{self.path}:{line}: {instance.type} {instance.name}'


def bits(netlist, name):
    if name in netlist.ranges:
        msb, lsb = netlist.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f'{name}[{bit}]' for bit in range(msb, lsb + step, step)]
    return [name]


class Parser:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                self.text = handle.read()
        except (OSError, UnicodeDecodeError) as error:
            raise CheckError(f'{path}: cannot read: {error}')
        self.tokens = []
        for match in VERILOG_TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == 'comment':
                continue
            if kind == 'end':
                break
            if kind == 'bad':
                self.position = match.start(kind)
                self.fail(f'unexpected character "{match.group(kind)}"')
            value = match.group(kind)
            if kind == 'escaped':
                kind, value = 'name', value[1:]
            self.tokens.append((kind, value, match.start(kind)))
        self.index = 0
        self.position = 0

    def line_of(self, position):
        return self.text.count('\n', 0, position) + 1

    def fail(self, message, position=None):
        where = self.position if position is None else position
        raise CheckError(f'{self.path}:{self.line_of(where)}: {message}')

    def peek(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index]
        return ('end', '', len(self.text))

    def take(self, expected=None, kind=None):
        token = self.peek()
        self.position = token[2]
        if token[0] == 'end':
            self.fail('the netlist ends inside a statement')
        if expected is not None and token[1] != expected:
            self.fail(f'expected "{expected}", found "{token[1]}"')
        if kind is not None and token[0] != kind:
            self.fail(f'expected a {kind}, found "{token[1]}"')
        self.index += 1
        return token

    def integer(self):
        token = self.take(kind='number')
        if not token[1].isdigit():
            self.fail(f'expected an index, found "{token[1]}"')
        return int(token[1])

    def parse(self):
        netlist = Netlist(self.path)
        netlist.text = self.text
        if not self.tokens:
            raise CheckError(f'{self.path}: empty netlist')
        self.take('module')
        netlist.top = self.take(kind='name')[1]
        port_names = []
        self.take('(')
        if self.peek()[1] != ')':
            while True:
                port_names.append(self.take(kind='name')[1])
                if self.peek()[1] != ',':
                    break
                self.take(',')
        self.take(')')
        self.take(';')
        while True:
            kind, value, position = self.take()
            if kind == 'name' and value == 'endmodule':
                break
            if kind == 'name' and value in ('input', 'output', 'inout', 'wire'):
                self.declaration(netlist, value)
            elif kind == 'name' and value == 'assign':
                self.assignment(netlist)
            elif kind == 'name' and value not in KEYWORDS:
                self.instance(netlist, value, position)
            else:
                self.fail(f'unexpected "{value}"')
        if self.peek()[0] != 'end':
            self.take()
            self.fail('more than one module: a flat netlist is expected')
        for name in port_names:
            if name not in netlist.ports:
                self.fail(f'port {name} has no direction')
        if not netlist.instances:
            raise CheckError(f'{self.path}: the netlist holds no instance')
        return netlist

    def declaration(self, netlist, kind):
        if self.peek()[1] == 'wire':
            self.take()
        bounds = None
        if self.peek()[1] == '[':
            self.take('[')
            msb = self.integer()
            self.take(':')
            lsb = self.integer()
            self.take(']')
            bounds = (msb, lsb)
        while True:
            name = self.take(kind='name')[1]
            netlist.declared.add(name)
            if bounds is not None:
                netlist.ranges[name] = bounds
            if kind != 'wire':
                netlist.ports[name] = kind
            if self.peek()[1] != ',':
                break
            self.take(',')
        self.take(';')

    def reference(self, netlist):
        """The nets of one expression, in order; constants give none."""
        kind, value, position = self.take()
        if value == '{':
            nets = []
            while True:
                nets.extend(self.reference(netlist))
                separator = self.take()[1]
                if separator == '}':
                    return nets
                if separator != ',':
                    self.fail(f'expected "," or "}}", found "{separator}"')
        if kind == 'number':
            return []
        if kind != 'name' or value in KEYWORDS:
            self.fail(f'expected a net, found "{value}"')
        if value not in netlist.declared:
            self.fail(f'net {value} is not declared', position)
        if self.peek()[1] != '[':
            return bits(netlist, value)
        if value not in netlist.ranges:
            self.fail(f'net {value} is not a vector', position)
        self.take('[')
        first = self.integer()
        if self.peek()[1] == ':':
            self.take(':')
            last = self.integer()
            self.take(']')
            step = -1 if first >= last else 1
            selected = range(first, last + step, step)
        else:
            self.take(']')
            selected = [first]
        msb, lsb = netlist.ranges[value]
        for bit in selected:
            if not min(msb, lsb) <= bit <= max(msb, lsb):
                self.fail(f'bit {bit} of {value} is out of its range', position)
        return [f'{value}[{bit}]' for bit in selected]

    def assignment(self, netlist):
        target = self.reference(netlist)
        self.take('=')
        source = self.reference(netlist)
        self.take(';')
        if len(target) != 1 or len(source) != 1:
            self.fail('only single-bit assignments between nets are read')
        netlist.aliases[target[0]] = source[0]

    def instance(self, netlist, cell_type, position):
        name = self.take(kind='name')[1]
        instance = Instance(name, cell_type, position)
        self.take('(')
        if self.peek()[1] != ')':
            while True:
                self.take('.')
                pin = self.take(kind='name')[1]
                self.take('(')
                nets = [] if self.peek()[1] == ')' else self.reference(netlist)
                self.take(')')
                if pin in instance.pins:
                    self.fail(f'pin {pin} of {name} is connected twice')
                instance.pins[pin] = nets
                if self.peek()[1] != ',':
                    break
                self.take(',')
        self.take(')')
        self.take(';')
        netlist.instances.append(instance)


def read_netlist(path):
    return Parser(path).parse()


# connectivity

class Design:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.cells = []
        self.macros = []
        self.net_ids = {}
        self.drivers = []
        self.loads = []
        self.output_ports = []
        unknown = Counter()
        for instance in netlist.instances:
            liberty = library.get(instance.type)
            if liberty is None or liberty.area is None:
                unknown[instance.type] += 1
                continue
            for pin, nets in instance.pins.items():
                if pin not in liberty.pins:
                    raise CheckError(f'{netlist.where(instance)}: the cell has no pin {pin}')
                direction = liberty.pins[pin]
                if direction not in ('input', 'output', 'inout'):
                    raise CheckError(f'{liberty.path}: pin {pin} of {instance.type} has no direction')
                ids = [self.net(self.resolve(net)) for net in nets]
                if direction == 'output':
                    instance.outputs.extend((pin, net) for net in ids)
                else:
                    instance.inputs.extend((pin, net) for net in ids)
                instance.pins[pin] = ids
        if unknown:
            listed = ', '.join(f'{name} ({count})' for name, count in sorted(unknown.items()))
            raise CheckError(f'cell types with no Liberty area: {listed}')
        self.library = library

        for name, direction in netlist.ports.items():
            for bit in bits(netlist, name):
                net = self.net(self.resolve(bit))
                if direction == 'input':
                    self.drive(net, ('port', bit))
                elif direction == 'output':
                    self.output_ports.append((bit, net))
                else:
                    raise CheckError(f'{netlist.path}: inout port {name} cannot be followed')
        for index, instance in enumerate(netlist.instances):
            for pin, net in instance.outputs:
                self.drive(net, ('cell', index))
            for pin, net in instance.inputs:
                self.loads[net].append((index, pin))

    def resolve(self, net):
        seen = set()
        while net in self.netlist.aliases:
            if net in seen:
                raise CheckError(f'{self.netlist.path}: assignments form a loop through {net}')
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def net(self, name):
        index = self.net_ids.get(name)
        if index is None:
            index = len(self.drivers)
            self.net_ids[name] = index
            self.drivers.append(None)
            self.loads.append([])
        return index

    def drive(self, net, driver):
        if self.drivers[net] is not None:
            name = next(key for key, value in self.net_ids.items() if value == net)
            raise CheckError(f'{self.netlist.path}: net {name} has two drivers')
        self.drivers[net] = driver


def register_array(name):
    """(array, entry) of a flop named after a register with two or more indices, else None."""
    base = name.split('$', 1)[0]
    indices = re.findall(r'\[(\d+)\]', base)
    if len(indices) < 2:
        return None
    return re.sub(r'\[\d+\]', '[]', base), tuple(indices[:-1])


def attribute(design):
    netlist = design.netlist
    instances = netlist.instances
    library = design.library
    count = len(instances)

    kinds = []
    for instance in instances:
        liberty = library[instance.type]
        if matches(instance.type, MACRO_PATTERNS):
            kinds.append(MACRO)
        elif instance.type.startswith(('DFF', 'SDF')):
            kinds.append('flop')
        elif instance.type.startswith('ICG'):
            kinds.append('gate')
        elif liberty.storage:
            raise CheckError(f'{netlist.where(instance)}: the cell holds state but is neither a flop nor a clock gate')
        else:
            kinds.append('logic')

    # units of the named cells
    units = [None] * count
    for index, instance in enumerate(instances):
        if kinds[index] == 'logic':
            continue
        if GENERATED_NAME.search(instance.name) and '.' not in instance.name:
            raise CheckError(f'{netlist.where(instance)}: a register with a generated name has no unit')
        units[index] = instance.name.split('.', 1)[0] if '.' in instance.name else netlist.top
    unit_names = sorted(set(unit for unit in units if unit is not None))

    # endpoint bits, grouped by unit so that each unit is one range of bits
    endpoint_pins = defaultdict(list)
    for index, instance in enumerate(instances):
        if kinds[index] != 'logic':
            for pin, net in instance.inputs:
                endpoint_pins[units[index]].append(net)
    endpoint_pins['ports'] = [net for _, net in design.output_ports]
    ranges = {}
    direct = defaultdict(int)
    bit = 0
    for unit in unit_names + ['ports']:
        start = bit
        for net in endpoint_pins[unit]:
            direct[net] |= 1 << bit
            bit += 1
        ranges[unit] = (start, bit - start)

    # combinational order: every cell after the cells that it drives
    logic = [index for index in range(count) if kinds[index] == 'logic']
    fanout = {}
    pending = {}
    for index in logic:
        following = set()
        for _, net in instances[index].outputs:
            for load, _ in design.loads[net]:
                if kinds[load] == 'logic':
                    following.add(load)
        fanout[index] = following
    for index in logic:
        pending[index] = len(fanout[index])
    drivers_of = {index: set() for index in logic}
    for index in logic:
        for load in fanout[index]:
            drivers_of[load].add(index)
    ready = [index for index in logic if pending[index] == 0]
    order = []
    while ready:
        index = ready.pop()
        order.append(index)
        for driver in drivers_of[index]:
            pending[driver] -= 1
            if pending[driver] == 0:
                ready.append(driver)
    if len(order) != len(logic):
        looped = sorted(instances[index].name for index in logic if pending[index])
        raise CheckError(f'{netlist.path}: combinational loop through {len(looped)} cells, such as {looped[0]}')

    reach = {}
    remaining = {index: len(drivers_of[index]) for index in logic}
    port_start, port_count = ranges['ports']
    for index in order:
        mask = 0
        for _, net in instances[index].outputs:
            mask |= direct.get(net, 0)
            for load, _ in design.loads[net]:
                if kinds[load] == 'logic':
                    mask |= reach[load]
        best = None
        best_count = 0
        for unit in unit_names:
            start, length = ranges[unit]
            if length == 0:
                continue
            hits = ((mask >> start) & ((1 << length) - 1)).bit_count()
            if hits > best_count:
                best, best_count = unit, hits
        if best is None:
            best = 'ports' if (mask >> port_start) & ((1 << port_count) - 1) else 'unloaded'
        units[index] = best
        reach[index] = mask
        for load in fanout[index]:
            remaining[load] -= 1
            if remaining[load] == 0:
                del reach[load]

    # causes
    causes = [None] * count
    flop_outputs = {}
    for index, instance in enumerate(instances):
        kind = kinds[index]
        if kind == MACRO:
            causes[index] = MACRO
        elif kind == 'flop':
            causes[index] = 'storage flop'
            for _, net in instance.outputs:
                flop_outputs[net] = index
        elif kind == 'gate':
            causes[index] = 'clock gate'

    def driver_cell(net):
        driver = design.drivers[net]
        if driver is not None and driver[0] == 'cell' and kinds[driver[1]] == 'logic':
            return driver[1]
        return None

    def is_inverter(index):
        return instances[index].type.startswith('INV')

    inverted_copies = defaultdict(set)
    for index in logic:
        if is_inverter(index) and any(net in flop_outputs for _, net in instances[index].inputs):
            causes[index] = 'inverter at flop output'
            flop = next(flop_outputs[net] for _, net in instances[index].inputs if net in flop_outputs)
            for _, net in instances[index].outputs:
                inverted_copies[flop].add(net)

    for index, instance in enumerate(instances):
        if kinds[index] != 'flop' or 'D' not in instance.pins:
            continue
        own = {net for _, net in instance.outputs} | inverted_copies[index]
        for net in instance.pins['D']:
            first = driver_cell(net)
            if first is None:
                continue
            path = [first]
            if is_inverter(first):
                second = driver_cell(instances[first].inputs[0][1]) if instances[first].inputs else None
                if second is None:
                    continue
                path.append(second)
            candidate = path[-1]
            if is_inverter(candidate) or causes[candidate] is not None:
                continue
            if any(net in own for _, net in instances[candidate].inputs):
                for member in path:
                    if causes[member] is None:
                        causes[member] = 'hold multiplexer'

    arrays = {}
    for net, index in flop_outputs.items():
        found = register_array(instances[index].name)
        if found:
            arrays[index] = found

    def is_transparent(index):
        return instances[index].type.startswith(('INV', 'BUF', 'HB'))

    def entries(net, levels, seen):
        """array -> entries of the flops behind a net, through at most `levels` cells that are not
        inverters or buffers."""
        found = defaultdict(set)
        stack = [(net, levels)]
        while stack:
            current, left = stack.pop()
            if (current, left) in seen:
                continue
            seen.add((current, left))
            flop = flop_outputs.get(current)
            if flop is not None:
                if flop in arrays:
                    array, entry = arrays[flop]
                    found[array].add(entry)
                continue
            driver = driver_cell(current)
            if driver is None:
                continue
            if is_transparent(driver):
                stack.extend((input_net, left) for _, input_net in instances[driver].inputs)
            elif left > 0:
                stack.extend((input_net, left - 1) for _, input_net in instances[driver].inputs)
        return found

    for index in logic:
        if causes[index] is not None or is_transparent(index):
            continue
        found = defaultdict(set)
        seen = set()
        for _, net in instances[index].inputs:
            for array, members in entries(net, 1, seen).items():
                found[array] |= members
        if any(len(members) >= 2 for members in found.values()):
            causes[index] = 'read multiplexer'

    for index in logic:
        if causes[index] is not None:
            continue
        cell_type = instances[index].type
        if cell_type.startswith(('BUF', 'HB')):
            causes[index] = 'buffer'
        elif cell_type.startswith('TIE'):
            causes[index] = 'tie'
        else:
            causes[index] = 'other logic'
    return units, causes, unit_names


# report

def tabulate(header, rows, aligns):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[column]) if aligns[column] == 'l' else text.rjust(widths[column]))
        lines.append('  '.join(cells).rstrip())
    lines.insert(1, '  '.join('-' * width for width in widths))
    return lines


def build_report(path, design, units, causes, libraries, seconds):
    instances = design.netlist.instances
    library = design.library
    counts = defaultdict(Counter)
    areas = defaultdict(lambda: defaultdict(float))
    types = defaultdict(Counter)
    for index, instance in enumerate(instances):
        unit, cause = units[index], causes[index]
        counts[unit][cause] += 1
        areas[unit][cause] += library[instance.type].area
        types[cause][instance.type] += 1
    columns = CAUSES + [MACRO]
    unit_order = sorted(counts, key=lambda unit: (unit in ('ports', 'unloaded'), unit))

    rows = []
    for unit in unit_order:
        cells = sum(counts[unit][cause] for cause in CAUSES)
        area = sum(areas[unit][cause] for cause in CAUSES)
        rows.append((unit, [counts[unit][cause] for cause in columns], cells, area,
                     [areas[unit][cause] for cause in columns]))
    totals = [sum(counts[unit][cause] for unit in counts) for cause in columns]
    total_areas = [sum(areas[unit][cause] for unit in counts) for cause in columns]
    total_cells = sum(totals[:len(CAUSES)])
    total_area = sum(total_areas[:len(CAUSES)])

    lines = [f'cells by unit and cause: {path}',
             f'{total_cells} cells and {totals[-1]} macros, {total_area:.1f} um2 of cells and {total_areas[-1]:.1f} um2 '
             f'of macros (Liberty area), read in {seconds:.1f} s',
             'Liberty files: ' + ' '.join(name.rsplit('/', 1)[-1] for name in libraries),
             '']
    lines += RULE.splitlines()
    lines.append('')

    short = {'storage flop': 'flop', 'clock gate': 'gate', 'inverter at flop output': 'flop inv',
             'hold multiplexer': 'hold mux', 'read multiplexer': 'read mux', 'buffer': 'buffer', 'tie': 'tie',
             'other logic': 'other', MACRO: 'macros'}
    header = ['unit'] + [short[cause] for cause in columns] + ['cells', 'area um2']
    body = [[unit] + [f'{value:,}' for value in values] + [f'{cells:,}', f'{area:,.1f}']
            for unit, values, cells, area, _ in rows]
    body.append(['total'] + [f'{value:,}' for value in totals] + [f'{total_cells:,}', f'{total_area:,.1f}'])
    lines += ['cells'] + tabulate(header, body, 'l' + 'r' * (len(header) - 1)) + ['']

    header = ['unit'] + [short[cause] for cause in columns] + ['cells']
    body = [[unit] + [f'{value:,.1f}' for value in values] + [f'{area:,.1f}'] for unit, _, _, area, values in rows]
    body.append(['total'] + [f'{value:,.1f}' for value in total_areas] + [f'{total_area:,.1f}'])
    lines += ['area (um2)'] + tabulate(header, body, 'l' + 'r' * (len(header) - 1)) + ['']

    share = [f'{cause} {totals[column]:,} ({100.0 * totals[column] / total_cells:.1f}%)'
             for column, cause in enumerate(CAUSES)]
    lines += ['share of cells: ' + ', '.join(share), '']

    lines.append('cell types by cause')
    for cause in columns:
        listed = ', '.join(f'{name} {number:,}' for name, number in
                           sorted(types[cause].items(), key=lambda item: (-item[1], item[0])))
        lines.append(f'  {cause}: {listed if listed else "none"}')

    records = []
    for unit, values, cells, area, unit_areas in rows:
        for column, cause in enumerate(columns):
            records.append(('unit', unit, cause, values[column], f'{unit_areas[column]:.4f}'))
    for column, cause in enumerate(columns):
        records.append(('unit', 'total', cause, totals[column], f'{total_areas[column]:.4f}'))
    for cause in columns:
        for name, number in sorted(types[cause].items()):
            records.append(('type', name, cause, number, f'{number * library[name].area:.4f}'))
    return lines, records


def main():
    parser = argparse.ArgumentParser(
        description='cells of a flat synthesized netlist by unit and by cause, with their Liberty area',
        epilog=RULE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--netlist', default='build/synth/pungwe_seq.v', help='flat gate-level Verilog')
    parser.add_argument('--out', help='also write the table to this file')
    parser.add_argument('--csv', help='write the cells and area by unit and cause, and by cell type, to this CSV file')
    parser.add_argument('liberty', nargs='+', help='Liberty files of every cell and macro, .gz read as is')
    arguments = parser.parse_args()

    start = time.monotonic()
    try:
        library = read_liberty(arguments.liberty)
        netlist = read_netlist(arguments.netlist)
        design = Design(netlist, library)
        units, causes, _ = attribute(design)
    except CheckError as error:
        print(f'cell attribution: FAIL {error}', file=sys.stderr)
        return 1
    lines, records = build_report(arguments.netlist, design, units, causes, arguments.liberty,
                                  time.monotonic() - start)
    text = '\n'.join(lines) + '\n'
    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, 'w') as handle:
            handle.write(text)
    if arguments.csv:
        with open(arguments.csv, 'w', newline='') as handle:
            writer = csv.writer(handle)
            writer.writerow(['kind', 'name', 'cause', 'cells', 'area_um2'])
            writer.writerows(records)
    return 0


if __name__ == '__main__':
    sys.exit(main())
