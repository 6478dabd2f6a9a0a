#!/usr/bin/env python3
"""Group a sign-off power table (power/instances.tsv) by cause.

Reads the per-instance power that sign-off wrote, the routed netlist, and
optionally the workload's activity file, and prints tables in reStructuredText:
by class (register, clock gate, clock tree level, hold buffer, repair buffer,
logic, SRAM), by unit, by register bank, by cell type and by threshold voltage.

Logic cells carry no hierarchy after flat synthesis; each is charged to the
unit of the first register or SRAM that its output reaches (breadth first),
and a hold or repair buffer to the register at the end of its chain as well.

Usage: power_table.py --instances TSV --netlist V [--activity TCL] [--top N]
"""
import argparse
import collections
import re
import sys

SEQUENTIAL = re.compile(r'^(SDF|DFF|DHL|DLL|ICG|fakeram|fakeregfile)')
VT = {'R': 'RVT', 'L': 'LVT', 'SL': 'SLVT'}
CLOCK = 2.25225e9  # transitions per second of the 1.125 GHz clock


def parse_netlist(path):
    """Return {instance: (cell, {pin: net})} of every leaf instance."""
    text = open(path).read()
    cells = {}
    inst_re = re.compile(r'^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.M | re.S)
    pin_re = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')
    body = text[text.index(';') + 1:]
    for match in inst_re.finditer(body):
        cell, name, pins = match.groups()
        if cell in ('wire', 'input', 'output', 'inout', 'assign', 'module', 'endmodule'):
            continue
        name = name.lstrip('\\')
        connections = {}
        for pin, net in pin_re.findall(pins):
            net = net.strip()
            if net.startswith('{'):
                # A bus joined from single nets, most significant first
                parts = [part.strip().lstrip('\\') for part in net.strip('{}').split(',')]
                for index, part in enumerate(reversed(parts)):
                    connections['%s[%d]' % (pin, index)] = part
            else:
                connections[pin] = net.lstrip('\\')
        cells[name] = (cell, connections)
    if not cells:
        sys.exit('power_table: no instance read from %s' % path)
    return cells


OUTPUTS = {'Y', 'QN', 'Q', 'CON', 'SN', 'GCLK', 'H', 'L'}


def unit_of(name):
    """Unit of a named register: its hierarchy without the register itself."""
    parts = re.split(r'\.(?![^\[]*\])', name)
    if len(parts) < 2:
        return 'top registers'
    unit = '.'.join(parts[:-1])
    unit = re.sub(r'\.g_(sram|flop|last)\.u_stage', '', unit)
    unit = re.sub(r'\.g_bank\[\d+\]\.g_row\[\d+\]', '.rows', unit)
    unit = re.sub(r'\.g_entry\[\d+\]', '.entries', unit)
    unit = re.sub(r'\.g_history\[\d+\]', '.history', unit)
    unit = re.sub(r'\.g_bank\[\d+\]\.u_sram', '.sram', unit)
    return unit


def bank_of(name):
    name = re.sub(r'\$.*', '', name)
    return re.sub(r'\[\d+\]', '[]', name)


def cell_type(cell):
    base = re.sub(r'_ASAP7_75t_\w+$', '', cell)
    return re.sub(r'(x\d+(p\d+)?|xp\d+)(_\w+)?$', '', base) or base


def vt_of(cell):
    match = re.search(r'_ASAP7_75t_(\w+)$', cell)
    return VT.get(match.group(1), match.group(1)) if match else 'macro'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--instances', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--activity')
    parser.add_argument('--top', type=int, default=25)
    parser.add_argument('--title', default='power')
    args = parser.parse_args()

    power = {}
    lib_cell = {}
    with open(args.instances) as table:
        head = table.readline().rstrip('\n').split('\t')
        if head[:2] != ['instance', 'cell'] or head[-1] != 'total_w':
            sys.exit('power_table: unexpected header in %s: %s' % (args.instances, head))
        for line in table:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(head):
                sys.exit('power_table: unparsed line: %r' % line)
            power[fields[0]] = float(fields[-1])
            lib_cell[fields[0]] = fields[1]
    cells = parse_netlist(args.netlist)
    missing = [n for n, p in power.items() if p > 0 and n not in cells]
    if missing:
        sys.exit('power_table: %d powered instances not in the netlist, such as %s'
                 % (len(missing), missing[:3]))

    # Loads of each net
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin.split('[')[0] not in OUTPUTS and not pin.startswith('rd_out'):
                loads[net].append(name)

    def outputs(name):
        cell, pins = cells[name]
        return [net for pin, net in pins.items() if pin in OUTPUTS or pin.startswith('rd_out')]

    endpoint_unit = {}

    def reach(name):
        """Unit of the first register or SRAM reached from an instance."""
        if name in endpoint_unit:
            return endpoint_unit[name]
        seen = {name}
        frontier = [name]
        found = None
        while frontier and found is None:
            nxt = []
            for inst in frontier:
                for net in outputs(inst):
                    for load in loads.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        if SEQUENTIAL.match(cells[load][0]) and not cells[load][0].startswith('ICG'):
                            found = unit_of(load), bank_of(load)
                            break
                        nxt.append(load)
                    if found:
                        break
                if found:
                    break
            frontier = nxt
        if found is None:
            found = ('ports', 'ports')
        endpoint_unit[name] = found
        return found

    by = {k: collections.defaultdict(lambda: [0, 0.0]) for k in
          ('class', 'unit', 'bank', 'type', 'vt', 'clock', 'hold')}
    total = 0.0
    for name, watts in power.items():
        if watts <= 0:
            continue
        cell = lib_cell[name]
        total += watts
        if cell.startswith('fakeram') or cell.startswith('fakeregfile'):
            cls, unit, bank = 'SRAM (Liberty)', unit_of(name), 'SRAM'
        elif name.startswith('clkbuf') or name.startswith('clock_') or name.startswith('clkload'):
            cls = 'clock tree'
            level = 'leaf' if '_leaf_' in name else (name.split('_')[1] if name.startswith('clkbuf_') else name.split('_')[1])
            by['clock'][level][0] += 1
            by['clock'][level][1] += watts
            unit, bank = 'clock tree', 'clock tree'
        elif cell.startswith('ICG'):
            cls, unit, bank = 'clock gate', unit_of(name), bank_of(name)
        elif SEQUENTIAL.match(cell):
            cls, unit, bank = 'register', unit_of(name), bank_of(name)
        else:
            if name.startswith('hold'):
                cls = 'hold buffer'
            elif re.match(r'(rebuffer|split|gate_sizing|remap|load_slew|wire|max_cap|max_length|input|output)', name):
                cls = 'repair buffer'
            else:
                cls = 'logic'
            unit, bank = reach(name)
            if cls == 'hold buffer':
                by['hold'][bank][0] += 1
                by['hold'][bank][1] += watts
            bank = '(logic into) ' + bank
        for key, value in (('class', cls), ('unit', unit), ('bank', bank),
                           ('type', cell_type(cell)), ('vt', vt_of(cell))):
            by[key][value][0] += 1
            by[key][value][1] += watts

    def table(title, rows, limit, intro):
        print(intro + '\n')
        rows = sorted(rows.items(), key=lambda kv: -kv[1][1])[:limit]
        width = max([len(title)] + [len(k) for k, _ in rows])
        rule = '=' * width + ' ' + '=' * 7 + ' ' + '=' * 9 + ' ' + '=' * 6
        print(rule)
        print('%-*s %7s %9s %6s' % (width, title, 'cells', 'mW', '%'))
        print(rule)
        for key, (count, watts) in rows:
            print('%-*s %7d %9.3f %6.1f' % (width, key, count, watts * 1e3, 100 * watts / total))
        print(rule)
        print()

    print('.. Generated by scripts/power_table.py from sign-off\'s power/instances.tsv')
    print('.. and the routed netlist of %s. Do not edit.\n' % args.title)
    heading = 'Power by cause, %s' % args.title
    print(heading)
    print('=' * len(heading))
    print()
    print('Every table below sums the same instances, %.3f mW at SS on the sustained' % (total * 1e3))
    print('workload, with the SRAMs at their Liberty power (sign-off adds a fixed figure')
    print('per SRAM on top). The cells of flat synthesis carry no hierarchy, so each')
    print('logic cell and buffer is charged to the unit of the first register or SRAM')
    print('that its output reaches.\n')
    table('class', by['class'], 99,
          'The next table splits the power by the kind of cell.')
    table('clock tree level', by['clock'], 99,
          'The next table gives the clock buffers by their level in the tree.')
    table('unit', by['unit'], args.top,
          'The next table gives the %d units that draw most, registers and the logic charged to them.' % args.top)
    table('register bank (and the logic into it)', by['bank'], args.top,
          'The next table gives the %d register banks and logic cones that draw most.' % args.top)
    table('hold buffers by the register they lead to', by['hold'], args.top,
          'The next table charges each hold buffer to the register or SRAM at the end of its chain.')
    table('cell type', by['type'], args.top,
          'The next table gives the %d cell types that draw most, all sizes together.' % args.top)
    table('threshold voltage', by['vt'], 99,
          'The next table splits the power by threshold voltage.')

if __name__ == '__main__':
    main()
