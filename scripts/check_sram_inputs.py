#!/usr/bin/env python3
"""Code SRAM inputs driven only by constants and flip-flops without a live asynchronous clear or set"""

import argparse
import re
import sys
import time

import netlist as reader

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"\\\[]+(?:\[[^\]]*\])?|[(){}:;,]')
CONSTANT = re.compile(r"^(\d+)'([bhd])([0-9a-fA-FxzXZ_]+)$")
EXAMPLES = 4


class CheckError(Exception):
    pass


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def parse_liberty(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'\\\r?\n', ' ', text)
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group('root', [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == '}':
            stack.pop()
            if not stack:
                raise CheckError('%s: unbalanced braces' % path)
            position += 1
            continue
        if token == ';':
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else None
        if following == ':':
            # Take one word as the value, because the kit's SRAM views leave
            # out some semicolons
            stack[-1].attributes[token] = unquote(tokens[position + 2])
            position += 3
        elif following == '(':
            end = position + 2
            while end < count and tokens[end] != ')':
                end += 1
            args = [unquote(word) for word in tokens[position + 2:end] if word != ',']
            position = end + 1
            if position < count and tokens[position] == '{':
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
        else:
            raise CheckError('%s: cannot read the Liberty near %r' % (path, ' '.join(tokens[position:position + 6])))
    if len(stack) != 1:
        raise CheckError('%s: a group is not closed' % path)
    return root


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.buses = {}
        self.registers = []
        self.other_state = False
        self.memory = False


def bus_bits(name, bus_type):
    first = int(bus_type.attributes['bit_from'])
    last = int(bus_type.attributes['bit_to'])
    step = -1 if first >= last else 1
    return ['%s[%d]' % (name, bit) for bit in range(first, last + step, step)]


def pin_record(group):
    return {'direction': group.attributes.get('direction', ''), 'function': group.attributes.get('function')}


def read_liberty(paths):
    cells = {}
    for path in paths:
        library = parse_liberty(path)
        for top in library.groups:
            types = {group.args[0]: group for group in top.children('type')}
            for group in top.children('cell'):
                cell = Cell(group.args[0])
                local_types = dict(types)
                local_types.update({child.args[0]: child for child in group.children('type')})
                for pin in group.children('pin'):
                    for name in pin.args:
                        cell.pins[name] = pin_record(pin)
                for bus in group.children('bus'):
                    name = bus.args[0]
                    bus_type = local_types.get(bus.attributes.get('bus_type'))
                    if bus_type is None:
                        raise CheckError('%s: bus %s of %s has no type' % (path, name, cell.name))
                    bits = bus_bits(name, bus_type)
                    cell.buses[name] = bits
                    for bit in bits:
                        cell.pins[bit] = pin_record(bus)
                # The ff of a test_cell group describes scan mode and is left out
                for kind in ('ff', 'latch'):
                    for register in group.children(kind):
                        cell.registers.append({
                            'kind': kind,
                            'state': register.args,
                            'clear': register.attributes.get('clear'),
                            'preset': register.attributes.get('preset'),
                            'next_state': register.attributes.get('next_state'),
                        })
                for kind in ('ff_bank', 'latch_bank', 'statetable'):
                    if group.children(kind):
                        cell.other_state = True
                cell.memory = bool(group.children('memory'))
                cells[cell.name] = cell
    return cells


# Liberty functions in three values: 0, 1 and None for unknown

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*(?:\[\d+\])?|[01]|[()!'*&+|^])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise CheckError('cannot read the function %r' % text)
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    # A space between two operands is an AND
    joined = []
    for token in tokens:
        if joined and (token == '(' or token == '!' or token not in "()!'*&+|^") \
                and (joined[-1] in (')', "'") or joined[-1] not in "()!'*&+|^"):
            joined.append('*')
        joined.append(token)
    tokens = joined
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def either():
        node = product()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, product())
        return node

    def product():
        node = exclusive()
        while peek() in ('*', '&'):
            take()
            node = ('and', node, exclusive())
        return node

    def exclusive():
        node = unary()
        while peek() == '^':
            take()
            node = ('xor', node, unary())
        return node

    def unary():
        token = take()
        if token == '!':
            node = ('not', unary())
        elif token == '(':
            node = either()
            if take() != ')':
                raise CheckError('unbalanced function %r' % text)
        elif token in ('0', '1'):
            node = ('const', int(token))
        elif token is None or token in "()!'*&+|^":
            raise CheckError('cannot read the function %r' % text)
        else:
            node = ('var', token)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    tree = either()
    if index != len(tokens):
        raise CheckError('cannot read the function %r' % text)
    return tree


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == 'var':
        found.add(tree[1])
    elif tree[0] != 'const':
        for child in tree[1:]:
            variables(child, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == 'const':
        return tree[1]
    if kind == 'var':
        return values.get(tree[1])
    if kind == 'not':
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == 'and':
        if left == 0 or right == 0:
            return 0
        return 1 if left == 1 and right == 1 else None
    if kind == 'or':
        if left == 1 or right == 1:
            return 1
        return 0 if left == 0 and right == 0 else None
    if left is None or right is None:
        return None
    return left ^ right


# Netlist

def constant_bits(net):
    """The bits of a sized constant, MSB first, or None for a net name."""
    match = CONSTANT.match(net)
    if not match:
        return None
    width = int(match.group(1))
    base = {'b': 2, 'h': 16, 'd': 10}[match.group(2)]
    digits = match.group(3).replace('_', '')
    if re.search(r'[xzXZ]', digits):
        return ['x'] * width
    value = int(digits, base)
    return [str((value >> bit) & 1) for bit in range(width - 1, -1, -1)]


class Design:
    def __init__(self, path, cells):
        modules = reader.read(path)
        if len(modules) != 1:
            raise CheckError('%s holds %d modules, not one flat module' % (path, len(modules)))
        module = next(iter(modules.values()))
        self.cells = cells
        self.instances = module.instances
        self.ports = set()
        self.aliases = {}
        self.drivers = {}
        self.pin_nets = {}
        self.unknown = {}
        self.functions = {}
        self.constants = {}

        for name, (direction, _) in module.ports.items():
            if direction != 'output':
                self.ports.update(module.port_bits(name))
        for left, right in module.assigns:
            self.aliases[left] = right

        for instance in module.instances.values():
            cell = cells.get(instance.cell)
            if cell is None:
                for nets in instance.pins.values():
                    for net in nets:
                        self.unknown.setdefault(net, instance.name)
                continue
            for pin, bit, net in self.bits(instance, cell):
                if cell.pins[bit]['direction'] == 'output':
                    self.drivers.setdefault(net, []).append((instance.name, bit))

    def bits(self, instance, cell):
        """(pin, pin bit, net) of every connection of an instance."""
        connections = []
        for pin, nets in instance.pins.items():
            if not nets:
                continue
            expanded = []
            for net in nets:
                bits = constant_bits(net)
                expanded.extend(["1'b" + bit for bit in bits] if bits else [net])
            if pin in cell.buses:
                names = cell.buses[pin]
            elif pin in cell.pins and len(expanded) == 1:
                names = [pin]
            else:
                raise CheckError('instance %s: pin %s does not match cell %s' % (instance.name, pin, cell.name))
            if len(names) != len(expanded):
                raise CheckError('instance %s: pin %s has %d nets for %d bits'
                                 % (instance.name, pin, len(expanded), len(names)))
            connections.extend((pin, bit, net) for bit, net in zip(names, expanded))
        return connections

    def nets_of(self, name):
        if name not in self.pin_nets:
            instance = self.instances[name]
            self.pin_nets[name] = {bit: net for _, bit, net in self.bits(instance, self.cells[instance.cell])}
        return self.pin_nets[name]

    def function(self, text):
        if text not in self.functions:
            self.functions[text] = parse_function(text)
        return self.functions[text]

    def driver(self, net):
        """What drives a net: a kind and its details."""
        if net.startswith("1'b"):
            value = net[3:]
            return ('constant', int(value)) if value in ('0', '1') else ('unknown', 'constant %s' % net)
        if net in self.aliases:
            return ('alias', self.aliases[net])
        if net in self.ports:
            return ('port', net)
        drivers = self.drivers.get(net, [])
        if len(drivers) > 1:
            return ('unknown', 'net %s has %d drivers' % (net, len(drivers)))
        if not drivers:
            if net in self.unknown:
                return ('unknown', 'cell of %s has no Liberty' % self.unknown[net])
            return ('unknown', 'net %s has no driver' % net)
        name, pin = drivers[0]
        cell = self.cells[self.instances[name].cell]
        text = cell.pins[pin]['function']
        if text is None:
            return ('unknown', '%s/%s of %s has no function' % (name, pin, cell.name))
        tree = self.function(text)
        used = variables(tree)
        if not cell.registers and not cell.other_state:
            if not all(cell.pins.get(variable, {}).get('direction') == 'input' for variable in used):
                return ('unknown', '%s/%s of %s reads an internal node' % (name, pin, cell.name))
            return ('gate', name, pin, tree)
        for register in cell.registers:
            if used and used <= set(register['state']) and not cell.other_state:
                return (register['kind'], name, pin, register)
        return ('unknown', '%s/%s of %s is neither a gate nor a register output' % (name, pin, cell.name))

    def constant(self, net):
        """The constant value of a net, or None."""
        if net in self.constants:
            return self.constants[net]
        stack = [net]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in self.constants:
                stack.pop()
                continue
            source = self.driver(current)
            if source[0] == 'constant':
                self.constants[current] = source[1]
            elif source[0] == 'alias':
                target = source[1]
                if target in self.constants:
                    self.constants[current] = self.constants[target]
                elif current in visiting:
                    self.constants[current] = None
                else:
                    visiting.add(current)
                    stack.append(target)
                    continue
            elif source[0] == 'gate':
                _, name, _, tree = source
                nets = self.nets_of(name)
                inputs = {variable: nets.get(variable) for variable in variables(tree)}
                pending = [input_net for input_net in inputs.values()
                           if input_net is not None and input_net not in self.constants]
                if pending and current not in visiting:
                    visiting.add(current)
                    stack.extend(pending)
                    continue
                values = {variable: self.constants.get(input_net) for variable, input_net in inputs.items()
                          if input_net is not None}
                self.constants[current] = evaluate(tree, values)
            else:
                self.constants[current] = None
            stack.pop()
        return self.constants[net]


# Sources of an input

def live_controls(design, name, register):
    """Asynchronous pins of a register that constants do not hold inactive."""
    nets = design.nets_of(name)
    live = []
    for role in ('clear', 'preset'):
        text = register.get(role)
        if not text:
            continue
        tree = design.function(text)
        values = {pin: design.constant(nets[pin]) if pin in nets else None for pin in variables(tree)}
        if evaluate(tree, values) != 0:
            for pin in sorted(variables(tree)):
                live.append((role, pin, nets.get(pin, 'unconnected')))
    return live


def trace(design, net, sources):
    """Sources of one input net, added to sources as key: description."""
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        value = design.constant(current)
        source = design.driver(current)
        if value is not None:
            key = current if source[0] in ('constant', 'alias') else '%s/%s' % (source[1], source[2])
            sources[key] = {'kind': 'constant'}
        elif source[0] == 'alias':
            stack.append(source[1])
        elif source[0] == 'gate':
            _, name, _, tree = source
            nets = design.nets_of(name)
            for variable in variables(tree):
                if variable not in nets:
                    sources['%s/%s' % (name, variable)] = {'kind': 'unknown', 'why': 'input %s unconnected' % variable}
                else:
                    stack.append(nets[variable])
        elif source[0] == 'ff':
            _, name, pin, register = source
            live = live_controls(design, name, register)
            sources['%s/%s' % (name, pin)] = {'kind': 'live' if live else 'flop', 'register': name, 'live': live}
        elif source[0] == 'latch':
            sources['%s/%s' % (source[1], source[2])] = {'kind': 'latch'}
        elif source[0] == 'port':
            sources['port ' + current] = {'kind': 'port'}
        else:
            sources['net ' + current] = {'kind': 'unknown', 'why': source[1]}


def sram_sources(design, name, clock_pins):
    instance = design.instances[name]
    cell = design.cells[instance.cell]
    sources = {}
    traced = 0
    connected = set()
    for pin, bit, net in design.bits(instance, cell):
        connected.add(bit)
        if cell.pins[bit]['direction'] != 'input' or pin in clock_pins:
            continue
        traced += 1
        trace(design, net, sources)
    for bit, record in cell.pins.items():
        if record['direction'] == 'input' and bit not in connected and bit.split('[')[0] not in clock_pins:
            sources['%s/%s' % (name, bit)] = {'kind': 'unknown', 'why': 'input %s unconnected' % bit}
    return traced, sources


def tally(sources):
    counts = {}
    for source in sources.values():
        counts[source['kind']] = counts.get(source['kind'], 0) + 1
    return counts


def stem(name):
    return re.sub(r'\[\d+\]|\$.*$', '', name)


def examples(sources, kinds):
    """A few bad sources, one of each register or bus, in the order of kinds."""
    groups = {}
    for key in sorted(sources, key=lambda key: (kinds.index(sources[key]['kind'])
                                                if sources[key]['kind'] in kinds else len(kinds), key)):
        source = sources[key]
        if source['kind'] in kinds:
            groups.setdefault(stem(source.get('register', key)), []).append((key, source))
    shown = []
    for members in list(groups.values())[:EXAMPLES]:
        key, source = members[0]
        if source['kind'] == 'live':
            controls = ', '.join('%s on %s' % (pin, net) for _, pin, net in source['live'])
            text = '%s (%s)' % (source['register'], controls)
        elif source['kind'] == 'unknown':
            text = '%s (%s)' % (key, source['why'])
        else:
            text = '%s (%s)' % (key, source['kind'])
        if len(members) > 1:
            pins = sorted({pin for _, other in members for _, pin, _ in other.get('live', [])})
            text += ' and %d more like it' % (len(members) - 1)
            if len(pins) > 1:
                text += ' (on %s)' % ', '.join(pins)
        shown.append(text)
    if len(groups) > EXAMPLES:
        shown.append('%d more groups' % (len(groups) - EXAMPLES))
    return '; '.join(shown)


def check(args):
    cells = read_liberty(args.lib)
    if args.code_master not in cells:
        raise CheckError('no Liberty for %s' % args.code_master)
    design = Design(args.netlist, cells)

    code = sorted(name for name, instance in design.instances.items()
                  if instance.cell == args.code_master and name.startswith(args.code_prefix))
    others = sorted(name for name, instance in design.instances.items()
                    if instance.cell in cells and cells[instance.cell].memory and name not in code)
    if not code:
        raise CheckError('no instance of %s under %s' % (args.code_master, args.code_prefix))

    bad_kinds = ('live', 'latch', 'port', 'unknown')
    lines = []
    failed = 0
    every = {}
    for name in code:
        traced, sources = sram_sources(design, name, set(args.clock_pins))
        every.update(sources)
        counts = tally(sources)
        figures = '%d input bits from %d sources (%s)' % (traced, len(sources), summary(counts))
        if any(kind in counts for kind in bad_kinds):
            failed += 1
            lines.append('FAIL %s: %s, e.g. %s' % (name, figures, examples(sources, bad_kinds)))
        else:
            lines.append('PASS %s: %s' % (name, figures))

    for name in others:
        traced, sources = sram_sources(design, name, set(args.clock_pins))
        counts = tally(sources)
        lines.append('INFO %s, not judged: %d input bits from %d sources (%s)' % (
            name, traced, len(sources), summary(counts)))

    # Sources shared by the code SRAMs count once
    total = tally(every)
    where = 'in %s' % args.netlist
    if args.count is not None and len(code) != args.count:
        return lines, 'FAIL sram_inputs: %d code SRAMs named %s*, not %d, %s' % (
            len(code), args.code_prefix, args.count, where)
    if failed:
        return lines, 'FAIL sram_inputs: %d of %d code SRAMs, %d distinct sources (%s), %s' % (
            failed, len(code), len(every), summary(total), where)
    return lines, 'PASS sram_inputs: %d code SRAMs, %d distinct sources (%s), %s' % (
        len(code), len(every), summary(total), where)


def summary(counts):
    names = (
        ('live', 'with a live asynchronous clear or set'),
        ('flop', 'flip-flops without'),
        ('constant', 'constants'),
        ('latch', 'latches'),
        ('port', 'input ports'),
        ('unknown', 'not classified'),
    )
    return ', '.join('%d %s' % (counts.get(kind, 0), text) for kind, text in names
                     if counts.get(kind) or kind in ('live', 'flop', 'constant'))


def run(check, args, name):
    """Run a check on args.netlist, print its lines and verdict, and write the
    verdict to args.result; a check that cannot run fails."""
    started = time.time()
    try:
        lines, verdict = check(args)
    except Exception as error:
        lines, verdict = [], 'FAIL %s: the check could not run on %s: %s: %s' % (
            name, args.netlist, type(error).__name__, error)
    verdict += ' (%.1f s)' % (time.time() - started)
    for line in lines:
        print(line)
    print(verdict)
    with open(args.result, 'w') as result:
        result.write(verdict + '\n')
    return 0 if verdict.startswith('PASS') else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--netlist', required=True, help='flat gate netlist of the top')
    parser.add_argument('--lib', nargs='+', required=True, help='Liberty of the cells and macros')
    parser.add_argument('--result', required=True, help='file for the PASS or FAIL line')
    parser.add_argument('--code-master', default='RM_IHPSG13_1P_256x64_c2_bm_bist')
    parser.add_argument('--code-prefix', default='u_feeder.', help='start of a code SRAM instance name')
    parser.add_argument('--count', type=int, help='number of code SRAMs expected')
    parser.add_argument('--clock-pins', nargs='+', default=['A_CLK', 'B_CLK'])
    args = parser.parse_args()

    return run(check, args, 'sram_inputs')


if __name__ == '__main__':
    sys.exit(main())
