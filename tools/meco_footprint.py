#!/usr/bin/env python3
"""Footprint of a change from two eqcheck runs: the points sweep and the witness run."""

import argparse
import json
import re
import sys

SWEEP_DETAIL = re.compile(r'(\d+) compare points? seems? to differ and (\d+) (?:is|are) not decided')
POINT = re.compile(r'differs (\S+)$')


class Unreadable(Exception):
    pass


def load(path):
    try:
        with open(path) as source:
            return json.load(source)
    except (OSError, ValueError) as error:
        raise Unreadable(f'{path}: {error}')


def register(point):
    """u_stream_detect.age_tick$_DFF_PN0_:data -> u_stream_detect.age_tick"""
    name = point.split(':')[0]
    return re.sub(r'\$_[A-Z0-9_]+_$', '', name)


def read_expected(path):
    names = set()
    try:
        with open(path) as source:
            for line in source:
                line = line.split('#')[0].strip()
                if line:
                    names.add(line)
    except OSError as error:
        raise Unreadable(str(error))
    if not names:
        raise Unreadable(f'{path}: no expected point')
    return names


def compare_points_whole(report, path):
    faults = []
    for design in report.get('designs', []):
        points = design.get('compare_points')
        if not isinstance(points, dict):
            raise Unreadable(f'{path}: no compare points of the {design.get("role")} design')
        for key in ('one_sided', 'open', 'broken', 'agreed_open', 'cell_mismatch'):
            if points.get(key, 0):
                faults.append(f'{design["role"]}: {points[key]} compare points {key.replace("_", " ")}')
        for key, count in points.get('skipped', {}).items():
            if count:
                faults.append(f'{design["role"]}: {count} compare points skipped ({key.replace("_", " ")})')
    if len(report.get('designs', [])) != 2:
        raise Unreadable(f'{path}: the report holds {len(report.get("designs", []))} designs, not 2')
    return faults


def sweep_points(report, status, path):
    """Every point that the sweep leaves; None when the sweep found the designs equal."""
    verdict = report.get('verdict')
    if status == 0 and verdict == 'EQUIVALENT':
        return set(), []
    if status != 2 or verdict != 'INCONCLUSIVE':
        raise Unreadable(f'{path}: sweep ended with exit {status}, verdict {verdict}: {report.get("why", "")}')
    reasons = report.get('reasons', [])
    if len(reasons) != 1 or reasons[0].get('code') != 'points-left':
        codes = ', '.join(str(reason.get('code')) for reason in reasons) or 'none'
        raise Unreadable(f'{path}: sweep left no point list (reasons: {codes}): {report.get("why", "")}')
    reason = reasons[0]
    counts = SWEEP_DETAIL.search(reason.get('detail', ''))
    if not counts:
        raise Unreadable(f'{path}: unparsed sweep detail: {reason.get("detail")}')
    differing, undecided = map(int, counts.groups())
    faults = []
    points = set()
    for entry in reason.get('objects', []):
        match = POINT.match(entry)
        if not match:
            faults.append(f'point not decided: {entry}')
            continue
        points.add(match.group(1))
    if undecided:
        faults.append(f'{undecided} compare points not decided')
    if len(reason.get('objects', [])) != reason.get('objects_count') or len(points) != differing:
        faults.append(f'sweep lists {len(points)} differing points of {differing} counted')
    return points, faults


def witnessed_points(report, status, path):
    verdict = report.get('verdict')
    if status == 0 and verdict == 'EQUIVALENT':
        return set()
    if status != 1 or verdict != 'NOT-EQUIVALENT':
        raise Unreadable(f'{path}: witness run ended with exit {status}, verdict {verdict}: {report.get("why", "")}')
    comparison = report.get('comparison')
    if not isinstance(comparison, dict) or 'differences' not in comparison:
        raise Unreadable(f'{path}: no comparison section')
    points = set()
    for difference in comparison['differences']:
        if difference.get('golden') != difference.get('candidate'):
            raise Unreadable(f'{path}: difference between unlike points {difference.get("golden")} and '
                             f'{difference.get("candidate")}')
        points.add(difference['golden'])
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--name', required=True, help='what is compared, for the report lines')
    parser.add_argument('--sweep', required=True, help='report of the points sweep')
    parser.add_argument('--sweep-exit', type=int, required=True)
    parser.add_argument('--witness', required=True, help='report of the run that finds witnesses')
    parser.add_argument('--witness-exit', type=int, required=True)
    parser.add_argument('--expected', required=True, help='expected registers, one a line')
    parser.add_argument('--points-out', help='writes the registers found, one a line')
    arguments = parser.parse_args()

    try:
        expected = read_expected(arguments.expected)
        sweep = load(arguments.sweep)
        witness = load(arguments.witness)
        faults = compare_points_whole(sweep, arguments.sweep) + compare_points_whole(witness, arguments.witness)
        points, sweep_faults = sweep_points(sweep, arguments.sweep_exit, arguments.sweep)
        faults += sweep_faults
        witnessed = witnessed_points(witness, arguments.witness_exit, arguments.witness)
    except Unreadable as error:
        print(f'MECO FOOTPRINT FAIL: {arguments.name}: cannot run: {error}')
        return 2

    for point in sorted(witnessed - points):
        faults.append(f'{point} differs in the witness run but not in the sweep')
    found = {}
    for point in sorted(points):
        found.setdefault(register(point), []).append(point)
        print(f'point {register(point)}\t{point}\t{"witnessed" if point in witnessed else "swept"}')
    for name in sorted(set(found) - expected):
        faults.append(f'{name} differs but is not in {arguments.expected}')
    for name in sorted(expected - set(found)):
        faults.append(f'{name} is expected to differ but does not')

    if arguments.points_out:
        with open(arguments.points_out, 'w') as out:
            out.write(''.join(f'{name}\n' for name in sorted(found)))
    for fault in faults:
        print(f'  fault: {fault}')
    if faults:
        print(f'MECO FOOTPRINT FAIL: {arguments.name}: {len(faults)} faults, {len(found)} registers differ')
        return 1
    print(f'MECO FOOTPRINT PASS: {arguments.name}: exactly the {len(found)} expected registers differ '
          f'({len(witnessed)} with a witness), every other compare point equal')
    return 0


if __name__ == '__main__':
    sys.exit(main())
