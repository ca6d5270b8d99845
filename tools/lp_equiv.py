#!/usr/bin/env python3
"""Reads the report of a low-power equivalence run and states whether it holds what the target needs."""

import argparse
import json
import re
import sys

AS_ENABLES = 'clock_gates: as_enables'
CONSTANTS = 'inputs held at constants: '
BOXES = 'boxes, compared at their pins alone'


class Unreadable(Exception):
    pass


def load(path):
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        raise Unreadable(f'{path}: {error}')
    for key in ('verdict', 'exit_code', 'designs', 'comparison', 'assumes', 'counted', 'resources'):
        if key not in report:
            raise Unreadable(f'{path}: no section {key}')
    if len(report['designs']) != 2:
        raise Unreadable(f'{path}: the report holds {len(report["designs"])} designs, not 2')
    return report


def count_cells(path, cell):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise Unreadable(str(error))
    return len(re.findall(rf'^\s*{re.escape(cell)}\s', text, re.MULTILINE))


def exit_matches(report, status, wanted, verdict):
    if status != wanted or report['exit_code'] != wanted or report['verdict'] != verdict:
        raise Unreadable(f'exit {status} and verdict {report["verdict"]} (exit {report["exit_code"]}), '
                         f'not exit {wanted} and {verdict}: {report.get("why", "")}')


def points_decided(report, one_sided_allowed):
    """Every compare point of the golden compared and proved; one-sided points only where allowed."""
    faults = []
    for design, allowed in zip(report['designs'], one_sided_allowed):
        role = design.get('role')
        points = design.get('compare_points')
        if not isinstance(points, dict):
            raise Unreadable(f'no compare points of the {role} design')
        for key in ('open', 'broken', 'agreed_open', 'cell_mismatch'):
            if points.get(key, 0):
                faults.append(f'{role}: {points[key]} compare points {key.replace("_", " ")}')
        for key, count in points.get('skipped', {}).items():
            if count:
                faults.append(f'{role}: {count} compare points skipped ({key.replace("_", " ")})')
        if points.get('one_sided', 0) != allowed:
            faults.append(f'{role}: {points.get("one_sided")} one-sided compare points, {allowed} allowed')
        if design.get('free_variables', {}).get('one_sided', 0):
            faults.append(f'{role}: {design["free_variables"]["one_sided"]} one-sided inputs or register outputs')
    comparison = report['comparison']
    golden_points = report['designs'][0]['compare_points'].get('collected')
    compared = comparison.get('compare_points_compared')
    comparable = comparison.get('compare_points_comparable')
    if compared != comparable or compared != golden_points:
        faults.append(f'{compared} compare points compared of {comparable} comparable and {golden_points} collected')
    if comparison.get('sat_result') != 'UNSAT' or comparison.get('differences_found') != 0:
        faults.append(f'comparison ended {comparison.get("sat_result")} with '
                      f'{comparison.get("differences_found")} differences')
    undecided = report.get('diagnosis', {}).get('undecided', 0)
    if undecided:
        faults.append(f'{undecided} compare points undecided')
    return faults, compared


def constants_held(report, constants):
    held = [entry for entry in report['assumes'] if entry.startswith(CONSTANTS)]
    wanted = [CONSTANTS + constants] if constants else []
    if held != wanted:
        return [f'held inputs {held or "none"}, wanted {wanted or "none"}']
    return []


def check_proof(arguments):
    """The full design: registers paired, and every register without a partner is a new clock gate."""
    report = load(arguments.report)
    exit_matches(report, arguments.exit, 0, 'EQUIVALENT')
    opened = report.get('opened_count')
    registers = report.get('registers')
    if not isinstance(opened, list) or not isinstance(registers, dict):
        raise Unreadable(f'{arguments.report}: no register pairing section')
    faults, compared = points_decided(report, [0, opened[1]])
    faults += constants_held(report, arguments.constants)
    for entry in report['assumes']:
        if not entry.startswith((CONSTANTS, AS_ENABLES, BOXES)):
            faults.append(f'the pass assumes more: {entry}')

    golden_gates = count_cells(arguments.golden, arguments.gate_cell)
    candidate_gates = count_cells(arguments.candidate, arguments.gate_cell)
    added = candidate_gates - golden_gates
    stores = report['counted'].get('stores', [None, None])
    unpaired = registers.get('unpaired', [None, None])
    if opened[0] != 0 or unpaired[0] != 0:
        faults.append(f'golden: {unpaired[0]} registers without partner, {opened[0]} gates opened')
    if not added > 0 or opened[1] != added or unpaired[1] != added:
        faults.append(f'candidate: {unpaired[1]} registers without partner and {opened[1]} gates opened, '
                      f'for {added} {arguments.gate_cell} added')
    if registers.get('paired') != stores[0] or stores[1] != stores[0] + added:
        faults.append(f'{registers.get("paired")} registers paired of {stores[0]} and {stores[1]} stores')

    resources = report['resources']
    for fault in faults:
        print(f'  fault: {fault}')
    if faults:
        print(f'LP EQUIV FAIL: {arguments.name}: {len(faults)} faults in {arguments.report}')
        return 1
    print(f'LP EQUIV PASS: {arguments.name}: {registers["paired"]} registers paired, {added} added clock gates '
          f'read as enables, {compared} of {compared} compare points proved equal; '
          f'{resources.get("wall_s", 0):.1f} s wall, {resources.get("peak_rss_mb")} MB peak')
    return 0


