#!/usr/bin/env python3
"""Code SRAM writes that an asynchronous reset decides by one register bit at most"""

# A reset is asserted at any time, so at the clock edge where it lands every
# register whose data input it can reach (directly, or through a register that
# it clears at once) may load anything. For each code SRAM this check looks for
# the one register bit that may decide a write, and proves on the netlist:
#
#   1. with the bit clear, the SRAM's write enable is 0;
#   2. with the bit set and the write enabled, every input of the SRAM comes
#      from registers that no reset clears at once (held registers);
#   3. a pending register, itself without such a reset, holds the bit's data
#      input at 0 while it is clear, and the bit's data input is 0 once the
#      reset is asserted;
#   4. while the pending register is set, no reset and no asynchronously
#      cleared register reaches the data input of any held register.
#
# Values are propagated in three values (0, 1, unknown) through each cell's
# Liberty function, term by term, so a constant at a controlling input stops
# what lies behind it, and a source that still reaches a net may also make it
# glitch. A source is asynchronous if it is a reset port, or the output of a
# register with a live asynchronous clear or set, or a latch, or anything the
# check cannot classify. Clock pins are not traced.

import argparse
import itertools
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_sram_inputs as base  # noqa: E402

MAX_ENABLES = 8
MAX_STABLE = 8
sys.setrecursionlimit(100000)


class Netlist(base.Design):
    def __init__(self, path, cells, held_ports, resets):
        super().__init__(path, cells)
        self.held_ports = held_ports
        self.resets = resets
        missing = sorted(port for port in list(held_ports) + list(resets) if port not in self.ports)
        if missing:
            raise base.CheckError('no input port %s' % ', '.join(missing))
        self.sources = {}

    def driver(self, net):
        if net in self.held_ports:
            return ('constant', self.held_ports[net])
        return super().driver(net)

    def source(self, net):
        """A net that starts a cone: its kind, register name and whether it is asynchronous."""
        if net in self.sources:
            return self.sources[net]
        kind = self.driver(net)
        if kind[0] == 'ff':
            _, name, pin, register = kind
            live = base.live_controls(self, name, register)
            found = ('register', name, bool(live), pin, register)
        elif kind[0] == 'port':
            found = ('port', net, net in self.resets, None, None)
        elif kind[0] == 'latch':
            found = ('latch', kind[1], True, None, None)
        else:
            found = ('unknown', kind[1] if len(kind) > 1 else net, True, None, None)
        self.sources[net] = found
        return found

    def next_state(self, name):
        """The register's next-state function and its pins' nets."""
        instance = self.instances[name]
        cell = self.cells[instance.cell]
        registers = [register for register in cell.registers if register['kind'] == 'ff']
        if len(registers) != 1 or not registers[0].get('next_state'):
            raise base.CheckError('register %s (%s) has no single next state' % (name, cell.name))
        return self.function(registers[0]['next_state']), self.nets_of(name), registers[0]


class Cone:
    """Values and sources of nets under fixed values at some sources."""

    def __init__(self, netlist, fixed):
        self.netlist = netlist
        self.fixed = fixed
        self.memo = {}

    def net(self, net):
        if net in self.memo:
            return self.memo[net]
        netlist = self.netlist
        if net in self.fixed:
            result = (self.fixed[net], frozenset())
        else:
            kind = netlist.driver(net)
            if kind[0] == 'constant':
                result = (kind[1], frozenset())
            elif kind[0] == 'alias':
                result = self.net(kind[1])
            elif kind[0] == 'gate':
                _, name, _, tree = kind
                result = self.tree(tree, netlist.nets_of(name))
            else:
                result = (None, frozenset([net]))
        self.memo[net] = result
        return result

    def tree(self, tree, nets, inner=None):
        """A Liberty function on a cell's pins: its value and the sources that
        can still change it, where a controlling constant hides the rest."""
        kind = tree[0]
        if kind == 'const':
            return tree[1], frozenset()
        if kind == 'var':
            if inner is not None and tree[1] in inner:
                return inner[tree[1]]
            if tree[1] not in nets:
                raise base.CheckError('pin %s is not connected' % tree[1])
            return self.net(nets[tree[1]])
        if kind == 'not':
            value, sources = self.tree(tree[1], nets, inner)
            return (None if value is None else 1 - value), sources
        left, left_sources = self.tree(tree[1], nets, inner)
        right, right_sources = self.tree(tree[2], nets, inner)
        if kind == 'and' and (left == 0 or right == 0):
            return 0, frozenset()
        if kind == 'or' and (left == 1 or right == 1):
            return 1, frozenset()
        if left is not None and right is not None:
            value = {'and': left & right, 'or': left | right, 'xor': left ^ right}[kind]
            return value, frozenset()
        return None, left_sources | right_sources

    def next_state(self, name):
        """Value and sources of a register's data input, its own state as a source."""
        tree, nets, register = self.netlist.next_state(name)
        key = 'state of ' + name
        if key in self.fixed:
            state = self.fixed[key]
            own = {register['state'][0]: (state, frozenset()), register['state'][1]: (1 - state, frozenset())}
        else:
            own = {state: (None, frozenset([key])) for state in register['state']}
        return self.tree(tree, nets, own)


