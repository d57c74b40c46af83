"""Derives a functional ECO from two synthesized netlists and a routed one, by simulation of random words.

The frozen RTL's netlist (--base-synth) and the patched RTL's (--new-synth) are simulated from the same register
states, input values and SRAM outputs, one random bit for each of WIDTH patterns: the registers, ports, clock-gate
enables and SRAM pins whose next values differ are the changed ends, and their fan-in cones in the new netlist hold
the new logic. The new registers' states are drawn like the others.

In the routed netlist (--layout), whose cells and net names are not those of synthesis but whose registers keep
their names, the script then looks for the nets where the new logic joins the old: a net P whose loads, given
P | R or P & ~R for a new register R, make every end equal to the new netlist's. It prints each such net with its
loads, and the nets of the layout that carry the given functions of register outputs (--find), so that the change
file can take existing nets as inputs of the spare gates.

    python3 scripts/eco_cones.py --base-synth BASE.v --new-synth NEW.v --layout FINAL.v LIBERTY...
"""
import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_models  # noqa: E402

WIDTH = 512
MASK = (1 << WIDTH) - 1


def clean(name):
    return name[1:] if name.startswith('\\') else name


# registers whose bits are drawn mostly 0 or mostly 1 (seven in eight), so that decodes of many bits are reached
BIAS = {}


def word(key, seed):
    draw = random.Random(f'{seed}:{key}')
    value = draw.getrandbits(WIDTH)
    if key in BIAS:
        more = draw.getrandbits(WIDTH) | draw.getrandbits(WIDTH)
        value = (value | more) if BIAS[key] else (value & ~more & MASK)
    return value


def evaluate_words(tree, values):
    kind = tree[0]
    if kind == 'name':
        return values[tree[1]]
    if kind == 'const':
        return MASK if tree[1] else 0
    if kind == 'not':
        return MASK ^ evaluate_words(tree[1], values)
    left = evaluate_words(tree[1], values)
    right = evaluate_words(tree[2], values)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


VERILOG_TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhH][0-9a-fA-F_]+|\d+|[()\[\]{}.,;:=])")
CONSTANTS = {"1'b0": 0, "1'h0": 0, "1'b1": 1, "1'h1": 1}


def connection(tokens):
    """The nets of one port connection, least significant bit first: a net, a bit of a bus, a constant or a list."""
    if tokens and tokens[0] == '{':
        items, current, depth = [], [], 0
        for token in tokens[1:-1]:
            if token == ',' and depth == 0:
                items.append(current)
                current = []
                continue
            depth += token == '['
            depth -= token == ']'
            current.append(token)
        items.append(current)
        return [one(item) for item in reversed(items)]
    return [one(tokens)]


def one(tokens):
    if len(tokens) == 1:
        return clean(tokens[0])
    if len(tokens) == 4 and tokens[1] == '[' and tokens[3] == ']':
        return f'{clean(tokens[0])}[{tokens[2]}]'
    raise ValueError(f'connection not understood: {" ".join(tokens)}')


def read_structure(path):
    """Ports, instances (cell, pin bit to net) and aliases of a flat structural netlist."""
    with open(path) as handle:
        text = re.sub(r'//[^\n]*|/\*.*?\*/', ' ', handle.read(), flags=re.S)
    ports, instances, aliases = {}, {}, {}
    statement = []
    for token in VERILOG_TOKEN.findall(text):
        if token != ';':
            statement.append(token)
            continue
        tokens, statement = statement, []
        if not tokens or tokens[0] in ('module', 'endmodule', 'wire'):
            if tokens and tokens[0] == 'endmodule' and len(tokens) > 1:
                tokens = tokens[1:]
            else:
                continue
        if tokens[0] in ('input', 'output'):
            width = 1
            names = tokens[1:]
            if tokens[1] == '[':
                width = int(tokens[2]) - int(tokens[4]) + 1
                names = tokens[6:]
            for name in names:
                if name != ',':
                    ports[clean(name)] = (tokens[0], width)
            continue
        if tokens[0] == 'assign':
            equals = tokens.index('=')
            aliases[one(tokens[1:equals])] = one(tokens[equals + 1:])
            continue
        cell, name = tokens[0], clean(tokens[1])
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] != '.':
                index += 1
                continue
            pin = tokens[index + 1]
            depth, start = 0, index + 3
            end = start
            while True:
                token = tokens[end]
                if token == '(':
                    depth += 1
                elif token == ')':
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            if end > start:
                nets = connection(tokens[start:end])
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for bit, net in enumerate(nets):
                        pins[f'{pin}[{bit}]'] = net
            index = end + 1
        instances[name] = (cell, pins)
    return ports, instances, aliases