def check_model(arguments):
    """The gate cell itself: free registers, the latch of every gate a store of its own, no gate assumption."""
    report = load(arguments.report)
    exit_matches(report, arguments.exit, 0, 'EQUIVALENT')
    faults, compared = points_decided(report, [0, 0])
    faults += constants_held(report, arguments.constants)
    for entry in report['assumes'] + [report.get('claim', '')]:
        if 'clock_gates' in entry or 'as_enables' in entry:
            faults.append(f'the pass reads the gate as an enable: {entry}')
    if report.get('opened_count', [0, 0]) != [0, 0]:
        faults.append(f'gates opened: {report["opened_count"]}')

    gates = count_cells(arguments.candidate, arguments.gate_cell)
    stores = report['counted'].get('stores', [None, None])
    if gates < 1 or stores[1] != stores[0] + gates:
        faults.append(f'{gates} {arguments.gate_cell} in the candidate and stores {stores}; '
                      f'each latch of a gate should be one store more')

    resources = report['resources']
    for fault in faults:
        print(f'  fault: {fault}')
    if faults:
        print(f'LP EQUIV FAIL: {arguments.name}: {len(faults)} faults in {arguments.report}')
        return 1
    print(f'LP EQUIV PASS: {arguments.name}: {compared} of {compared} compare points proved equal with the '
          f'latch of {gates} {arguments.gate_cell} modelled from its Liberty, stores {stores[0]} and {stores[1]}; '
          f'{resources.get("wall_s", 0):.1f} s wall, {resources.get("peak_rss_mb")} MB peak')
    return 0


def check_refusal(arguments):
    """A bad case: a difference found, and every listed point one of the expected registers."""
    report = load(arguments.report)
    exit_matches(report, arguments.exit, 1, 'NOT-EQUIVALENT')
    expected = re.compile(arguments.registers)
    differences = report['comparison'].get('differences', [])
    names = set()
    faults = []
    for difference in differences:
        for side in ('golden', 'candidate'):
            name = difference.get(side, '')
            if not expected.match(name):
                faults.append(f'{side} point {name} differs, which is not a register of {arguments.registers}')
        names.add(difference.get('golden'))
    if not differences:
        faults.append('no difference listed')

    found = report.get('diagnosis', {}).get('failing_found', len(names))
    for fault in faults:
        print(f'  fault: {fault}')
    if faults:
        print(f'LP EQUIV FAIL: {arguments.name}: {len(faults)} faults in {arguments.report}')
        return 1
    groups = {}
    for name in names:
        register = re.sub(r'\[\d+\].*$', '', name)
        groups[register] = groups.get(register, 0) + 1
    shown = ', '.join(f'{register} {count}' for register, count in sorted(groups.items()))
    print(f'{arguments.name}: refused as expected, {found} points differ and the {len(names)} that the report '
          f'lists all match {arguments.registers} ({shown}); '
          f'{report["resources"].get("wall_s", 0):.1f} s wall, {report["resources"].get("peak_rss_mb")} MB peak')
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('check', choices=('proof', 'model', 'refusal'))
    parser.add_argument('--name', required=True, help='the run, for the report lines')
    parser.add_argument('--report', required=True, help='report_json of the run')
    parser.add_argument('--exit', type=int, required=True, help='exit code of the run')
    parser.add_argument('--golden', help='golden netlist (proof)')
    parser.add_argument('--candidate', help='candidate netlist (proof, model)')
    parser.add_argument('--gate-cell', default='sg13g2_slgcp_1')
    parser.add_argument('--constants', default='', help='held inputs as the report names them, such as a=0, b=0')
    parser.add_argument('--registers', help='pattern of the points that a refusal must name (refusal)')
    arguments = parser.parse_args()

    needed = {'proof': ('golden', 'candidate'), 'model': ('candidate',), 'refusal': ('registers',)}
    missing = [name for name in needed[arguments.check] if getattr(arguments, name) is None]
    if missing:
        parser.error(f'{arguments.check} needs --{", --".join(missing)}')
    checks = {'proof': check_proof, 'model': check_model, 'refusal': check_refusal}
    try:
        return checks[arguments.check](arguments)
    except Unreadable as error:
        print(f'LP EQUIV FAIL: {arguments.name}: cannot run: {error}')
        return 2


if __name__ == '__main__':
    sys.exit(main())