def stable(netlist, source):
    """A source that changes only at clock edges: a register without an
    asynchronous clear or set, or the state of the register being judged."""
    if source.startswith('state of '):
        return True
    kind, _, bad, _, _ = netlist.source(source)
    return kind == 'register' and not bad


def settle(netlist, fixed, probe, limit=MAX_STABLE):
    """Outcomes (value, sources) of a probe over every value of the registers
    that change only at edges and still reach it, since those hold still while
    a reset lands; the sources left can change at any time. None if more than
    limit such registers reach it."""
    value, sources = probe(Cone(netlist, fixed))
    if value is not None:
        return [(value, sources)]
    still = sorted(source for source in sources if stable(netlist, source))
    if len(still) > limit:
        return None
    outcomes = []
    for values in itertools.product((0, 1), repeat=len(still)):
        trial = dict(fixed)
        trial.update(zip(still, values))
        outcomes.append(probe(Cone(netlist, trial)))
    return outcomes


def describe(netlist, sources):
    asynchronous = []
    for source in sorted(sources):
        if source.startswith('state of '):
            continue
        kind, name, bad, _, _ = netlist.source(source)
        if bad:
            asynchronous.append('%s %s' % (kind, name))
    return asynchronous


def held_registers(netlist, sources):
    """Registers behind the sources, or the first source that is not a register
    without an asynchronous clear or set."""
    names = set()
    for source in sources:
        kind, name, bad, _, _ = netlist.source(source)
        if kind != 'register' or bad:
            return None, '%s %s' % (kind, name)
        names.add(name)
    return names, None


def reset_values(netlist):
    """Register outputs once the resets are asserted, found by letting each
    live clear or set act until nothing more changes."""
    fixed = {port: 0 for port in netlist.resets}
    while True:
        cone = Cone(netlist, fixed)
        added = 0
        for name, instance in netlist.instances.items():
            cell = netlist.cells.get(instance.cell)
            if cell is None or not cell.registers:
                continue
            nets = netlist.nets_of(name)
            for register in cell.registers:
                active = {}
                for role in ('clear', 'preset'):
                    if register.get(role):
                        active[role], _ = cone.tree(netlist.function(register[role]), nets)
                if active.get('clear') == 1 and active.get('preset') != 1:
                    state = {register['state'][0]: 0, register['state'][1]: 1}
                elif active.get('preset') == 1 and active.get('clear') != 1:
                    state = {register['state'][0]: 1, register['state'][1]: 0}
                else:
                    continue
                for pin, record in cell.pins.items():
                    net = nets.get(pin)
                    if record['direction'] != 'output' or net is None or net in fixed or not record['function']:
                        continue
                    value = base.evaluate(netlist.function(record['function']), state)
                    if value is not None:
                        fixed[net] = value
                        added += 1
        if not added:
            return fixed


