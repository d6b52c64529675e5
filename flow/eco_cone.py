#!/usr/bin/env python3
"""Fan-in cones of changed registers, from the patched synthesis into the routed netlist.

The new cone is written as layout edits, together with the removal of the old cone's cells that
nothing else reads once the changed registers are cut from it.
"""
import argparse
import json
import re
import sys
from collections import defaultdict

STATEMENT = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$', re.S)
CONNECTION = re.compile(r'\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)', re.S)
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'endmodule', 'assign', 'reg'}


def read_lef_pins(paths):
    """Direction of every pin of every macro, and each macro's bus widths."""
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def pin_direction(directions, master, pin):
    pins = directions[master]
    return pins.get(pin) or pins.get(pin.split('[')[0])


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith('{'):
        return [clean(part) for part in expression[1:-1].split(',')]
    return [clean(expression)]


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}          # instance -> master
        self.pins = {}           # instance -> {pin: net}
        self.driver = {}         # net -> (instance, pin) or ('PORT', name)
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        text = open(path).read()
        body = text[text.index(';') + 1:]
        for statement in body.split(';'):
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split(None, 1)[0]
            if first in ('input', 'output', 'inout', 'wire'):
                self.declare(first, statement)
                continue
            if first in KEYWORDS:
                continue
            match = STATEMENT.match(statement)
            if not match:
                sys.exit(f'eco_cone: unparsed statement in {path}: {statement[:120]}')
            master, instance, connections = match.group(1), clean(match.group(2)), match.group(3)
            if master not in directions:
                sys.exit(f'eco_cone: no LEF for {master} ({instance})')
            self.cells[instance] = master
            pins = {}
            for pin, expression in CONNECTION.findall(connections):
                nets = split_nets(expression)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        pins[f'{pin}[{bit}]'] = net
            self.pins[instance] = pins
            for pin, net in pins.items():
                if not net:
                    continue
                direction = pin_direction(directions, master, pin)
                if direction is None:
                    sys.exit(f'eco_cone: {master} has no pin {pin}')
                if direction == 'OUTPUT':
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        for port in self.inputs:
            self.driver[port] = ('PORT', port)
        for port in self.outputs:
            self.loads[port].append(('PORT', port))

    def declare(self, kind, statement):
        words = statement.split()
        width = None
        if len(words) > 2 and words[1].startswith('['):
            high, low = (int(value) for value in words[1][1:-1].split(':'))
            width = range(min(high, low), max(high, low) + 1)
            names = words[2:]
        else:
            names = words[1:]
        for name in names:
            name = clean(name.rstrip(','))
            bits = [f'{name}[{bit}]' for bit in width] if width else [name]
            if kind == 'input':
                self.inputs.update(bits)
            elif kind == 'output':
                self.outputs.update(bits)


def is_boundary(master, directions):
    """Registers, latches, clock gates, macros and ties end a cone."""
    pins = directions[master]
    return 'CLK' in pins or master.startswith(('fake', 'TIE', 'DHL', 'DLL')) or not any(
        direction == 'INPUT' for direction in pins.values())


def cone(netlist, directions, nets):
    """Combinational cells in the fan-in of the nets, and the nets where the cone starts."""
    cells, leaves = set(), set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            sys.exit(f'eco_cone: net {net} has no driver')
        instance, _ = driver
        if instance == 'PORT' or is_boundary(netlist.cells[instance], directions):
            leaves.add(net)
            continue
        cells.add(instance)
        master = netlist.cells[instance]
        for name, connected in netlist.pins[instance].items():
            if pin_direction(directions, master, name) != 'OUTPUT':
                stack.append(connected)
    return cells, leaves


def data_pins(netlist, directions, instance):
    master = netlist.cells[instance]
    return {name: net for name, net in netlist.pins[instance].items()
            if pin_direction(directions, master, name) == 'INPUT' and name not in ('CLK', 'SI', 'SE')}


