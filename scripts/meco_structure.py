#!/usr/bin/env python3
"""Pin-by-pin comparison of a metal-only ECO netlist with its start, held to the ECO's mapping list."""

import argparse
import re
import sys

from meco_netlist import Netlist, NetlistError

SUPPLIES = {'VDD', 'VSS'}


def read_directions(lefs):
    directions = {}
    for path in lefs:
        master = pin = None
        with open(path) as source:
            for line in source:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == 'MACRO':
                    master = fields[1]
                    directions.setdefault(master, {})
                elif fields[0] == 'PIN' and master:
                    pin = fields[1]
                elif fields[0] == 'DIRECTION' and master and pin:
                    directions[master][pin] = fields[1].lower()
                elif fields[0] == 'END' and len(fields) > 1:
                    if fields[1] == pin:
                        pin = None
                    elif fields[1] == master:
                        master = None
    return directions


def read_changes(path):
    rows = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.rstrip('\n')
            if not text.strip() or text.startswith('#'):
                continue
            fields = text.split('\t')
            if len(fields) != 4 or not all(field.strip() for field in fields):
                raise NetlistError(f'{path}:{number}: unparsed line: {text}')
            instance, pin, before, after = (field.strip() for field in fields)
            if (instance, pin) in rows:
                raise NetlistError(f'{path}:{number}: {instance}/{pin} listed twice')
            rows[(instance, pin)] = (before, after, number)
    if not rows:
        raise NetlistError(f'{path}: no change listed')
    return rows


class Design:
    def __init__(self, netlist, directions, ports):
        self.netlist = netlist
        self.drivers = {}
        self.loads = {}
        for name, instance in netlist.instances.items():
            pins = directions.get(instance['master'])
            if pins is None:
                raise NetlistError(f'{netlist.path}: no LEF view of {instance["master"]} ({name})')
            for pin, net in instance['pins'].items():
                direction = pins.get(re.sub(r'\[\d+\]$', '', pin), pins.get(pin))
                if direction is None:
                    raise NetlistError(f'{netlist.path}: {instance["master"]} has no pin {pin} ({name})')
                if direction == 'output':
                    self.drivers.setdefault(net, []).append((name, pin))
                elif direction == 'input':
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in ports.items():
            if direction == 'input':
                self.drivers.setdefault(port, []).append(('port', port))
            elif direction == 'output':
                self.loads.setdefault(port, []).append(('port', port))