def judge_sram(netlist, name, pins, after_reset):
    """One code SRAM: (True, how) or (False, why)."""
    instance = netlist.instances[name]
    nets = netlist.nets_of(name)
    write_net = nets.get(pins['write'])
    if write_net is None:
        return False, 'pin %s is not connected' % pins['write']
    inputs = {bit: net for bit, net in nets.items()
              if netlist.cells[instance.cell].pins[bit]['direction'] == 'input'
              and bit.split('[')[0] not in pins['clocks']}

    free = Cone(netlist, {})
    _, write_sources = free.net(write_net)
    reasons = []
    candidates = sorted(source for source in write_sources if netlist.source(source)[0] == 'register')
    for bit in candidates:
        register = netlist.source(bit)[1]

        # 1. Clear, the bit turns the write off
        outcomes = settle(netlist, {bit: 0}, lambda cone: cone.net(write_net))
        if outcomes is None or any(value != 0 for value, _ in outcomes):
            continue

        # 2. Set, with the write enabled, every input comes from held registers
        value, enables = Cone(netlist, {bit: 1}).net(write_net)
        if len(enables) > MAX_ENABLES:
            reasons.append('%s: the write enable reads %d more sources' % (register, len(enables)))
            continue
        enables = sorted(enables)
        held = set()
        failed = None
        writes = 0
        for values in itertools.product((0, 1), repeat=len(enables)):
            fixed = dict(zip(enables, values))
            fixed[bit] = 1
            cone = Cone(netlist, fixed)
            if cone.net(write_net)[0] != 1:
                continue
            writes += 1
            names, bad = held_registers(netlist, set(enables))
            if bad:
                failed = 'with %s set, the write enable reads %s' % (register, bad)
                break
            held |= names
            for pin, net in sorted(inputs.items()):
                names, bad = held_registers(netlist, cone.net(net)[1])
                if bad:
                    failed = 'with %s set, %s reads %s' % (register, pin, bad)
                    break
                held |= names
            if failed:
                break
        if failed:
            reasons.append(failed)
            continue
        if not writes:
            reasons.append('%s never enables a write' % register)
            continue
        held.discard(register)

        # 3. A pending register holds the bit's data input at 0 while clear, and
        # the asserted reset clears it
        outcomes = settle(netlist, after_reset, lambda cone: cone.next_state(register))
        if outcomes is None or any(value != 0 for value, _ in outcomes):
            reasons.append('the data input of %s is not 0 once the reset is asserted' % register)
            continue
        _, sources = free.next_state(register)
        pending = []
        for source in sorted(sources):
            if source.startswith('state of ') or not stable(netlist, source):
                continue
            other = netlist.source(source)[1]
            if other == register:
                continue
            for level in (0, 1):
                outcomes = settle(netlist, {source: level}, lambda cone: cone.next_state(register))
                if outcomes is not None and all(value == 0 for value, _ in outcomes):
                    pending.append((source, other, 1 - level))
        if not pending:
            reasons.append('no register without an asynchronous clear or set holds the data input of %s at 0 (it reads %s)'
                           % (register, ', '.join(describe(netlist, sources)[:3]) or 'no asynchronous source'))
            continue

        # 4. While pending, no asynchronous source reaches a held register
        for source, other, level in pending:
            reached = []
            for held_name in sorted(held):
                plain = describe(netlist, Cone(netlist, {source: level}).next_state(held_name)[1])
                if not plain:
                    continue
                outcomes = settle(netlist, {source: level}, lambda cone: cone.next_state(held_name))
                if outcomes is None:
                    reached.append('%s reads %s, beside more than %d registers that change only at edges'
                                   % (held_name, plain[0], MAX_STABLE))
                    continue
                bad = sorted({text for _, sources in outcomes for text in describe(netlist, sources)})
                if bad:
                    reached.append('%s reads %s' % (held_name, bad[0]))
            if not reached:
                return True, ('%s decides each write; %s = %d holds %d registers, which no asynchronous source reaches'
                              % (register, other, level, len(held)))
            reasons.append('while %s = %d, %s%s' % (other, level, reached[0],
                                                     ' (and %d more)' % (len(reached) - 1) if len(reached) > 1 else ''))
    if not candidates:
        reasons.append('the write enable reads no register')
    elif not reasons:
        reasons.append('no single register bit turns the write enable off')
    return False, '; '.join(reasons[:3])


def check(args):
    cells = base.read_liberty(args.lib)
    if args.code_master not in cells:
        raise base.CheckError('no Liberty for %s' % args.code_master)
    held_ports = {}
    for item in args.hold:
        port, _, value = item.partition('=')
        if value not in ('0', '1'):
            raise base.CheckError('--hold %s: give PORT=0 or PORT=1' % item)
        held_ports[port] = int(value)
    netlist = Netlist(args.netlist, cells, held_ports, set(args.resets))
    code = sorted(name for name, instance in netlist.instances.items()
                  if instance.cell == args.code_master and name.startswith(args.code_prefix))
    if not code:
        raise base.CheckError('no instance of %s under %s' % (args.code_master, args.code_prefix))
    pins = {'write': args.write_pin, 'clocks': set(args.clock_pins)}
    after_reset = reset_values(netlist)

    lines = []
    failed = 0
    for name in code:
        passed, text = judge_sram(netlist, name, pins, after_reset)
        lines.append('%s %s: %s' % ('PASS' if passed else 'FAIL', name, text))
        failed += not passed
    where = 'in %s' % args.netlist
    held = ', '.join('%s=%d' % item for item in sorted(held_ports.items()))
    if args.count is not None and len(code) != args.count:
        return lines, 'FAIL code_writes: %d code SRAMs named %s*, not %d, %s' % (len(code), args.code_prefix, args.count, where)
    if failed:
        return lines, 'FAIL code_writes: %d of %d code SRAMs can take a split write, %s (%s)' % (failed, len(code), where, held)
    return lines, 'PASS code_writes: %d code SRAMs, each write decided by one register bit, %s (%s)' % (len(code), where, held)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--netlist', required=True, help='flat gate netlist of the top')
    parser.add_argument('--lib', nargs='+', required=True, help='Liberty of the cells and macros')
    parser.add_argument('--result', required=True, help='file for the PASS or FAIL line')
    parser.add_argument('--resets', nargs='+', default=['rst_n', 'ring_rst_n'], help='reset ports, asserted low')
    parser.add_argument('--hold', nargs='*', default=['test_mode=0', 'scan_en=0'],
                        help='ports that the mode holds, as PORT=VALUE')
    parser.add_argument('--code-master', default='RM_IHPSG13_1P_256x64_c2_bm_bist')
    parser.add_argument('--code-prefix', default='u_feeder.', help='start of a code SRAM instance name')
    parser.add_argument('--write-pin', default='A_WEN')
    parser.add_argument('--count', type=int, help='number of code SRAMs expected')
    parser.add_argument('--clock-pins', nargs='+', default=['A_CLK', 'A_BIST_CLK'])
    args = parser.parse_args()

    return base.run(check, args, 'code_writes')


if __name__ == '__main__':
    sys.exit(main())
