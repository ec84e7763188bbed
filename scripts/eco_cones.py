#!/usr/bin/env python3
"""Functional ECO plan: the fan-in cones that a patched RTL changes.

Both synthesized netlists are evaluated on the same random values at their
registers, macro outputs and input ports. An endpoint (a register or macro input,
or an output port) whose value differs (with --support, or whose cone reads
other leaves), whose cone reaches a new register, or that only the new netlist
has, is changed, and the new netlist's cone of each changed endpoint
is copied whole. Random values can miss a change that few inputs show, which
the equivalence of the patched layout with the patched RTL then finds.
"""

import argparse
import hashlib
import json
import re
import sys

import netlist as reader

PATTERNS = 2048


def read_liberty(paths):
    """Pin directions of every cell, and the function of each output pin."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text, re.M):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                next_open = text.find('{', position)
                next_close = text.find('}', position)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    position = next_open + 1
                else:
                    depth -= 1
                    position = next_close + 1
            body = text[start:position]
            pins = {}
            functions = {}
            sequential = bool(re.search(r'^\s*(ff|latch|statetable|clock_gating_integrated_cell)\b', body, re.M))
            for pin in re.finditer(r'^\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body, re.M):
                head = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', head)
                pins[pin.group(2)] = direction.group(1) if direction else 'input'
                function = re.search(r'^\s*function\s*:\s*"([^"]*)"', head.split('pin (')[0].split('pin(')[0], re.M)
                if function and pins[pin.group(2)] == 'output':
                    functions[pin.group(2)] = function.group(1)
            cells[name] = {'pins': pins, 'functions': functions, 'sequential': sequential}
    return cells


class Netlist:
    """One flat level: instances with a net on each pin bit, and each net's driver."""

    def __init__(self, path, cells, port_assigns=False):
        modules = reader.read(path)
        if len(modules) != 1:
            raise SystemExit('eco_cones: %s holds %d modules, not one' % (path, len(modules)))
        module = next(iter(modules.values()))
        outputs = {bit for name in module.ports if module.ports[name][0] == 'output' for bit in module.port_bits(name)}
        if module.assigns and not (port_assigns and all(left in outputs for left, right in module.assigns)):
            raise SystemExit('eco_cones: %s has assignments, which the plan does not follow' % path)
        self.instances = {}
        self.drivers = {}
        self.outputs = []
        for name in module.ports:
            direction = module.ports[name][0]
            for bit in module.port_bits(name):
                if direction == 'input':
                    self.drivers[bit] = (None, bit)
                elif direction == 'output':
                    self.outputs.append(bit)
                else:
                    raise SystemExit('eco_cones: inout port %s' % bit)
        for instance in module.instances.values():
            cell = cells.get(instance.cell)
            if cell is None:
                raise SystemExit('eco_cones: no Liberty for cell %s' % instance.cell)
            pins = {}
            for pin, nets in instance.pins.items():
                if len(nets) == 1 and pin in cell['pins']:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        pins['%s[%d]' % (pin, index)] = net
            for pin, net in pins.items():
                base = pin.split('[')[0]
                direction = cell['pins'].get(pin, cell['pins'].get(base))
                if direction is None:
                    raise SystemExit('eco_cones: cell %s has no pin %s' % (instance.cell, pin))
                if direction == 'output' and net is not None:
                    if net in self.drivers:
                        raise SystemExit('eco_cones: net %s has two drivers' % net)
                    self.drivers[net] = (instance.name, pin)
            self.instances[instance.name] = {'master': instance.cell, 'pins': pins}

    def rename(self, name, new_name):
        self.instances[new_name] = self.instances.pop(name)
        for net, driver in self.drivers.items():
            if driver[0] == name:
                self.drivers[net] = (new_name, driver[1])


def register_base(name):
    """A register's name without the suffix that synthesis gives its kind
    (u_feeder.sram_write$_DFF_PN0_ and u_feeder.sram_write$_SDFF_PN0_ are one register)."""
    return re.sub(r'\$_\w+_$', '', name)