def read_changes(path):
    """Edits of a change file: 'net NET', 'join INSTANCE PIN NET' or 'leave INSTANCE PIN', with # comments."""
    edits = []
    arity = {'net': 2, 'join': 4, 'leave': 3}
    for number, line in enumerate(open(path), 1):
        words = line.split('#', 1)[0].split()
        if not words:
            continue
        if words[0] not in arity or len(words) != arity[words[0]]:
            raise SystemExit(f'FAIL {path}:{number}: cannot read "{line.strip()}"')
        edits.append((f'{path}:{number}', words))
    return edits


def apply_changes(structure, edits, renames):
    """The structure with the edits made, and registers renamed as the change file's register map says."""
    ports, instances, aliases = structure
    nets = {net for _, pins in instances.values() for net in pins.values()}
    for where, words in edits:
        if words[0] == 'net':
            if words[1] in nets:
                raise SystemExit(f'FAIL {where}: net {words[1]} exists')
            nets.add(words[1])
            continue
        name = clean(words[1])
        if name not in instances:
            raise SystemExit(f'FAIL {where}: no instance {name}')
        cell, pins = instances[name]
        if words[0] == 'join':
            if words[3] not in nets:
                raise SystemExit(f'FAIL {where}: no net {words[3]}')
            pins[words[2]] = words[3]
        else:
            if words[2] not in pins:
                raise SystemExit(f'FAIL {where}: {name}/{words[2]} is on no net')
            del pins[words[2]]
    for old, new in renames.items():
        if old not in instances:
            raise SystemExit(f'FAIL --register {old}={new}: no instance {old}')
        instances[new] = instances.pop(old)
    return ports, instances, aliases


def macro_directions(paths):
    """Pin directions of the macros, from the ports of their models."""
    directions = {}
    for path in paths:
        text = open(path).read()
        module = re.search(r'module\s+(\w+)', text).group(1)
        for direction, name in re.findall(r'\b(input|output)\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)', text):
            directions[(module, name)] = direction
    return directions


