#!/usr/bin/env python3
"""Endpoints of a sign-off timing run by class, and the SRAM read capture paths before and after an ECO round."""

import argparse
import os
import sys

CLASSES = ('logic', 'sram read capture', 'sram inputs', 'ports', 'reset')
CHECKS = {
    'setup': ('max', 'slow_1p08V_125C', {'setup', 'output setup'}),
    'hold': ('min', 'fast_1p32V_m40C', {'hold', 'output hold'}),
    'recovery': ('max', 'slow_1p08V_125C', {'recovery'}),
    'removal': ('min', 'fast_1p32V_m40C', {'removal'}),
}


class RunError(Exception):
    pass


def is_macro_pin(pin):
    return '.u_macro/' in pin or pin.startswith('u_macro/')


def is_port(pin):
    return '/' not in pin


def endpoint_class(check, end, start):
    if check in ('recovery', 'removal'):
        return 'reset'
    if is_port(end) or is_port(start):
        return 'ports'
    if is_macro_pin(start):
        return 'sram read capture'
    if is_macro_pin(end):
        return 'sram inputs'
    return 'logic'


def read_slacks(run, mode, corner, side, kinds):
    path = os.path.join(run, 'timing', mode, corner, 'sta.tsv')
    if not os.path.isfile(path):
        raise RunError(f'{path}: no such file')
    slacks = {}
    rows = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'slack':
                continue
            if len(fields) != 7:
                raise RunError(f'{path}:{number}: unparsed slack line')
            rows += 1
            _, path_side, kind, _, value, end, start = fields
            if path_side != side or kind not in kinds:
                continue
            try:
                slack = float(value)
            except ValueError:
                raise RunError(f'{path}:{number}: slack {value!r} is no number')
            key = (kind, end)
            if key not in slacks or slack < slacks[key][0]:
                slacks[key] = (slack, start)
    if rows == 0:
        raise RunError(f'{path}: no slack line')
    return slacks


def summary(run, margins):
    rows = []
    for mode in ('func', 'shift'):
        for check, (side, corner, kinds) in CHECKS.items():
            slacks = read_slacks(run, mode, corner, side, kinds)
            margin = margins.get(check, 0.0)
            if not slacks:
                rows.append((mode, check, corner, 'none timed', 0, 0, margin, 0, '', '', ''))
                continue
            by_class = {name: [] for name in CLASSES}
            for (kind, end), (slack, start) in slacks.items():
                by_class[endpoint_class(check, end, start)].append((slack, end, start))
            for name in CLASSES:
                ends = sorted(by_class[name])
                if not ends:
                    continue
                failing = sum(1 for slack, _, _ in ends if slack < 0)
                under = sum(1 for slack, _, _ in ends if slack < margin)
                rows.append((mode, check, corner, name, len(ends), failing, margin, under, *ends[0]))
    return rows


def capture_paths(run):
    side, corner, kinds = CHECKS['setup']
    slacks = read_slacks(run, 'func', corner, side, kinds)
    if not slacks:
        raise RunError(f'{run}: no setup slack in the functional mode')
    return {end: (slack, start) for (kind, end), (slack, start) in slacks.items()
            if endpoint_class('setup', end, start) == 'sram read capture'}


def read_own(path):
    own = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip('\n').split('\t')
            try:
                slack = float(fields[0])
            except ValueError:
                raise RunError(f'{path}:{number}: unparsed line')
            if len(fields) != 3:
                raise RunError(f'{path}:{number}: unparsed line')
            own[fields[1]] = slack
    if not own:
        raise RunError(f'{path}: no endpoint')
    return own


def compare_own(own_path, run):
    own = read_own(own_path)
    signoff = capture_all(run)
    rows = []
    for end, slack in own.items():
        if end not in signoff:
            raise RunError(f'{run}: endpoint {end} of the round is not timed')
        rows.append((signoff[end] - slack, end, slack, signoff[end]))
    rows.sort(key=lambda row: -abs(row[0]))
    differences = [abs(row[0]) for row in rows]
    print(f'# round\'s own setup slack against the sign-off\'s, {len(rows)} endpoints: '
          f'mean difference {sum(differences) / len(rows) * 1000:.1f} ps, largest {differences[0] * 1000:.1f} ps, '
          f'{sum(1 for d in differences if d > 0.02)} over 20 ps, '
          f'sign-off below the round at {sum(1 for row in rows if row[0] < 0)}')
    print('sign-off less round ns\tendpoint\tround ns\tsign-off ns')
    below = sorted(rows)[:3]
    for difference, end, slack, other in rows[:10] + [row for row in below if row not in rows[:10]]:
        print(f'{difference:+.4f}\t{end}\t{slack:.4f}\t{other:.4f}')


def capture_all(run):
    side, corner, kinds = CHECKS['setup']
    return {end: slack for (kind, end), (slack, start) in read_slacks(run, 'func', corner, side, kinds).items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('run', help='output folder of a sign-off run with its timing group')
    parser.add_argument('--after', help='output folder of the sign-off run of the round\'s database')
    parser.add_argument('--setup-margin', type=float, default=0.10)
    parser.add_argument('--hold-margin', type=float, default=0.05)
    parser.add_argument('--captures', help='write every SRAM read capture path with its setup slack here')
    parser.add_argument('--own', help="the round's own setup list of its database (slack, endpoint, startpoint), "
                        'held to the sign-off run given with --after')
    arguments = parser.parse_args()

    try:
        margins = {'setup': arguments.setup_margin, 'hold': arguments.hold_margin}
        runs = [('before', arguments.run)] + ([('after', arguments.after)] if arguments.after else [])
        for label, run in runs:
            print(f'# {label}: {run}')
            print('mode\tcheck\tcorner\tclass\tendpoints\tfailing\tmargin\tunder margin\tworst ns\tendpoint\tstartpoint')
            for row in summary(run, margins):
                print('\t'.join(f'{item:.4f}' if isinstance(item, float) else str(item) for item in row))
        if arguments.captures:
            before = capture_paths(arguments.run)
            after = capture_paths(arguments.after) if arguments.after else {}
            if after and set(after) != set(before):
                raise RunError('the two runs time different SRAM read capture endpoints')
            with open(arguments.captures, 'w') as handle:
                handle.write('# Generated by scripts/eco_endpoints.py: setup slack in ns of every SRAM read capture path, '
                             'functional mode, slow corner\n')
                handle.write(f'# sign-off runs: before {os.path.basename(os.path.normpath(arguments.run))}'
                             + (f', after {os.path.basename(os.path.normpath(arguments.after))}' if after else '')
                             + '\n')
                handle.write('endpoint\tstartpoint\tbefore' + ('\tafter\tchange' if after else '') + '\n')
                for end, (slack, start) in sorted(before.items(), key=lambda item: item[1][0]):
                    line = f'{end}\t{start}\t{slack:.4f}'
                    if after:
                        line += f'\t{after[end][0]:.4f}\t{after[end][0] - slack:+.4f}'
                    handle.write(line + '\n')
            worst_before = min(before.values())
            print(f'# sram read capture paths: {len(before)}, worst before {worst_before[0]:.4f}'
                  + (f', worst after {min(after.values())[0]:.4f}' if after else ''))
        if arguments.own:
            if not arguments.after:
                raise RunError('--own needs --after')
            compare_own(arguments.own, arguments.after)
    except (RunError, OSError) as error:
        print(f'ENDPOINTS FAIL: cannot run: {error}')
        return 2
    return 0


if __name__ == '__main__':
    sys.exit(main())