def match_renamed(old, new, cells):
    """New registers that are old ones under another kind's suffix take the old
    names, which the database holds. Returns the pairs."""
    def registers(netlist, others):
        found = {}
        for name, inst in netlist.instances.items():
            if name not in others.instances and cells[inst['master']]['sequential']:
                found.setdefault(register_base(name), []).append(name)
        return found
    old_only = registers(old, new)
    pairs = []
    for base, names in sorted(registers(new, old).items()):
        if base not in old_only:
            continue
        if len(names) != 1 or len(old_only[base]) != 1:
            raise SystemExit('eco_cones: registers %s cannot be matched one to one' % ' '.join(names + old_only[base]))
        if new.instances[names[0]]['master'] != old.instances[old_only[base][0]]['master']:
            raise SystemExit('eco_cones: register %s changes its cell' % base)
        new.rename(names[0], old_only[base][0])
        pairs.append((names[0], old_only[base][0]))
    return pairs


def match_start(layout, netlists, cells):
    """Registers that the routed start holds under another kind's suffix, since
    an earlier ECO kept their names, take the start's names in each netlist.
    Returns the pairs."""
    pairs = []
    for netlist in netlists:
        start_only = {}
        for name, inst in layout.instances.items():
            if name not in netlist.instances and cells[inst['master']]['sequential']:
                start_only.setdefault(register_base(name), []).append(name)
        for name in sorted(netlist.instances):
            inst = netlist.instances[name]
            if name in layout.instances or not cells[inst['master']]['sequential']:
                continue
            names = start_only.get(register_base(name), [])
            if len(names) > 1:
                raise SystemExit('eco_cones: register %s matches %s of the start' % (name, ' '.join(names)))
            if names:
                netlist.rename(name, names[0])
                pairs.append((name, names[0]))
    return pairs


def expression(function):
    """A Liberty function as a Python expression on integers of PATTERNS bits."""
    text = function.replace('!', '~').replace('*', '&').replace('+', '|')
    text = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', text)
    return compile(text, function, 'eval')