def read_ports(path):
    ports = {}
    with open(path) as source:
        text = source.read()
    for kind, width, name in re.findall(r'^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;', text, re.M):
        if width:
            high, low = map(int, re.findall(r'\d+', width))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f'{name}[{bit}]'] = kind
        else:
            ports[name] = kind
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--before', required=True, help='netlist the ECO starts from')
    parser.add_argument('--after', required=True, help='netlist after the ECO')
    parser.add_argument('--changes', required=True, help='mapping list of the ECO')
    parser.add_argument('--lef', action='append', required=True, help='cell LEF for the pin directions')
    parser.add_argument('--spare-prefix', default='spare')
    parser.add_argument('--clock', default='clk_core', help='clock port; spare flop clocks must stay on its tree')
    arguments = parser.parse_args()

    try:
        directions = read_directions(arguments.lef)
        before = Netlist(arguments.before)
        after = Netlist(arguments.after)
        rows = read_changes(arguments.changes)
        old = Design(before, directions, read_ports(arguments.before))
        new = Design(after, directions, read_ports(arguments.after))
    except (OSError, NetlistError) as error:
        print(f'MECO STRUCTURE FAIL: cannot run: {error}')
        return 2

    faults = []
    spare = re.compile(re.escape(arguments.spare_prefix) + r'_(\d+)_(.+)_(\d+)$')
    tie = re.compile(re.escape(arguments.spare_prefix) + r'_(\d+)_(low|high)$')

    # CELLS
    for name in sorted(set(before.instances) - set(after.instances)):
        faults.append(f'{name} removed')
    for name in sorted(set(after.instances) - set(before.instances)):
        faults.append(f'{name} added')
    for name in sorted(set(before.instances) & set(after.instances)):
        if before.instances[name]['master'] != after.instances[name]['master']:
            faults.append(f'{name} changed from {before.instances[name]["master"]} '
                          f'to {after.instances[name]["master"]}')

    # CONNECTIONS AGAINST THE LIST
    changed = {}
    for name in sorted(set(before.instances) & set(after.instances)):
        old_pins = before.instances[name]['pins']
        new_pins = after.instances[name]['pins']
        for pin in sorted(set(old_pins) | set(new_pins)):
            if old_pins.get(pin) != new_pins.get(pin):
                changed[(name, pin)] = (old_pins.get(pin, '-'), new_pins.get(pin, '-'))
    for key, (was, now) in sorted(changed.items()):
        if key not in rows:
            faults.append(f'{key[0]}/{key[1]} moved from {was} to {now}, not in the list')
        elif rows[key][:2] != (was, now):
            faults.append(f'{key[0]}/{key[1]} moved from {was} to {now}, listed on line {rows[key][2]} '
                          f'as {rows[key][0]} to {rows[key][1]}')
    for key, (was, now, number) in sorted(rows.items(), key=lambda item: item[1][2]):
        if key not in changed:
            faults.append(f'line {number}: {key[0]}/{key[1]} {was} to {now} is not seen in the netlists')

    # SPARES
    used = {}
    for name, instance in sorted(after.instances.items()):
        match = spare.match(name)
        if not match or name.endswith(('_tie_low', '_tie_high')):
            continue
        cluster = match.group(1)
        pins = directions[instance['master']]
        start = before.instances.get(name, {'pins': {}})['pins']
        inputs = {pin: net for pin, net in instance['pins'].items() if pins.get(pin) == 'input'}
        outputs = {pin: net for pin, net in instance['pins'].items() if pins.get(pin) == 'output'}
        for pin, net in inputs.items():
            tied = tie.match(net)
            if tied and tied.group(1) != cluster:
                faults.append(f'{name}/{pin} is on {net}, a tie of another cluster')
        moved = [pin for pin in inputs if start.get(pin) != inputs[pin] and pin != 'CLK']
        if instance['pins'].get('CLK') is not None and start.get('CLK') != instance['pins'].get('CLK'):
            faults.append(f'{name}/CLK moved from {start.get("CLK")} to {instance["pins"]["CLK"]}')
        loaded = [pin for pin, net in outputs.items()
                  if any(load != (name, pin) for load in new.loads.get(net, []))]
        if moved:
            used[name] = (instance['master'], moved, loaded)
            if not loaded:
                faults.append(f'{name} is taken off its tie ({", ".join(moved)}) but its output drives no load')
        elif loaded:
            faults.append(f'{name} drives {", ".join(outputs[pin] for pin in loaded)} from its ties alone')
        for pin, net in outputs.items():
            if tie.match(net):
                faults.append(f'{name}/{pin} drives the tie net {net}')

    # NETS OF THE CHANGE
    nets = {now for now in (change[1] for change in changed.values()) if now != '-'}
    nets |= {was for was in (change[0] for change in changed.values()) if was != '-'}
    for net in sorted(nets):
        drivers = new.drivers.get(net, [])
        loads = new.loads.get(net, [])
        if len(drivers) > 1:
            faults.append(f'{net} has {len(drivers)} drivers: '
                          + ', '.join(f'{cell}/{pin}' for cell, pin in drivers))
        elif not drivers and loads:
            faults.append(f'{net} has {len(loads)} loads and no driver')
        elif drivers and not loads and old.loads.get(net):
            faults.append(f'{net} is left driven by {drivers[0][0]}/{drivers[0][1]} with no load')
        tied = tie.match(net)
        if tied:
            own = f'{arguments.spare_prefix}_{tied.group(1)}_tie_{tied.group(2)}'
            if [cell for cell, _ in drivers] != [own]:
                faults.append(f'tie net {net} is driven by {", ".join(cell for cell, _ in drivers) or "nothing"}')
            strangers = [cell for cell, _ in loads if not cell.startswith(f'{arguments.spare_prefix}_{tied.group(1)}_')]
            if strangers:
                faults.append(f'tie net {net} reaches {len(strangers)} cells outside its cluster, such as {strangers[0]}')

    clusters = {}
    for name, (master, moved, loaded) in sorted(used.items()):
        clusters.setdefault(spare.match(name).group(1), []).append(name)
        print(f'spare {name}\t{master}\tinputs {",".join(moved)}\toutputs loaded {",".join(loaded) or "none"}')
    print(f'changed pins {len(changed)}, list rows {len(rows)}, spares taken {len(used)} '
          f'in {len(clusters)} clusters, nets of the change {len(nets)}')
    for fault in faults:
        print(f'  fault: {fault}')
    if faults:
        print(f'MECO STRUCTURE FAIL: {len(faults)} faults')
        return 1
    print(f'MECO STRUCTURE PASS: {len(changed)} pin changes, every one listed; no cell added, removed or changed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