class Netlist:
    """Cells of one netlist: combinational cells with their functions, registers, clock gates and macros."""

    def __init__(self, structure, cells, macros):
        self.ports, instances, aliases = structure
        self.aliases = aliases
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.registers = {}
        self.gates = {}
        self.macros = {}
        self.trees = {}
        for name, (cell_name, pins) in instances.items():
            cell = cells.get(cell_name)
            self.instances[name] = (cell_name, pins)
            for pin, net in pins.items():
                net = self.resolve(net)
                pins[pin] = net
                base_pin = pin.split('[')[0]
                if cell is None or cell.buses:
                    direction = macros.get((cell_name, base_pin))
                    if direction is None:
                        raise SystemExit(f'FAIL {cell_name}: no model gives the direction of pin {base_pin}')
                else:
                    direction = cell.pins.get(pin, {}).get('direction')
                if direction == 'output':
                    self.driver[net] = (name, pin)
                elif net not in CONSTANTS:
                    self.loads.setdefault(net, []).append((name, pin))
            if cell is None or cell.buses:
                self.macros[name] = cell_name
            elif cell.states and cell.states[0]['kind'] == 'ff':
                self.registers[name] = cell
            elif cell.states or cell_name.startswith('ICG'):
                self.gates[name] = cell
            else:
                for pin in cell.outputs():
                    self.trees[(cell_name, pin)] = liberty_models.parse_function(cell.pins[pin]['function'])
        self.cells = cells
        self.order = self.topological()
        self.by_key = {register_key(n): n for n in self.registers}
        self.seed, self.fixed = 0, {}

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net

    def logic_inputs(self, net):
        """Input nets of the combinational cell that drives a net, or none for any other source."""
        driver = self.driver.get(net)
        if driver is None:
            return None
        inst, _ = driver
        if inst in self.registers or inst in self.gates or inst in self.macros:
            return None
        cell_name, pins = self.instances[inst]
        return [pins[p] for p in self.cells[cell_name].inputs() if p in pins]

    def topological(self):
        order, state = [], {}
        for root in self.driver:
            if root in state:
                continue
            stack = [(root, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    state[net] = 2
                    order.append(net)
                    continue
                if state.get(net):
                    continue
                state[net] = 1
                stack.append((net, True))
                for source in self.logic_inputs(net) or []:
                    if source not in state and source not in CONSTANTS:
                        stack.append((source, False))
        return order

    def source_word(self, net, seed, fixed):
        driver = self.driver.get(net)
        if driver is None:
            if net in CONSTANTS:
                return MASK if CONSTANTS[net] else 0
            if net in fixed:
                return fixed[net]
            if net == 'scan_en' or net.startswith('scan_in'):
                return 0
            return word(net, seed)
        inst, pin = driver
        if inst in self.registers:
            key = register_key(inst)
            return output_of_register(self.registers[inst], pin, fixed.get(key, word(key, seed)))
        if inst in self.macros:
            return word(f'{inst}/{pin}', seed)
        return 0

    def evaluate(self, net, values):
        inst, pin = self.driver[net]
        cell_name, pins = self.instances[inst]
        inputs = {p: values[pins[p]] if pins[p] not in CONSTANTS else (MASK if CONSTANTS[pins[p]] else 0)
                  for p in self.cells[cell_name].inputs() if p in pins}
        return evaluate_words(self.trees[(cell_name, pin)], inputs)

    def simulate(self, seed, fixed=None, override=None):
        """Values of every net. fixed: register name or input to a word; override: net to a function of its value."""
        fixed = fixed or {}
        override = override or {}
        self.seed, self.fixed = seed, fixed
        values = {}
        for net in self.order:
            inputs = self.logic_inputs(net)
            if inputs is None:
                result = self.source_word(net, seed, fixed)
            else:
                for source in inputs:
                    if source not in values and source not in CONSTANTS:
                        values[source] = self.source_word(source, seed, fixed)
                result = self.evaluate(net, values)
            if net in override:
                result = override[net](result) & MASK
            values[net] = result
        return values

    def ends(self, values):
        """Next values of every end: register data (scan enable low), clock-gate enables, macro inputs, outputs."""
        def value(net):
            if net in values:
                return values[net]
            return self.source_word(net, self.seed, self.fixed)
        result = {}
        for name in self.registers:
            result[register_key(name) + '/D'] = value(self.instances[name][1].get('D'))
        for name in self.gates:
            pins = self.instances[name][1]
            if 'ENA' in pins:
                result[name + '/ENA'] = value(pins['ENA'])
        for name in self.macros:
            for pin, net in self.instances[name][1].items():
                if self.driver.get(net) != (name, pin):
                    result[name + '/' + pin] = value(net)
        for port, (direction, width) in self.ports.items():
            if direction != 'output':
                continue
            for bit in ([port] if width == 1 else [f'{port}[{i}]' for i in range(width)]):
                result['port/' + bit] = value(self.resolve(bit))
        return result

    def ends_value(self, key, values):
        net = self.end_net(key)
        if net in values:
            return values[net]
        return self.source_word(net, self.seed, self.fixed)

    def fanout(self, net):
        """Nets in the combinational fan-out of a net, itself included, in evaluation order."""
        reached = {net}
        stack = [net]
        while stack:
            current = stack.pop()
            for inst, _ in self.loads.get(current, []):
                if inst in self.registers or inst in self.gates or inst in self.macros:
                    continue
                cell_name, pins = self.instances[inst]
                for pin in self.cells[cell_name].outputs():
                    out = pins.get(pin)
                    if out and out not in reached:
                        reached.add(out)
                        stack.append(out)
        return [n for n in self.order if n in reached]

    def fanin(self, net):
        """Nets in the combinational fan-in of a net, itself included."""
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current in CONSTANTS:
                continue
            seen.add(current)
            stack.extend(self.logic_inputs(current) or [])
        return seen

    def end_net(self, key):
        """The net that an end reads."""
        if key.startswith('port/'):
            return self.resolve(key[5:])
        name, pin = key.rsplit('/', 1)
        inst = self.by_key.get(name, name)
        if inst in self.instances:
            return self.instances[inst][1].get(pin)
        return None


def register_key(name):
    """A register's name without synthesis's cell-kind suffix, so that the netlists' registers pair up."""
    return re.sub(r'\$_[A-Z0-9_]+_$', '', name)


def output_of_register(cell, pin, stored):
    state = cell.states[0]
    names = state['names']
    next_state = liberty_models.parse_function(state['next_state'])
    # the stored bit is the value of D; the state variable is what next_state makes of it
    probe = {p: 0 for p in cell.inputs()}
    probe['D'] = 1
    inverted = liberty_models.evaluate(next_state, probe) == 0
    variable = (MASK ^ stored) if inverted else stored
    values = {names[0]: variable}
    if len(names) > 1 and names[1]:
        values[names[1]] = MASK ^ variable
    return evaluate_words(liberty_models.parse_function(cell.pins[pin]['function']), values)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n\n')[0])
    parser.add_argument('--base-synth', required=True)
    parser.add_argument('--new-synth', required=True)
    parser.add_argument('--layout', required=True)
    parser.add_argument('--macro-model', action='append', default=[], help="a macro's model, for its pin directions")
    parser.add_argument('--find', action='append', default=[],
                        help='NAME=EXPRESSION in Python over register states in braces, as {u_x.r} & ~{u_y.s}: '
                             'nets of the layout that carry it or its complement')
    parser.add_argument('--changes', help='a change file: the layout with its edits must then equal the new netlist')
    parser.add_argument('--register', action='append', default=[],
                        help='SPARE=REGISTER: the spare flop of the change file that holds a new register')
    parser.add_argument('--bias', action='append', default=[],
                        help='REGISTER=0|1: its bit is drawn with that value in seven patterns of eight')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('liberty', nargs='+')
    options = parser.parse_args()
    for item in options.bias:
        key, value = item.rsplit('=', 1)
        BIAS[key] = int(value)

    structures = {path: read_structure(path) for path in (options.base_synth, options.new_synth, options.layout)}
    if options.changes:
        renames = dict(item.split('=', 1) for item in options.register)
        changed_layout = apply_changes(read_structure(options.layout), read_changes(options.changes), renames)
    wanted = {cell for _, instances, _ in structures.values() for cell, _ in instances.values()}
    cells = liberty_models.read_cells(options.liberty, wanted)
    macros = macro_directions(options.macro_model)
    base = Netlist(structures[options.base_synth], cells, macros)
    new = Netlist(structures[options.new_synth], cells, macros)
    layout = Netlist(structures[options.layout], cells, macros)
    print(f'netlists: base {len(base.instances)} cells, new {len(new.instances)}, layout {len(layout.instances)}')

    base_keys = {register_key(n) for n in base.registers}
    new_keys = {register_key(n) for n in new.registers}
    new_registers = sorted(new_keys - base_keys)
    if base_keys - new_keys:
        print(f'FAIL registers of the base missing from the new netlist: {sorted(base_keys - new_keys)[:10]}')
        return 1
    if not new_registers:
        print('FAIL the new netlist has no new register')
        return 1
    print(f'new registers: {new_registers}')

    seed = options.seed
    base_ends = base.ends(base.simulate(seed))
    new_ends_zero = new.ends(new.simulate(seed, fixed={key: 0 for key in new_registers}))
    common = sorted(set(base_ends) & set(new_ends_zero))
    differ_zero = [k for k in common if base_ends[k] != new_ends_zero[k]]
    print(f'ends compared: {len(common)} (base {len(base_ends)}, new {len(new_ends_zero)}); '
          f'with the new registers at 0, {len(differ_zero)} differ')
    if differ_zero:
        print(f'FAIL the new netlist differs from the base with the new registers at 0: {differ_zero[:10]}')
        return 1
    new_ends = new.ends(new.simulate(seed))
    changed = [k for k in common if base_ends[k] != new_ends[k]]
    print(f'changed ends: {len(changed)}')
    for key in changed:
        print(f'  changed {key}')
    for key in sorted(set(new_ends) - set(base_ends)):
        print(f'  new end {key}')

    values = layout.simulate(seed)
    layout_ends = layout.ends(values)
    paired = sorted(set(layout_ends) & set(base_ends))
    # scan outputs are inserted by the layout, and the synthesized netlists tie them low
    paired = [k for k in paired if not k.startswith('port/scan_out')]
    mismatch = [k for k in paired if layout_ends[k] != base_ends[k]]
    print(f'layout ends paired with the base netlist: {len(paired)} of {len(layout_ends)}; differing {len(mismatch)}')
    if mismatch:
        print(f'FAIL the layout differs from the base netlist: {mismatch[:10]}')
        return 1
    layout_changed = [k for k in changed if k in layout_ends]
    if len(layout_changed) != len(changed):
        print(f'FAIL {len(changed) - len(layout_changed)} changed ends have no end of that name in the layout')
        return 1

    if options.changes:
        edited = Netlist(changed_layout, cells, macros)
        edited_ends = edited.ends(edited.simulate(seed))
        ends = sorted(set(new_ends) & set(edited_ends))
        ends = [k for k in ends if not k.startswith('port/scan_out')]
        lost = sorted(k for k in new_ends if k not in edited_ends and not k.startswith('port/scan_out'))
        wrong = [k for k in ends if edited_ends[k] != new_ends[k]]
        print(f'changed layout against the new netlist: {len(ends)} ends compared, {len(wrong)} differ, '
              f'{len(lost)} of the new netlist not found')
        for key in wrong[:20] + lost[:20]:
            print(f'  FAIL {key}')
        if wrong or lost:
            print(f'FAIL the change file {options.changes} does not make the layout equal to the new netlist')
            return 1
        print(f'PASS the change file {options.changes} makes the layout equal to the new netlist at every end')

    # a join net lies in the fan-in of every changed end; each is tried with the new register ORed in, or ANDed in
    # inverted, and kept when every end of the layout then equals the new netlist's
    cones = [layout.fanin(layout.end_net(k)) for k in layout_changed]
    shared = set.intersection(*cones) if cones else set()
    print(f'nets in the fan-in of every changed end: {len(shared)}')
    end_nets = {}
    for key in paired:
        end_nets.setdefault(layout.end_net(key), []).append(key)
    for register in new_registers:
        extra = word(register, seed)
        found = []
        for net in [n for n in layout.order if n in shared]:
            cone = layout.fanout(net)
            for label, function in (('|', lambda v, r=extra: v | r), ('& ~', lambda v, r=extra: v & ~r)):
                trial = dict(values)
                trial[net] = function(values[net]) & MASK
                for other in cone[1:]:
                    trial[other] = layout.evaluate(other, trial)
                touched = {k for n in cone for k in end_nets.get(n, [])}
                bad = [k for k in touched if layout.ends_value(k, trial) != new_ends.get(k, base_ends[k])]
                untouched_changed = [k for k in layout_changed if k not in touched]
                if not bad and not untouched_changed:
                    found.append((net, label))
        for net, label in found:
            print(f'join {register}: {net} becomes {net} {label} {register}; driven by {layout.driver.get(net)}; '
                  f'{len(layout.loads.get(net, []))} loads: {layout.loads.get(net, [])}')
        if not found:
            print(f'FAIL no single net of the layout takes {register} in')
            return 1

    signatures = {}
    for net, v in values.items():
        signatures.setdefault(v, []).append(net)
        signatures.setdefault(MASK ^ v, []).append('~' + net)
    state = {register_key(n): word(register_key(n), seed) for n in layout.registers}
    for item in options.find:
        name, expression = item.split('=', 1)
        keys = re.findall(r'\{([^}]+)\}', expression)
        unknown = [k for k in keys if k not in state]
        if unknown:
            print(f'FAIL --find {name}: no register {unknown[0]} in the layout')
            return 1
        code = re.sub(r'\{([^}]+)\}', lambda m: f'state[{m.group(1)!r}]', expression)
        target = eval(code, {'state': state}) & MASK
        hits = signatures.get(target, [])
        print(f'find {name}: {len(hits)} nets: {hits}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