def leaf_value(name):
    digest = hashlib.sha256(name.encode()).digest() * (PATTERNS // 256)
    return int.from_bytes(digest, 'little')


class Evaluator:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.values = {}
        self.supports = {}
        self.mask = (1 << PATTERNS) - 1
        self.compiled = {}

    def support(self, net):
        """Leaves of a net's cone."""
        if net in self.supports:
            return self.supports[net]
        order = []
        stack = [net]
        while stack:
            current = stack.pop()
            if current in self.supports or current in order:
                continue
            order.append(current)
            driver = self.netlist.drivers[current]
            if driver[0] is not None and self.is_combinational(driver[0]):
                stack.extend(self.inputs(driver[0]))
        for current in reversed(order):
            driver = self.netlist.drivers[current]
            if driver[0] is None or not self.is_combinational(driver[0]):
                self.supports[current] = frozenset([self.leaf(driver)])
            else:
                leaves = set()
                for input_net in self.inputs(driver[0]):
                    if input_net not in self.supports:
                        self.support(input_net)
                    leaves |= self.supports[input_net]
                self.supports[current] = frozenset(leaves)
        return self.supports[net]

    def inputs(self, inst):
        connections = self.netlist.instances[inst]['pins']
        cell = self.cells[self.netlist.instances[inst]['master']]
        return [net for pin, net in connections.items() if cell['pins'].get(pin) == 'input' and net is not None]

    def leaf(self, driver):
        inst, pin = driver
        if inst is None:
            return 'PORT:' + pin
        return 'OUT:%s/%s' % (inst, pin)

    def leaf_value(self, name):
        return leaf_value(name)

    def is_combinational(self, inst):
        master = self.netlist.instances[inst]['master']
        cell = self.cells.get(master)
        return cell is not None and not cell['sequential'] and cell['functions']

    def value(self, net):
        """Value of a net, evaluated through combinational cells down to leaves."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                raise SystemExit('eco_cones: net %s has no driver' % current)
            inst, pin = driver
            if inst is None or not self.is_combinational(inst):
                self.values[current] = self.leaf_value(self.leaf(driver))
                stack.pop()
                continue
            connections = self.netlist.instances[inst]['pins']
            cell = self.cells[self.netlist.instances[inst]['master']]
            missing = [connections[name] for name, direction in cell['pins'].items()
                       if direction == 'input' and connections.get(name) not in self.values]
            missing = [name for name in missing if name is not None]
            if missing:
                stack.extend(missing)
                continue
            inputs = {name: self.values[connections[name]] for name, direction in cell['pins'].items()
                      if direction == 'input' and name in connections}
            function = cell['functions'][pin]
            if function not in self.compiled:
                self.compiled[function] = expression(function)
            if function in ('0', '1'):
                result = self.mask if function == '1' else 0
            else:
                result = eval(self.compiled[function], {}, {'v': inputs}) & self.mask
            self.values[current] = result
            stack.pop()
        return self.values[net]


class Exhaustive(Evaluator):
    """Values of every assignment of a few leaves, one bit each."""

    def __init__(self, netlist, cells, leaves):
        super().__init__(netlist, cells)
        size = 1 << len(leaves)
        self.mask = (1 << size) - 1
        self.patterns = {}
        for index, name in enumerate(leaves):
            run = 1 << index
            pattern = ((1 << run) - 1) << run
            length = 2 * run
            while length < size:
                pattern |= pattern << length
                length *= 2
            self.patterns[name] = pattern & self.mask

    def leaf_value(self, name):
        return self.patterns[name]


# Largest cone, in leaves, whose reuse is proved over every assignment
EXHAUSTIVE_LEAVES = 20


def endpoints(netlist, cells):
    """Every input pin of a register, latch or macro, and every output port bit."""
    points = {}
    for name, inst in netlist.instances.items():
        cell = cells.get(inst['master'])
        if cell is not None and not cell['sequential'] and cell['functions']:
            continue
        directions = cell['pins'] if cell else {}
        for pin, net in inst['pins'].items():
            base = pin.split('[')[0]
            if directions.get(pin, directions.get(base, 'input')) == 'input' and net is not None:
                points['%s/%s' % (name, pin)] = net
    for port in netlist.outputs:
        points['PORT:' + port] = port
    return points


class Reuse:
    """Nets of the routed start, by their values and leaves. A new net that
    matches one is taken from the database rather than copied. Constants are
    left out, so that tie cells are copied beside their loads."""

    def __init__(self, layout, cells):
        self.layout = layout
        self.cells = cells
        self.rejected = 0
        self.evaluator = Evaluator(layout, cells)
        self.table = {}
        for net, (inst, pin) in layout.drivers.items():
            if inst is None or not self.evaluator.is_combinational(inst):
                continue
            support = frozenset(self.evaluator.support(net))
            if support:
                self.table.setdefault((self.evaluator.value(net), support), (inst, pin))
        self.found = {}

    def find(self, evaluator, net):
        """The start's net equal to a new net, proved over every assignment of
        its leaves; a cone of more leaves is copied rather than trusted to
        random values."""
        if net not in self.found:
            support = frozenset(evaluator.support(net))
            hit = self.table.get((evaluator.value(net), support)) if support else None
            if hit and len(support) > EXHAUSTIVE_LEAVES:
                self.rejected += 1
                hit = None
            if hit:
                leaves = sorted(support)
                new_value = Exhaustive(evaluator.netlist, self.cells, leaves).value(net)
                layout_net = self.layout.instances[hit[0]]['pins'][hit[1]]
                if Exhaustive(self.layout, self.cells, leaves).value(layout_net) != new_value:
                    self.rejected += 1
                    hit = None
            self.found[net] = hit
        return self.found[net]


def cone(netlist, evaluator, net, cells_in_cone, reuse=None):
    """Combinational cells behind a net, down to its leaves or to nets that the
    database holds already."""
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = netlist.drivers.get(current)
        if driver is None or driver[0] is None or not evaluator.is_combinational(driver[0]):
            continue
        if reuse is not None and reuse.find(evaluator, current):
            continue
        cells_in_cone.add(driver[0])
        for pin, input_net in netlist.instances[driver[0]]['pins'].items():
            cell = evaluator.cells[netlist.instances[driver[0]]['master']]
            if cell['pins'].get(pin) == 'input' and input_net is not None:
                stack.append(input_net)


def reference(netlist, evaluator, net, reuse=None):
    """How the database finds a leaf net of a copied cone."""
    driver = netlist.drivers[net]
    if driver[0] is None:
        return {'port': driver[1]}
    if reuse is not None and reuse.find(evaluator, net):
        inst, pin = reuse.find(evaluator, net)
        return {'inst': inst, 'pin': pin}
    if evaluator.is_combinational(driver[0]):
        return {'new': net}
    return {'inst': driver[0], 'pin': driver[1]}


def tcl_word(text):
    if any(character in text for character in '{}\\ '):
        raise SystemExit('eco_cones: name %r does not fit a Tcl word' % text)
    return '{%s}' % text


def tcl_reference(reference):
    return ' '.join('%s %s' % (key, tcl_word(reference[key])) for key in sorted(reference))


def write_tcl(plan, path):
    """The plan as Tcl lists, for the layout stage: each cell as name, master and
    a dictionary of pins, each pin's net as new NET, inst INST pin PIN, port PORT
    or like INST/PIN."""
    with open(path, 'w') as out:
        out.write('# Written by scripts/eco_cones.py from the two synthesized netlists\n')
        for key in ('cells', 'registers'):
            out.write('set eco_plan_%s {\n' % key)
            for cell in plan[key]:
                pins = ' '.join('%s {%s}' % (pin, tcl_reference(cell['pins'][pin])) for pin in sorted(cell['pins']))
                out.write('    {%s %s {%s}}\n' % (tcl_word(cell['name']), cell['master'], pins))
            out.write('}\n')
        out.write('set eco_plan_endpoints {\n')
        for point in plan['endpoints']:
            out.write('    {%s %s {%s}}\n' % (tcl_word(point['inst']), point['pin'], tcl_reference(point['net'])))
        out.write('}\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--old', required=True, help='synthesized netlist of the frozen RTL')
    parser.add_argument('--new', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--lib', nargs='+', required=True, help='Liberty of the cells and macros')
    parser.add_argument('--out', required=True, help='the plan, as JSON')
    parser.add_argument('--report', required=True, help='the changed endpoints and the copied cells')
    parser.add_argument('--renamed', action='store_true',
                        help='match registers that synthesis names after another kind')
    parser.add_argument('--reuse', metavar='NETLIST',
                        help='take nets of the routed start, whose netlist this is, by value, rather than copy their cones')
    parser.add_argument('--gates', action='store_true',
                        help='with --reuse, a reset moved to the data input, or a new register that gates the data input, '
                             'takes one gate beside the register')
    parser.add_argument('--start-names', action='store_true',
                        help='with --reuse, registers take the names that the routed start gives them')
    parser.add_argument('--support', action='store_true',
                        help='an endpoint whose cone reads other leaves is changed, whatever its values')
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    renamed = match_renamed(old, new, cells) if args.renamed else []
    layout = Netlist(args.reuse, cells, port_assigns=True) if args.reuse else None
    if args.start_names:
        if layout is None:
            raise SystemExit('eco_cones: --start-names needs --reuse')
        renamed += match_start(layout, (old, new), cells)
    old_eval = Evaluator(old, cells)
    new_eval = Evaluator(new, cells)
    old_points = endpoints(old, cells)
    new_points = endpoints(new, cells)

    gone = sorted(set(old_points) - set(new_points))
    if gone:
        raise SystemExit('eco_cones: endpoints only in the frozen netlist: %s' % ' '.join(gone[:20]))
    new_registers = sorted({point.split('/')[0] for point in set(new_points) - set(old_points)
                            if not point.startswith('PORT:')})
    for name in new_registers:
        if not cells[new.instances[name]['master']]['sequential']:
            raise SystemExit('eco_cones: new endpoint %s is not a register' % name)

    # Leaves that only the new netlist has: its new registers' outputs
    new_leaves = {'OUT:%s/%s' % (name, pin) for name in new_registers
                  for pin, net in new.instances[name]['pins'].items()
                  if cells[new.instances[name]['master']]['pins'].get(pin) == 'output'}

    changed = []
    for point in sorted(new_points):
        if point in old_points:
            if old_eval.value(old_points[point]) != new_eval.value(new_points[point]) \
                    or args.support and old_eval.support(old_points[point]) != new_eval.support(new_points[point]) \
                    or new_eval.support(new_points[point]) & new_leaves:
                changed.append(point)
        elif point.split('/')[0] in new_registers:
            changed.append(point)

    # A new register's clock and reset come from the existing trees, which the
    # database builds; only its data input takes a copied cone
    special = {}
    for point in list(changed):
        inst, pin = point.split('/')
        if inst in new_registers and pin in ('CLK', 'RESET_B'):
            net = new_points[point]
            matches = sorted(p for p, n in old_points.items()
                             if p.endswith('/' + pin) and old_eval.value(n) == new_eval.value(net))
            if not matches:
                raise SystemExit('eco_cones: no register of the frozen netlist shares %s' % point)
            special[point] = matches[0]
            changed.remove(point)

    reuse = None
    if args.reuse:
        reuse = Reuse(layout, cells)

    # With --gates, a register's data input that now follows its old value
    # gated by its old reset (a reset moved from the reset pin to the data
    # input) takes one gate beside the register, on the nets that the layout
    # has at both pins, rather than a copy of its cone
    gates = {}
    if args.gates:
        mask = (1 << PATTERNS) - 1

        def layout_net(inst, pin):
            driver = layout.drivers[layout.instances[inst]['pins'][pin]]
            return {'port': driver[1]} if driver[0] is None else {'inst': driver[0], 'pin': driver[1]}

        # A data input that now also needs a new register's output takes one
        # gate beside the register: an AND on its old data net and the new
        # output (a write that waits for its word to be held), or a mux that
        # keeps the register's value while the new output is set (a word held
        # for a write)
        leaf_nets = {}
        for name in new_registers:
            for leaf_pin, net in new.instances[name]['pins'].items():
                if cells[new.instances[name]['master']]['pins'].get(leaf_pin) == 'output':
                    leaf_nets['OUT:%s/%s' % (name, leaf_pin)] = net
        for point in changed:
            inst, pin = point.split('/', 1)
            if pin != 'D' or inst in new_registers or point not in old_points:
                continue
            added = new_eval.support(new_points[point]) & new_leaves
            if len(added) != 1:
                continue
            leaf = next(iter(added))
            before = old_eval.value(old_points[point])
            after = new_eval.value(new_points[point])
            enable = new_eval.value(leaf_nets[leaf])
            own = new_eval.leaf_value('OUT:%s/Q' % inst)
            if after == before & enable and after != before:
                gates[point] = ('sg13g2_and2_1', {'A': layout_net(inst, 'D'), 'B': {'new': leaf_nets[leaf]}}, 'X')
            elif after == (before & ~enable & mask) | (own & enable) and after != before:
                gates[point] = ('sg13g2_mux2_1', {'A0': layout_net(inst, 'D'), 'A1': {'inst': inst, 'pin': 'Q'},
                                                  'S': {'new': leaf_nets[leaf]}}, 'X')

        for point in changed:
            inst, pin = point.split('/', 1)
            reset = '%s/RESET_B' % inst
            if point in gates:
                continue
            if pin != 'D' or inst in new_registers or reset not in changed or new_eval.support(new_points[reset]):
                continue
            before = old_eval.value(old_points[point])
            after = new_eval.value(new_points[point])
            enable = old_eval.value(old_points[reset])
            if after == before & enable:
                gates[point] = ('sg13g2_and2_1', {'A': layout_net(inst, 'D'), 'B': layout_net(inst, 'RESET_B')}, 'X')
            elif after == (before | (~enable & mask)):
                gates[point] = ('sg13g2_nand2b_1', {'A_N': layout_net(inst, 'D'), 'B': layout_net(inst, 'RESET_B')}, 'Y')

    copied = set()
    for point in changed:
        if point not in gates:
            cone(new, new_eval, new_points[point], copied, reuse)

    # With --reuse, a constant that reaches endpoints directly gets a tie cell
    # of its own at each, as the layout has them, rather than one long net
    own_ties = {}
    if reuse is not None:
        read = {net for name in copied for pin, net in new.instances[name]['pins'].items()
                if cells[new.instances[name]['master']]['pins'].get(pin) == 'input'}
        for point in changed:
            net = new_points[point]
            driver = new.drivers.get(net)
            if driver and driver[0] in copied and not new_eval.support(net):
                own_ties[point] = driver
        for driver in set(own_ties.values()):
            if new.instances[driver[0]]['pins'][driver[1]] not in read:
                copied.discard(driver[0])

    plan = {'cells': [], 'registers': [], 'endpoints': []}
    for index, point in enumerate(sorted(own_ties)):
        name, pin = own_ties[point]
        net = '%s_%d' % (new.instances[name]['pins'][pin], index)
        plan['cells'].append({'name': '%s_%d' % (name, index), 'master': new.instances[name]['master'],
                              'pins': {pin: {'new': net}}})
        own_ties[point] = {'new': net}
    for index, point in enumerate(sorted(gates)):
        master, inputs, output = gates[point]
        net = 'gate_%d_out' % index
        inputs[output] = {'new': net}
        plan['cells'].append({'name': 'gate_%d' % index, 'master': master, 'pins': inputs})
        gates[point] = {'new': net}
    for name in sorted(copied):
        inst = new.instances[name]
        pins = {}
        for pin, net in inst['pins'].items():
            if net is None:
                continue
            if cells[inst['master']]['pins'].get(pin) == 'output':
                pins[pin] = {'new': net}
            else:
                pins[pin] = reference(new, new_eval, net, reuse)
        plan['cells'].append({'name': name, 'master': inst['master'], 'pins': pins})
    for name in new_registers:
        inst = new.instances[name]
        pins = {}
        for pin, net in inst['pins'].items():
            point = '%s/%s' % (name, pin)
            if point in special:
                pins[pin] = {'like': special[point]}
            elif cells[inst['master']]['pins'].get(pin) == 'output':
                pins[pin] = {'new': net}
            else:
                pins[pin] = reference(new, new_eval, net)
        plan['registers'].append({'name': name, 'master': inst['master'], 'pins': pins})
    for point in changed:
        inst, pin = point.split('/', 1)
        if inst in new_registers:
            continue
        if point.startswith('PORT:'):
            raise SystemExit('eco_cones: output port %s changed; the plan handles registers and macros' % point)
        if point in gates:
            net = gates[point]
        elif point in own_ties:
            net = own_ties[point]
        else:
            net = reference(new, new_eval, new_points[point], reuse)
        plan['endpoints'].append({'inst': inst, 'pin': pin, 'net': net})

    if args.out.endswith('.tcl'):
        write_tcl(plan, args.out)
    else:
        json.dump(plan, open(args.out, 'w'), indent=1, sort_keys=True)
    with open(args.report, 'w') as report:
        report.write('registers renamed: %d\n' % len(renamed))
        for name, old_name in renamed:
            report.write('  %s as %s\n' % (name, old_name))
        report.write('changed endpoints: %d\n' % len(changed))
        for point in changed:
            report.write('  %s\n' % point)
        report.write('new registers: %d\n' % len(new_registers))
        for name in new_registers:
            report.write('  %s %s\n' % (name, new.instances[name]['master']))
        report.write('copied cells: %d\n' % len(plan['cells']))
        for cell in plan['cells']:
            report.write('  %s %s\n' % (cell['name'], cell['master']))
        report.write('patch cells: %d\n' % (len(plan['cells']) + len(new_registers)))
        if reuse is not None:
            taken = sorted({'%s/%s' % hit for hit in reuse.found.values() if hit})
            report.write('nets taken from the database: %d (%d matches by random values not taken)\n'
                         % (len(taken), reuse.rejected))
            for name in taken:
                report.write('  %s\n' % name)
    print('eco_cones: %d changed endpoints, %d new registers, %d copied cells, %d patch cells'
          % (len(changed), len(new_registers), len(plan['cells']), len(plan['cells']) + len(new_registers)))


if __name__ == '__main__':
    sys.exit(main())
