#!/usr/bin/env python3
"""Applies connection edits to a copy of a routed netlist."""

import argparse
import sys

from meco_netlist import Netlist, NetlistError


def read_edits(path):
    edits = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields or fields[0].startswith('#'):
                continue
            if fields[0] != 'connect' or len(fields) != 4:
                raise NetlistError(f'{path}:{number}: unparsed line: {line.strip()}')
            edits.append((fields[1], fields[2], fields[3], f'{path}:{number}'))
    if not edits:
        raise NetlistError(f'{path}: no edit')
    return edits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('output')
    parser.add_argument('--edits', action='append', required=True, help='edit file; lines "connect INSTANCE PIN NET|-"')
    parser.add_argument('--changes', help='writes the applied edits in the form of the ECO mapping list')
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
        edits = []
        for path in arguments.edits:
            edits += read_edits(path)
        nets = set(netlist.loads()) | netlist.declared
        changed = []
        new_nets = set()
        rows = []
        for instance, pin, net, where in edits:
            if instance not in netlist.instances:
                raise NetlistError(f'{where}: no instance {instance}')
            pins = netlist.instances[instance]['pins']
            before = pins.get(pin, '-')
            if net == '-':
                pins.pop(pin, None)
            else:
                pins[pin] = net
                if net not in nets:
                    new_nets.add(net)
                    nets.add(net)
            if instance not in changed:
                changed.append(instance)
            rows.append((instance, pin, before, net))
        netlist.write(arguments.output, changed, new_nets)
    except (OSError, NetlistError) as error:
        print(f'meco edit: {error}', file=sys.stderr)
        return 2

    if arguments.changes:
        with open(arguments.changes, 'w') as out:
            out.write('# instance\tpin\tnet_before\tnet_after\n')
            for row in rows:
                out.write('\t'.join(row) + '\n')
    for row in rows:
        print('edit ' + ' '.join(row))
    print(f'meco edit: {len(rows)} pins on {len(changed)} instances, {len(new_nets)} new nets, written to {arguments.output}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
