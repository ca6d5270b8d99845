#!/usr/bin/env python3
"""Shift patterns through every scan chain of the placed netlist in Verilator."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

SCRIPT_DIR = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(SCRIPT_DIR)
TESTBENCH = os.path.join(REPOSITORY, 'tests', 'scan', 'scan_shift_tb.sv')

# Exit codes: a scan fault in the netlist or the simulation, and a check
# that could not run.
FAULT = 1
CANNOT_RUN = 2


class CannotRun(Exception):
    pass


class ScanFault(Exception):
    pass


# NETLIST
STATEMENT = re.compile(r'[^;]*;')
INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*;$', re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)')
ASSIGN = re.compile(r'^\s*assign\s+(\\\S+|[\w$\[\]:]+)\s*=\s*(\\\S+|[\w$\[\]:\']+)\s*;$', re.S)
KEYWORDS = ('module', 'input', 'output', 'inout', 'wire', 'endmodule', 'reg', 'supply0', 'supply1')


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith('\\') else text


class Netlist:
    def __init__(self, text):
        self.text = text
        self.instances = {}
        self.assigns = {}
        body = re.sub(r'//[^\n]*', lambda match: ' ' * len(match.group(0)), text)
        for match in STATEMENT.finditer(body):
            statement = match.group(0)
            first = statement.split(None, 1)[0] if statement.strip() else ''
            if first in KEYWORDS:
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.assigns[net_name(assign.group(1))] = net_name(assign.group(2))
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                continue
            pins = {pin: net_name(net) for pin, net in CONNECTION.findall(instance.group(3))}
            self.instances[net_name(instance.group(2))] = {
                'cell': instance.group(1), 'pins': pins, 'span': match.span()}
        if not self.instances:
            raise CannotRun('no cell instances found in the netlist')

    def drivers(self, cells):
        found = {}
        for name, instance in self.instances.items():
            cell = cells.get(instance['cell'])
            if cell is None:
                continue
            for pin, net in instance['pins'].items():
                if cell['pins'].get(pin) == 'output':
                    found[net] = (name, pin)
        return found


# CHAIN TRACE
def single_input(cell):
    inputs = [pin for pin, direction in cell['pins'].items() if direction == 'input']
    return inputs[0] if len(inputs) == 1 else None


def pass_through(cell, output_pin):
    """Polarity of a buffer or an inverter, or None for any other cell."""
    source = single_input(cell)
    function = cell['functions'].get(output_pin, '').replace(' ', '').replace('(', '').replace(')', '')
    if source is None or cell['kind'] != 'logic':
        return None
    if function == source:
        return 0
    if function in ('!' + source, source + "'"):
        return 1
    return None


def trace_chain(netlist, cells, drivers, chain):
    net = f'scan_out[{chain}]'
    order = []
    inverted = 0
    seen = set()
    while True:
        while net in netlist.assigns:
            net = netlist.assigns[net]
        if net == f'scan_in[{chain}]':
            break
        match = re.fullmatch(r'scan_in\[(\d+)\]', net)
        if match:
            raise ScanFault(f'chain {chain} starts at scan_in[{match.group(1)}]')
        if net in seen:
            raise ScanFault(f'chain {chain} loops at net {net}')
        seen.add(net)
        if net not in drivers:
            raise ScanFault(f'chain {chain} breaks at net {net}, {len(order)} flops from scan_out, which has no driver')
        name, pin = drivers[net]
        instance = netlist.instances[name]
        cell = cells[instance['cell']]
        if cell['kind'] == 'flop' and 'SCD' in cell['pins']:
            order.append(name)
            if cell['functions'].get(pin, '').strip() == 'IQN':
                inverted ^= 1
            net = instance['pins'].get('SCD')
            if not net:
                raise ScanFault(f'chain {chain} breaks at {name}, whose scan input is open')
            continue
        polarity = pass_through(cell, pin)
        if polarity is None:
            raise ScanFault(f'chain {chain} passes through {name} ({instance["cell"]})')
        inverted ^= polarity
        net = instance['pins'].get(single_input(cell))
        if not net:
            raise ScanFault(f'chain {chain} breaks at {name}, whose input is open')
    order.reverse()
    return order, inverted


# SPARE FLOPS
# A spare flop has no scan input and its D is held by a tie, so that a
# metal-only change can use it. It is named and left out of the register
# count. A flop with a spare's name whose D is not held is a fault.
SPARE_REASON = 'spare flop, left out of the chains so that a metal-only change can use it'


def held_by_tie(netlist, cells, drivers, net):
    for _ in range(8):
        while net in netlist.assigns:
            net = netlist.assigns[net]
        if net in ("1'b0", "1'b1"):
            return True
        if net not in drivers:
            return False
        name, pin = drivers[net]
        instance = netlist.instances[name]
        cell = cells[instance['cell']]
        if cell['functions'].get(pin, '').strip() in ('0', '1'):
            return True
        if pass_through(cell, pin) is None:
            return False
        net = instance['pins'].get(single_input(cell))
        if not net:
            return False
    return False


def spare_flops(netlist, cells, drivers, prefix):
    pattern = re.compile(re.escape(prefix) + r'_\d+_')
    spares = []
    faults = []
    for name, instance in netlist.instances.items():
        cell = cells.get(instance['cell'], {})
        if cell.get('kind') != 'flop' or 'SCD' in cell['pins'] or not pattern.match(name):
            continue
        spares.append(name)
        if not held_by_tie(netlist, cells, drivers, instance['pins'].get('D', '')):
            faults.append(f'{name} is named as a spare flop, but its D is not held by a tie')
    return sorted(spares), faults


def stitch_lengths(path):
    with open(path) as handle:
        for line in handle:
            match = re.search(r'Scan chains stitched, lengths ([\d ]+)', line)
            if match:
                return [int(value) for value in match.group(1).split()]
    raise CannotRun(f'no chain lengths in {path}')


# NETLIST EDITS
# A case file holds lines "tie CHAIN POSITION PIN VALUE": the flop at POSITION
# of CHAIN (1 is next to scan_in, or "last") gets VALUE on PIN.
def apply_edits(netlist, chains, path):
    edits = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split('#', 1)[0].split()
            if not words:
                continue
            if words[0] != 'tie' or len(words) != 5:
                raise CannotRun(f'{path}:{number}: expected "tie CHAIN POSITION PIN VALUE"')
            chain = int(words[1])
            if chain not in chains:
                raise CannotRun(f'{path}:{number}: no chain {chain}')
            order = chains[chain][0]
            position = len(order) if words[2] == 'last' else int(words[2])
            if not 1 <= position <= len(order):
                raise CannotRun(f'{path}:{number}: chain {chain} has {len(order)} flops')
            name = order[position - 1]
            start, end = netlist.instances[name]['span']
            statement = netlist.text[start:end]
            pattern = re.compile(r'(\.' + re.escape(words[3]) + r'\s*\()\s*(?:\\\S+\s*|[^()]*?)\s*\)')
            if not pattern.search(statement):
                raise CannotRun(f'{path}:{number}: {name} has no pin {words[3]}')
            edits.append((start, end, pattern.sub(lambda match: match.group(1) + words[4] + ')', statement, 1)))
            print(f'edit: chain {chain} flop {position} ({name}) {words[3]} tied to {words[4]}')
    text = netlist.text
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text


# BUILD AND RUN
def run(command, log_path, cwd=None):
    with open(log_path, 'w') as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd)
    return result.returncode


def tail(path, count=30):
    with open(path, errors='replace') as handle:
        return ''.join(handle.readlines()[-count:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', required=True, help='Liberty file whose functions give the cell models')
    parser.add_argument('--sram-models', required=True, help='folder of the kit SRAM Verilog models')
    parser.add_argument('--work', required=True, help='build folder')
    parser.add_argument('--chains', type=int, default=8)
    parser.add_argument('--stitch-log', help='layout log whose stitch line the traced lengths must match')
    parser.add_argument('--spare-prefix', default='spare', help='name prefix of the spare cell clusters')
    parser.add_argument('--case', help='netlist edits applied to a copy before simulation')
    parser.add_argument('--margin', type=int, default=16, help='cycles beyond the longest chain per phase')
    parser.add_argument('--seed', type=int, default=1, help='seed of the random start state')
    parser.add_argument('--jobs', type=int, default=8)
    parser.add_argument('--clock-to-q', type=float, default=0.0, help='flop output delay of the cell models, ns')
    parser.add_argument('--verilator', default=os.environ.get('VERILATOR', 'verilator'))
    arguments = parser.parse_args()

    try:
        return check(arguments)
    except ScanFault as fault:
        print(f'SCAN SHIFT FAIL: {fault}')
        return FAULT
    except (CannotRun, OSError, ValueError) as error:
        print(f'scan_shift: cannot run: {error}')
        return CANNOT_RUN


def check(arguments):
    start = time.time()
    arguments.work = os.path.abspath(arguments.work)
    os.makedirs(arguments.work, exist_ok=True)
    if shutil.which(arguments.verilator) is None:
        raise CannotRun(f'{arguments.verilator} not found')

    # CELL MODELS
    # Flop outputs change with no delay by default. Verilator evaluates the
    # clock gates' outputs in the same step as the clock, so flops behind a
    # gate sample before any flop output moves. A simulator that does not
    # needs --clock-to-q.
    models = os.path.join(arguments.work, 'cells.v')
    pins = os.path.join(arguments.work, 'cells.json')
    if run([sys.executable, os.path.join(SCRIPT_DIR, 'liberty_models.py'), arguments.liberty, '-o', models,
            '--pins', pins, '--clock-to-q', str(arguments.clock_to_q)], os.path.join(arguments.work, 'models.log')) != 0:
        raise CannotRun('cell models not written:\n' + tail(os.path.join(arguments.work, 'models.log')))
    with open(pins) as handle:
        cells = json.load(handle)

    # TRACE
    with open(arguments.netlist) as handle:
        netlist = Netlist(handle.read())
    missing = sorted({instance['cell'] for instance in netlist.instances.values()
                      if instance['cell'] not in cells and not instance['cell'].startswith('RM_')})
    if missing:
        raise CannotRun('no model for ' + ', '.join(missing))
    drivers = netlist.drivers(cells)
    chains = {}
    faults = []
    for chain in range(arguments.chains):
        try:
            chains[chain] = trace_chain(netlist, cells, drivers, chain)
        except ScanFault as fault:
            faults.append(str(fault))

    spares, spare_faults = spare_flops(netlist, cells, drivers, arguments.spare_prefix)
    faults += spare_faults
    for name in spares:
        print(f'skip {name}: {SPARE_REASON}')
    registers = {name for name, instance in netlist.instances.items()
                 if cells.get(instance['cell'], {}).get('kind') in ('flop', 'latch')} - set(spares)
    chained = [name for order, _ in chains.values() for name in order]
    outside = sorted(registers - set(chained))
    twice = len(chained) - len(set(chained))
    print(f'netlist: {len(netlist.instances)} instances, {len(registers)} registers, '
          f'{len(chained)} on {len(chains)} chains' + (f', {len(spares)} spare flops skipped' if spares else ''))
    for chain, (order, inverted) in sorted(chains.items()):
        print(f'chain {chain}: {len(order)} flops{", inverted" if inverted else ""}')
    if outside:
        faults.append(f'{len(outside)} registers are on no chain, such as {", ".join(outside[:5])}')
    if twice:
        faults.append(f'{twice} flops sit in more than one chain')
    if arguments.stitch_log:
        reported = stitch_lengths(arguments.stitch_log)
        traced = [len(chains[chain][0]) if chain in chains else 0 for chain in range(arguments.chains)]
        if reported != traced:
            faults.append(f'traced lengths {traced} differ from the stitched lengths {reported}')
    if faults:
        raise ScanFault('; '.join(faults))
    print(f'trace: {time.time() - start:.1f} s')

    netlist_path = arguments.netlist
    if arguments.case:
        netlist_path = os.path.join(arguments.work, 'netlist.v')
        with open(netlist_path, 'w') as handle:
            handle.write(apply_edits(netlist, chains, arguments.case))

    # VERILATOR BUILD
    masters = sorted({instance['cell'] for instance in netlist.instances.values()
                      if instance['cell'].startswith('RM_')})
    sram_files = [os.path.join(arguments.sram_models, f'{master}.v') for master in masters]
    sram_files += [os.path.join(arguments.sram_models, name) for name in
                   ('RM_IHPSG13_1P_core_behavioral_bm_bist.v', 'RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v')]
    for path in sram_files:
        if not os.path.exists(path):
            raise CannotRun(f'no SRAM model {path}')
    objects = os.path.join(arguments.work, 'obj')
    shutil.rmtree(objects, ignore_errors=True)
    build_start = time.time()
    command = [arguments.verilator, '--binary', '--timing', '--top-module', 'scan_shift_tb',
               '--x-initial', 'unique', '--x-assign', 'unique', '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '+define+FUNCTIONAL', '-j', str(arguments.jobs), '--build-jobs', str(arguments.jobs),
               '-Mdir', objects, TESTBENCH, netlist_path, models] + sram_files
    build_log = os.path.join(arguments.work, 'build.log')
    if run(command, build_log) != 0:
        raise CannotRun('Verilator build failed:\n' + tail(build_log))
    print(f'build: {time.time() - build_start:.0f} s')

    # SIMULATION
    simulation_start = time.time()
    plusargs = [f'+margin={arguments.margin}', '+verilator+rand+reset+2', f'+verilator+seed+{arguments.seed}']
    for chain, (order, inverted) in sorted(chains.items()):
        plusargs += [f'+length{chain}={len(order)}', f'+invert{chain}={inverted}']
    simulation_log = os.path.join(arguments.work, 'simulation.log')
    status = run([os.path.join(objects, 'Vscan_shift_tb')] + plusargs, simulation_log, cwd=arguments.work)
    with open(simulation_log, errors='replace') as handle:
        output = handle.read()
    print(f'simulation: {time.time() - simulation_start:.0f} s')
    for line in output.splitlines():
        if re.match(r'\s*(chain|\d+\s)', line) or line.startswith('SCAN SHIFT'):
            print(line)
    if 'SCAN SHIFT FAIL' in output:
        return FAULT
    if status != 0 or f'SCAN SHIFT PASS: {arguments.chains} chains' not in output:
        raise CannotRun(f'simulation ended with status {status} and no verdict:\n' + tail(simulation_log))
    print(f'scan_shift: {time.time() - start:.0f} s in all')
    return 0


if __name__ == '__main__':
    sys.exit(main())