def tcl_name(name):
    return '{' + name + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='synthesized netlist of the signed-off RTL')
    parser.add_argument('--new', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--routed', required=True, help='netlist of the routed database')
    parser.add_argument('--changed', required=True, help='registers and pins whose next state changed')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--prefix', default='eco1_')
    parser.add_argument('--tcl', required=True, help='layout edits, in OpenROAD commands')
    parser.add_argument('--summary', required=True, help='figures of the cone, as JSON')
    args = parser.parse_args()

    directions = read_lef_pins(args.lef)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    routed = Netlist(args.routed, directions)

    # registers whose next state differs, as the equivalence checker found them
    changed = defaultdict(list)
    for line in open(args.changed):
        if line.strip() and not line.startswith('#'):
            name, pin = line.split()
            for netlist, label in ((old, 'old'), (new, 'new')):
                if name not in netlist.cells or pin not in netlist.pins[name]:
                    sys.exit(f'eco_cone: changed register {name}/{pin} is not in the {label} synthesized netlist')
            changed[name].append(pin)
    if not changed:
        sys.exit('eco_cone: no register changed')

    # new cone, from the patched synthesis
    new_ends = [new.pins[name][pin] for name, pins in changed.items() for pin in pins]
    new_cells, new_leaves = cone(new, directions, new_ends)
    for cell in new_cells:
        master = new.cells[cell]
        for name, net in new.pins[cell].items():
            if pin_direction(directions, master, name) == 'OUTPUT':
                outside = [load for load in new.loads[net] if load[0] not in new_cells
                           and not (load[0] in changed and load[1] in changed[load[0]])]
                if outside:
                    print(f'eco_cone: note: {cell} also feeds {outside[0]} outside the cone, which keeps its own logic')

    # old cone in the routed netlist, and the cells that read nothing else after the change
    for name in changed:
        if name not in routed.cells:
            sys.exit(f'eco_cone: register {name} is not in the routed netlist')
    routed_ends = [routed.pins[name][pin] for name, pins in changed.items() for pin in pins]
    old_cells, _ = cone(routed, directions, routed_ends)
    cut = {(name, pin) for name, pins in changed.items() for pin in pins}
    removed = set()
    growing = True
    while growing:
        growing = False
        for cell in sorted(old_cells - removed):
            master = routed.cells[cell]
            outputs = [net for name, net in routed.pins[cell].items()
                       if pin_direction(directions, master, name) == 'OUTPUT' and net]
            if all(load[0] in removed or load in cut for net in outputs for load in routed.loads[net]):
                removed.add(cell)
                growing = True

    # each leaf of the new cone is found in the routed netlist by its driver's instance and pin
    leaf_nets = {}
    for leaf in sorted(new_leaves):
        instance, pin = new.driver[leaf]
        if instance == 'PORT':
            leaf_nets[leaf] = ('port', leaf)
            continue
        master = new.cells[instance]
        if master.startswith('TIE'):
            leaf_nets[leaf] = ('tie', master)
            continue
        if instance not in routed.cells:
            sys.exit(f'eco_cone: leaf {instance} is not in the routed netlist')
        if pin not in routed.pins[instance]:
            sys.exit(f'eco_cone: leaf {instance} has no pin {pin} in the routed netlist')
        leaf_nets[leaf] = ('pin', f'{instance}/{pin}')

    # layout edits
    cell_names = {cell: f'{args.prefix}{clean(cell).strip("_")}' for cell in sorted(new_cells)}
    internal = sorted({net for cell in new_cells for net in new.pins[cell].values()} - set(new_leaves))
    net_names = {net: f'{args.prefix}n{clean(net).strip("_")}' for net in internal}
    lines = ['# generated by flow/eco_cone.py from the two synthesized netlists and the routed netlist', '']
    lines.append('# cut the changed registers from the old cone')
    for name, pins in sorted(changed.items()):
        for pin in pins:
            lines.append(f'eco_disconnect {tcl_name(name)} {pin}')
    lines.append('')
    lines.append('# old cells that nothing reads any more')
    for cell in sorted(removed):
        lines.append(f'eco_remove_cell {tcl_name(cell)}')
    lines.append('')
    lines.append('# new cone')
    for net in internal:
        lines.append(f'eco_add_net {tcl_name(net_names[net])}')
    for cell in sorted(new_cells):
        lines.append(f'eco_add_cell {tcl_name(cell_names[cell])} {new.cells[cell]}')
    for cell in sorted(new_cells):
        for pin, net in sorted(new.pins[cell].items()):
            if net in net_names:
                lines.append(f'eco_connect {tcl_name(net_names[net])} {tcl_name(cell_names[cell])} {pin}')
            else:
                kind, where = leaf_nets[net]
                lines.append(f'eco_connect_leaf {kind} {tcl_name(where)} {tcl_name(cell_names[cell])} {pin}')
    for name, pins in sorted(changed.items()):
        for pin in pins:
            net = new.pins[name][pin]
            if net in net_names:
                lines.append(f'eco_connect {tcl_name(net_names[net])} {tcl_name(name)} {pin}')
            else:
                kind, where = leaf_nets[net]
                lines.append(f'eco_connect_leaf {kind} {tcl_name(where)} {tcl_name(name)} {pin}')
    open(args.tcl, 'w').write('\n'.join(lines) + '\n')

    summary = {
        'changed_registers': sorted(f'{name}/{pin}' for name, pins in changed.items() for pin in pins),
        'new_cone_cells': len(new_cells),
        'new_cone_nets': len(internal),
        'new_cone_leaves': len(new_leaves),
        'old_cone_cells': len(old_cells),
        'old_cells_removed': sorted(removed),
    }
    masters = defaultdict(int)
    for cell in new_cells:
        masters[new.cells[cell]] += 1
    summary['new_cone_masters'] = dict(sorted(masters.items()))
    removed_masters = defaultdict(int)
    for cell in removed:
        removed_masters[routed.cells[cell]] += 1
    summary['removed_masters'] = dict(sorted(removed_masters.items()))
    json.dump(summary, open(args.summary, 'w'), indent=1)
    print(f'eco_cone: {len(changed)} registers changed ({sum(len(pins) for pins in changed.values())} pins): '
          + ', '.join(sorted(changed)[:12]))
    print(f'eco_cone: new cone {len(new_cells)} cells, {len(internal)} nets, {len(new_leaves)} leaves; '
          f'old cone {len(old_cells)} cells in the routed netlist, {len(removed)} of them read by nothing else')


if __name__ == '__main__':
    main()
