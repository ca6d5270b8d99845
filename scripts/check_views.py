#!/usr/bin/env python3
"""Hold the hand-off views of a database to the database itself."""

import argparse
import collections
import concurrent.futures
import csv
import hashlib
import os
import re
import shutil
import subprocess
import sys

CORNERS = ('slow_1p08V_125C', 'typ_1p20V_25C', 'fast_1p32V_m40C')
MODES = ('func', 'shift')
SHIFT_PERIOD = 40.0
CLOCK_PORT = 'clk_core'
RESET_PORT = 'rst_n'

# A model that shows more slack than the database is held to 25 ps, half
# the 50 ps hold uncertainty that the block and the chip carry in both
# modes, so a chip path that meets hold on the model keeps at least half of
# that margin on the flat block. One that shows less slack costs margin but
# hides no miss, and is held to 50 ps.
LIBERTY_OPTIMISTIC_PS = 25.0
LIBERTY_PESSIMISTIC_PS = 50.0

# The hand-off SDC counts the budgets from one register for all corners,
# sign-off from the register nearest the mean at each corner. The two lie
# within a few picoseconds of the mean.
SDC_TOLERANCE_PS = 5.0

SESSION_TIMEOUT_S = 1800


class CheckError(Exception):
    """A view or an input cannot be read: the check cannot run."""


# RESULTS
class Report:
    def __init__(self, top):
        self.top = top
        self.failed = []

    def verdict(self, name, misses, detail):
        if misses:
            print(f'FAIL {name}: {len(misses)} misses')
            for miss in misses[:20]:
                print(f'  {miss}')
            if len(misses) > 20:
                print(f'  ... and {len(misses) - 20} more')
            self.failed.append(name)
        else:
            print(f'PASS {name}: {detail}')


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f'cannot read {path}: {error.strerror}')


def tcl_values(script, names, groups):
    """Tcl variables after sourcing files: lists by name, and pin groups by name."""
    program = ''.join(f'source {{{path}}}\n' for path in script)
    program += ''.join(f'puts "list {name} [join ${name} \\x1f]"\n' for name in names)
    program += ''.join(f'foreach {{group first last pins}} ${name} {{ puts "group {name} $group $first $last '
                       f'[join $pins \\x1f]" }}\n' for name in groups)
    result = subprocess.run(['tclsh'], input=program, capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise CheckError(f'tclsh cannot source {" ".join(script)}: {result.stderr.strip()}')
    values = {}
    for line in result.stdout.splitlines():
        kind, name, rest = (line.split(' ', 2) + [''])[:3]
        if kind == 'list':
            values[name] = rest.split('\x1f') if rest else []
        elif kind == 'group':
            group, first, last, pins = rest.split(' ', 3)
            values.setdefault(name, []).append((group, float(first), float(last), pins.split('\x1f')))
        else:
            raise CheckError(f'tclsh printed {line!r}')
    missing = [name for name in list(names) + list(groups) if name not in values]
    if missing:
        raise CheckError(f'no value for {", ".join(missing)}')
    return values


# DEF
ORIENTATIONS = {
    'N': lambda x, y: (x, y), 'S': lambda x, y: (-x, -y), 'W': lambda x, y: (-y, x), 'E': lambda x, y: (y, -x),
    'FN': lambda x, y: (-x, y), 'FS': lambda x, y: (x, -y), 'FW': lambda x, y: (y, x), 'FE': lambda x, y: (-y, -x),
}


def def_statements(lines, start, count, section):
    """The statements of a DEF section, each as a list of tokens."""
    statements = []
    tokens = []
    position = start
    while position < len(lines):
        line = lines[position].strip()
        position += 1
        if line == f'END {section}':
            break
        if not line or line.startswith('#'):
            continue
        tokens.extend(line.split())
        if tokens and tokens[-1] == ';':
            if tokens[0] != '-':
                raise CheckError(f'DEF line {position}: a {section} statement starts with {tokens[0]!r}')
            statements.append(tokens[1:-1])
            tokens = []
    else:
        raise CheckError(f'DEF {section} has no END')
    if tokens:
        raise CheckError(f'DEF {section} ends inside a statement')
    if len(statements) != count:
        raise CheckError(f'DEF {section} announces {count} entries and holds {len(statements)}')
    return statements, position


def parse_def_pin(tokens):
    name = tokens[0]
    pin = {'direction': None, 'use': 'SIGNAL', 'shapes': []}
    ports = []
    index = 1
    while index < len(tokens):
        if tokens[index] != '+':
            raise CheckError(f'DEF pin {name}: unexpected {tokens[index]!r}')
        keyword = tokens[index + 1]
        index += 2
        if keyword in ('NET', 'DIRECTION', 'USE'):
            if keyword != 'NET':
                pin[keyword.lower()] = tokens[index]
            index += 1
        elif keyword == 'SPECIAL':
            pass
        elif keyword == 'PORT':
            ports.append({'rects': [], 'place': None})
        elif keyword == 'LAYER':
            if not ports:
                ports.append({'rects': [], 'place': None})
            if tokens[index + 1] != '(' or tokens[index + 4:index + 6] != [')', '('] or tokens[index + 8] != ')':
                raise CheckError(f'DEF pin {name}: cannot read its LAYER shape')
            values = [int(tokens[index + 2]), int(tokens[index + 3]), int(tokens[index + 6]), int(tokens[index + 7])]
            ports[-1]['rects'].append((tokens[index], values))
            index += 9
        elif keyword in ('PLACED', 'FIXED', 'COVER'):
            if not ports:
                ports.append({'rects': [], 'place': None})
            if tokens[index] != '(' or tokens[index + 3] != ')':
                raise CheckError(f'DEF pin {name}: cannot read its placement')
            ports[-1]['place'] = (int(tokens[index + 1]), int(tokens[index + 2]), tokens[index + 4])
            index += 5
        else:
            raise CheckError(f'DEF pin {name}: unexpected keyword {keyword}')
    for port in ports:
        if port['place'] is None:
            raise CheckError(f'DEF pin {name} has a port without placement')
        x, y, orientation = port['place']
        if orientation not in ORIENTATIONS:
            raise CheckError(f'DEF pin {name}: unknown orientation {orientation}')
        turn = ORIENTATIONS[orientation]
        for layer, (x1, y1, x2, y2) in port['rects']:
            corners = [turn(x1, y1), turn(x2, y2)]
            pin['shapes'].append((layer, x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                  x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
    if pin['direction'] is None or not pin['shapes']:
        raise CheckError(f'DEF pin {name} has no direction or no shape')
    return name, pin


def read_def(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f'cannot read {path}: {error.strerror}')
    design = {'units': None, 'die': None, 'pins': {}, 'masters': collections.Counter()}
    position = 0
    while position < len(lines):
        words = lines[position].split()
        position += 1
        if words[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
            design['units'] = int(words[3])
        elif words[:1] == ['DIEAREA']:
            if len(words) != 10:
                raise CheckError('the DEF die area is not a rectangle')
            design['die'] = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
        elif words[:1] == ['COMPONENTS']:
            statements, position = def_statements(lines, position, int(words[1]), 'COMPONENTS')
            for tokens in statements:
                design['masters'][tokens[1]] += 1
        elif words[:1] == ['PINS']:
            statements, position = def_statements(lines, position, int(words[1]), 'PINS')
            for tokens in statements:
                name, pin = parse_def_pin(tokens)
                if name in design['pins']:
                    design['pins'][name]['shapes'].extend(pin['shapes'])
                else:
                    design['pins'][name] = pin
    if design['units'] is None or design['die'] is None or not design['pins'] or not design['masters']:
        raise CheckError(f'{path} lacks its units, die area, pins or components')
    return design


# LEF
def read_lef(path):
    lines = read_text(path).splitlines()
    lef = {'units': None, 'macro': None, 'class': None, 'size': None, 'origin': (0.0, 0.0),
           'pins': {}, 'obstructions': collections.defaultdict(list)}
    position = 0

    def fail(message):
        raise CheckError(f'{path} line {position}: {message}')

    def rect(words):
        if len(words) != 6 or words[5] != ';':
            fail(f'cannot read {" ".join(words)!r}')
        return tuple(float(value) for value in words[1:5])

    while position < len(lines):
        words = lines[position].split()
        position += 1
        if not words or words[0].startswith('#'):
            continue
        if words[0] in ('VERSION', 'BUSBITCHARS', 'DIVIDERCHAR'):
            continue
        if words[0] == 'UNITS':
            while position < len(lines) and lines[position].split() != ['END', 'UNITS']:
                inner = lines[position].split()
                position += 1
                if inner[:2] == ['DATABASE', 'MICRONS']:
                    lef['units'] = int(inner[2])
                else:
                    fail(f'unexpected {lines[position - 1].strip()!r}')
            position += 1
        elif words[0] == 'MACRO':
            if lef['macro'] is not None:
                fail('a second MACRO')
            lef['macro'] = words[1]
            while True:
                if position >= len(lines):
                    fail(f'macro {lef["macro"]} has no END')
                words = lines[position].split()
                position += 1
                if not words:
                    continue
                if words == ['END', lef['macro']]:
                    break
                if words[0] in ('FOREIGN', 'SYMMETRY', 'SITE'):
                    continue
                if words[0] == 'CLASS':
                    lef['class'] = words[1]
                elif words[0] == 'SIZE':
                    if len(words) != 5 or words[2] != 'BY':
                        fail('cannot read SIZE')
                    lef['size'] = (float(words[1]), float(words[3]))
                elif words[0] == 'ORIGIN':
                    lef['origin'] = (float(words[1]), float(words[2]))
                elif words[0] == 'PIN':
                    name = words[1]
                    pin = {'direction': None, 'use': 'SIGNAL', 'shapes': []}
                    layer = None
                    while True:
                        if position >= len(lines):
                            fail(f'pin {name} has no END')
                        inner = lines[position].split()
                        position += 1
                        if not inner:
                            continue
                        if inner == ['END', name]:
                            break
                        if inner[0] in ('DIRECTION', 'USE'):
                            pin[inner[0].lower()] = inner[1]
                        elif inner[0].startswith('ANTENNA') or inner[0] in ('SHAPE', 'PORT', 'END', 'CLASS'):
                            continue
                        elif inner[0] == 'LAYER':
                            layer = inner[1]
                        elif inner[0] == 'RECT':
                            if layer is None:
                                fail(f'pin {name} has a RECT before its LAYER')
                            pin['shapes'].append((layer,) + rect(inner))
                        else:
                            fail(f'pin {name}: unexpected {" ".join(inner)!r}')
                    if name in lef['pins']:
                        fail(f'pin {name} is given twice')
                    lef['pins'][name] = pin
                elif words[0] == 'OBS':
                    layer = None
                    while True:
                        if position >= len(lines):
                            fail('OBS has no END')
                        inner = lines[position].split()
                        position += 1
                        if not inner:
                            continue
                        if inner == ['END']:
                            break
                        if inner[0] == 'LAYER':
                            layer = inner[1]
                        elif inner[0] == 'RECT':
                            if layer is None:
                                fail('an obstruction has no LAYER')
                            lef['obstructions'][layer].append(rect(inner))
                        else:
                            fail(f'obstruction: unexpected {" ".join(inner)!r}')
                else:
                    fail(f'unexpected {" ".join(words)!r}')
        elif words == ['END', 'LIBRARY']:
            break
        else:
            fail(f'unexpected {" ".join(words)!r}')
    if lef['units'] is None or lef['macro'] is None or lef['size'] is None:
        raise CheckError(f'{path} lacks its units, macro or size')
    return lef


def layer_spacings(path):
    spacings = {}
    text = read_text(path)
    for match in re.finditer(r'^LAYER (\S+)\s*\n(.*?)^END \1\s*$', text, re.M | re.S):
        name, body = match.groups()
        values = [float(value) for value in re.findall(r'^\s*SPACING\s+([0-9.]+)', body, re.M)]
        table = re.search(r'SPACINGTABLE(.*?);', body, re.S)
        if table:
            for row in re.findall(r'WIDTH\s+[0-9.]+((?:\s+[0-9.]+)+)', table.group(1)):
                values.extend(float(value) for value in row.split())
        if values:
            spacings[name] = max(values)
    return spacings


def union_area(rectangles):
    """Area covered by a set of rectangles, each (x1, y1, x2, y2) in integers."""
    xs = sorted({x for rectangle in rectangles for x in (rectangle[0], rectangle[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rectangles if r[0] <= left and r[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def check_lef(report, lef, design, spacings, signal_layers, supply_layer, chip_layers):
    misses = []
    units = design['units']

    def scaled(values):
        return tuple(round(value * units) for value in values)

    x1, y1, x2, y2 = design['die']
    if lef['macro'] != report.top:
        misses.append(f'the macro is {lef["macro"]}, not {report.top}')
    if lef['class'] != 'BLOCK':
        misses.append(f'the macro is of class {lef["class"]}, not BLOCK')
    if scaled(lef['origin']) != (-x1, -y1) or scaled(lef['size']) != (x2 - x1, y2 - y1):
        misses.append(f'outline {lef["size"][0]} x {lef["size"][1]} um at origin {lef["origin"]}, '
                      f'the DEF die is {(x2 - x1) / units} x {(y2 - y1) / units} um from ({x1 / units}, {y1 / units})')

    for name in sorted(set(design['pins']) - set(lef['pins'])):
        misses.append(f'pin {name} of the DEF is missing')
    for name in sorted(set(lef['pins']) - set(design['pins'])):
        misses.append(f'pin {name} is not in the DEF')
    allowed = set(signal_layers) | {supply_layer}
    supply = 0
    for name in sorted(set(lef['pins']) & set(design['pins'])):
        pin = lef['pins'][name]
        reference = design['pins'][name]
        if pin['direction'] != reference['direction'] or pin['use'] != reference['use']:
            misses.append(f'pin {name} is {pin["direction"]} {pin["use"]}, '
                          f'in the DEF {reference["direction"]} {reference["use"]}')
        shapes = sorted((layer,) + scaled(values) for layer, *values in pin['shapes'])
        expected = sorted(reference['shapes'])
        if shapes != expected:
            moved = [shape for shape in shapes if shape not in expected]
            misses.append(f'pin {name} has {len(shapes)} shapes, {len(moved)} of them not in the DEF '
                          f'(such as {moved[0] if moved else "none"}; the DEF has {expected[0]})')
        layers = {shape[0] for shape in pin['shapes']}
        if reference['use'] in ('POWER', 'GROUND'):
            supply += 1
            if layers != {supply_layer}:
                misses.append(f'supply pin {name} is on {", ".join(sorted(layers))}, not {supply_layer}')
        elif not layers <= set(signal_layers):
            misses.append(f'pin {name} is on {", ".join(sorted(layers - set(signal_layers)))}')
    if supply != 2:
        misses.append(f'the block has {supply} supply pins, not VDD and VSS')

    outline = (0, 0, x2 - x1, y2 - y1)
    layers = set(lef['obstructions'])
    taken = sorted(set(chip_layers) & (layers | {shape[0] for pin in lef['pins'].values() for shape in pin['shapes']}))
    if taken:
        misses.append(f'the block takes {", ".join(taken)}, which the chip routes')
    if layers != allowed:
        misses.append(f'obstructions on {", ".join(sorted(layers))}, not on {", ".join(sorted(allowed))}')
    for layer in sorted(layers & allowed):
        if layer not in spacings:
            raise CheckError(f'the technology LEF gives no spacing for {layer}')
        clearance = round(spacings[layer] * units)
        rectangles = [scaled(values) for values in lef['obstructions'][layer]]
        holes = []
        for name, pin in lef['pins'].items():
            for shape_layer, *values in pin['shapes']:
                if shape_layer == layer:
                    hx1, hy1, hx2, hy2 = scaled(values)
                    holes.append((max(hx1 - clearance, 0), max(hy1 - clearance, 0),
                                  min(hx2 + clearance, outline[2]), min(hy2 + clearance, outline[3]), name))
        outside = [r for r in rectangles if r[0] < 0 or r[1] < 0 or r[2] > outline[2] or r[3] > outline[3]]
        if outside:
            misses.append(f'{layer}: {len(outside)} obstructions reach outside the die')
        near = set()
        for hole in holes:
            for r in rectangles:
                if r[0] < hole[2] and r[2] > hole[0] and r[1] < hole[3] and r[3] > hole[1]:
                    near.add(hole[4])
        if near:
            misses.append(f'{layer}: obstructions come within {spacings[layer]} um of pins '
                          f'{", ".join(sorted(near)[:5])}')
        covered = union_area(rectangles) + union_area([hole[:4] for hole in holes])
        if not near and covered != outline[2] * outline[3]:
            misses.append(f'{layer}: obstructions and pin clearances cover '
                          f'{100.0 * covered / (outline[2] * outline[3]):.4f}% of the die')
    report.verdict('lef', misses,
                   f'outline {lef["size"][0]} x {lef["size"][1]} um, {len(lef["pins"])} pins as in the DEF, '
                   f'supply on {supply_layer}, obstructions on {", ".join(sorted(layers))}, '
                   f'{", ".join(chip_layers)} free')


# PIN TABLE
TABLE_HEADER = ['order', 'pin', 'direction', 'use', 'edge', 'layer', 'x_um', 'y_um', 'width_um', 'height_um']


def read_pin_table(path):
    text = read_text(path)
    rows = list(csv.reader(text.splitlines()))
    if not rows or rows[0] != TABLE_HEADER:
        raise CheckError(f'{path}: the header is not {",".join(TABLE_HEADER)}')
    table = []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(TABLE_HEADER):
            raise CheckError(f'{path} line {number}: {len(row)} fields')
        entry = dict(zip(TABLE_HEADER, row))
        try:
            entry['order'] = int(entry['order'])
            for key in ('x_um', 'y_um', 'width_um', 'height_um'):
                entry[key] = float(entry[key])
        except ValueError:
            raise CheckError(f'{path} line {number}: cannot read {row}')
        table.append(entry)
    return table


def expand_buses(words):
    names = []
    for word in words:
        match = re.fullmatch(r'(\w+)\[(\d+):(\d+)\]', word)
        if match:
            bus, first, last = match.group(1), int(match.group(2)), int(match.group(3))
            step = 1 if last >= first else -1
            names.extend(f'{bus}[{bit}]' for bit in range(first, last + step, step))
        else:
            names.append(word)
    return names


def pin_order_groups(values, edge):
    """{pin: (group, first, last, index, count)} and the pins in order, from the pin order of an edge."""
    placement = {}
    order = []
    for group, first, last, pins in values[f'{edge}_pins']:
        names = expand_buses(word for pin in pins for word in pin.split())
        for index, name in enumerate(names):
            placement[name] = (group, first, last, index, len(names))
            order.append(name)
    return placement, order


def edge_of(shape, die):
    layer, x1, y1, x2, y2 = shape
    if y1 == die[1]:
        return 'south'
    if x1 == die[0]:
        return 'west'
    if y2 == die[3]:
        return 'north'
    if x2 == die[2]:
        return 'east'
    return 'none'


def check_pins(report, table, design, settings):
    misses = []
    units = design['units']
    die = design['die']
    rows = {}
    for entry in table:
        units_x = round(entry['x_um'] * units)
        units_y = round(entry['y_um'] * units)
        rows.setdefault(entry['pin'], []).append((entry, units_x, units_y))

    # Against the DEF
    for name, pin in sorted(design['pins'].items()):
        found = rows.get(name, [])
        if len(found) != len(pin['shapes']):
            misses.append(f'pin {name} has {len(found)} rows for {len(pin["shapes"])} shapes in the DEF')
            continue
        for shape in pin['shapes']:
            layer, x1, y1, x2, y2 = shape
            centre = ((x1 + x2) / 2, (y1 + y2) / 2)
            match = [entry for entry, x, y in found
                     if abs(x - centre[0]) <= 1 and abs(y - centre[1]) <= 1 and entry['layer'] == layer]
            if not match:
                misses.append(f'pin {name}: no row at ({centre[0] / units:.3f}, {centre[1] / units:.3f}) on {layer}, '
                              f'as in the DEF')
                continue
            entry = match[0]
            expected_edge = 'none' if pin['use'] in ('POWER', 'GROUND') else edge_of(shape, die)
            if entry['edge'] != expected_edge:
                misses.append(f'pin {name} is on the {entry["edge"]} edge, in the DEF on the {expected_edge}')
    for name in sorted(set(rows) - set(design['pins'])):
        misses.append(f'row {name} is no pin of the DEF')

    # Order along each edge
    sequences = collections.defaultdict(list)
    for entry in table:
        group = entry['pin'] if entry['use'] in ('power', 'ground') else entry['edge']
        along = entry['y_um'] if entry['edge'] in ('west', 'east') else entry['x_um']
        sequences[group].append((entry['order'], along, entry['pin']))
    for group, entries in sequences.items():
        by_order = sorted(entries)
        if [order for order, _, _ in by_order] != list(range(1, len(entries) + 1)):
            misses.append(f'the {group} rows are not numbered 1 to {len(entries)}')
        alongs = [along for _, along, _ in by_order]
        if alongs != sorted(alongs) or len(set(alongs)) != len(alongs):
            out = [name for (_, along, name), (_, next_along, _) in zip(by_order, by_order[1:]) if next_along <= along]
            misses.append(f'the {group} rows are out of order by position after {", ".join(out[:5])}')

    # Against the pin order of the flow
    signal = {name for name, pin in design['pins'].items() if pin['use'] not in ('POWER', 'GROUND')}
    listed = set()
    for edge, layer_key, pitch_key in (('south', 'pin_layer_south', 'track_pitch_x'),
                                       ('west', 'pin_layer_west', 'track_pitch_y')):
        placement, order = pin_order_groups(settings, edge)
        listed |= set(order)
        layer = settings[layer_key][0]
        pitch = float(settings[pitch_key][0])
        table_order = [name for _, _, name in sorted(sequences.get(edge, []))]
        if table_order != order:
            first = next((index for index, (a, b) in enumerate(zip(table_order, order)) if a != b),
                         min(len(table_order), len(order)))
            misses.append(f'{edge} edge: the table has {table_order[first:first + 3]} where the pin order has '
                          f'{order[first:first + 3]} (pin {first + 1} of {len(order)})')
        for entry in table:
            if entry['pin'] not in placement or entry['use'] in ('power', 'ground'):
                continue
            group, first, last, index, count = placement[entry['pin']]
            nominal = first + index * ((last - first) / (count - 1) if count > 1 else 0)
            along = entry['y_um'] if edge == 'west' else entry['x_um']
            if entry['edge'] != edge or entry['layer'] != layer:
                misses.append(f'pin {entry["pin"]} is on the {entry["edge"]} edge on {entry["layer"]}, '
                              f'the pin order puts it on the {edge} edge on {layer}')
            elif abs(along - nominal) > pitch / 2 + 1e-6:
                misses.append(f'pin {entry["pin"]} lies at {along:.3f} um, the pin order at {nominal:.3f} um '
                              f'in group {group}')
    for name in sorted(signal - listed):
        misses.append(f'pin {name} has no place in the pin order')
    counts = collections.Counter(entry['edge'] for entry in table if entry['use'] == 'signal')
    supplies = collections.Counter(entry['pin'] for entry in table if entry['use'] != 'signal')
    report.verdict('pins', misses,
                   f'{counts["south"]} south and {counts["west"]} west pins in the order of the flow, '
                   f'{" and ".join(f"{count} {name}" for name, count in sorted(supplies.items()))} straps')


# NETLISTS
VERILOG_KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'assign', 'supply0', 'supply1'}


def read_netlist(path, top):
    text = read_text(path)
    module = re.search(r'^module\s+(\S+)\s*\((.*?)\);', text, re.M | re.S)
    if not module or module.group(1) != top:
        raise CheckError(f'{path} does not start with module {top}')
    ports = set()
    for direction, width, names in re.findall(r'^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);', text, re.M):
        for name in names.replace(',', ' ').split():
            if width:
                high, low = (int(value) for value in re.findall(r'\d+', width))
                ports.update(f'{name}[{bit}]' for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    masters = collections.Counter()
    for master, _ in re.findall(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(', text, re.M):
        if master not in VERILOG_KEYWORDS:
            masters[master] += 1
    if not masters:
        raise CheckError(f'{path} holds no instances')
    return ports, masters


def cells_without_signals(path):
    text = read_text(path)
    found = set()
    for match in re.finditer(r'^MACRO (\S+)\s*\n(.*?)^END \1\s*$', text, re.M | re.S):
        uses = re.findall(r'^\s*USE\s+(\w+)\s*;', match.group(2), re.M)
        pins = re.findall(r'^\s*PIN\s+\S+', match.group(2), re.M)
        if pins and len([use for use in uses if use in ('POWER', 'GROUND')]) >= len(pins):
            found.add(match.group(1))
    if not found:
        raise CheckError(f'{path} has no cell without signal pins')
    return found


def check_netlists(report, views, design, physical, fill):
    misses = []
    signal = {name for name, pin in design['pins'].items() if pin['use'] not in ('POWER', 'GROUND')}
    supply = set(design['pins']) - signal
    expected = {
        'timing': collections.Counter({m: n for m, n in design['masters'].items() if m not in physical}),
        'LVS': collections.Counter({m: n for m, n in design['masters'].items() if m not in fill}),
    }
    summary = []
    for kind, path, ports_expected in (('timing', views['netlist'], signal),
                                       ('LVS', views['pg_netlist'], signal | supply)):
        ports, masters = read_netlist(path, report.top)
        if ports != ports_expected:
            misses.append(f'the {kind} netlist has ports {sorted(ports ^ ports_expected)[:5]} that differ from the DEF')
        for master in sorted(set(masters) | set(expected[kind])):
            if masters[master] != expected[kind][master]:
                misses.append(f'the {kind} netlist has {masters[master]} {master}, the DEF less '
                              f'{"fill and decap" if kind == "timing" else "fill"} {expected[kind][master]}')
        summary.append(f'{kind} {sum(masters.values())} cells')
    report.verdict('netlists', misses, ', '.join(summary) + ', as in the DEF')


# CONSTRAINTS
def sdc_commands(text):
    joined = re.sub(r'\\\n', ' ', text)
    commands = []
    for line in joined.splitlines():
        line = line.strip()
        if line and not line.startswith('#'):
            commands.append(line)
    return commands


def check_sdc_text(mode, path, period, signal_inputs, signal_outputs):
    misses = []
    text = read_text(path)
    for pattern, what in ((r'^\s*source\b', 'a sourced file'), (r'env\(|::env', 'an environment variable'),
                          (r'mean_clock_arrival|at_mean_arrival', 'an arrival measured at read time')):
        for line in re.findall(rf'^.*(?:{pattern}).*$', text, re.M):
            misses.append(f'{mode}: {what}: {line.strip()}')
    commands = sdc_commands(text)
    clocks = [re.search(r'-period\s+([0-9.]+)', command) for command in commands
              if command.startswith('create_clock') and f'{{{CLOCK_PORT}}}' in command]
    expected = period if mode == 'func' else SHIFT_PERIOD
    if len(clocks) != 1 or clocks[0] is None:
        misses.append(f'{mode}: {len(clocks)} clocks on {CLOCK_PORT}, not one')
    elif abs(float(clocks[0].group(1)) - expected) > 1e-5:
        misses.append(f'{mode}: the clock period is {clocks[0].group(1)} ns, not {expected} ns')
    cases = {}
    for command in commands:
        match = re.fullmatch(r'set_case_analysis (\S+) \[get_ports \{(\w+)\}\]', command)
        if match:
            cases[match.group(2)] = match.group(1)
    value = '0' if mode == 'func' else '1'
    if cases != {'scan_en': value, 'test_mode': value}:
        misses.append(f'{mode}: case analysis {cases}, not scan_en and test_mode at {value}')
    delays = collections.defaultdict(set)
    for command in commands:
        match = re.match(r'set_(input|output)_delay [-0-9.]+ .*-(min|max) .*\[get_ports \{([^}]+)\}\]$', command)
        if match:
            delays[match.group(3)].add((match.group(1), match.group(2)))
    for port in sorted(signal_inputs - {CLOCK_PORT, RESET_PORT}):
        if delays[port] != {('input', 'min'), ('input', 'max')}:
            misses.append(f'{mode}: input {port} has no minimum and maximum delay')
    for port in sorted(signal_outputs):
        if delays[port] != {('output', 'min'), ('output', 'max')}:
            misses.append(f'{mode}: output {port} has no minimum and maximum delay')
    return misses


# TIMING SESSIONS
def read_session(path):
    text = read_text(path)
    result = {'reference': None, 'ports': {}, 'unannotated': []}
    lines = text.splitlines()
    if not lines or lines[-1] != 'done':
        raise CheckError(f'{path} is incomplete')
    for line in lines[:-1]:
        fields = line.split('\t')
        if fields[0] == 'reference' and len(fields) == 4:
            result['reference'] = (fields[1], float(fields[2]), float(fields[3]))
        elif fields[0] == 'port' and len(fields) == 5:
            result['ports'][fields[1]] = (fields[2], None if fields[3] == '-' else float(fields[3]),
                                          None if fields[4] == '-' else float(fields[4]))
        elif fields[0] == 'unannotated' and len(fields) == 3:
            result['unannotated'].append((fields[1], int(fields[2])))
        else:
            raise CheckError(f'{path}: cannot read {line!r}')
    if not result['ports']:
        raise CheckError(f'{path} times no port')
    return result


def run_sessions(sessions, tools, jobs):
    def run(session):
        name, tool, environment = session
        log = environment['VIEWS_RESULT'] + '.log'
        command = [tools[tool], '-no_splash', '-exit', tools['script']]
        if tool == 'openroad':
            command[1:1] = ['-threads', '1']
        with open(log, 'w') as handle:
            try:
                status = subprocess.run(command, env={**os.environ, **environment}, stdout=handle,
                                        stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S).returncode
            except subprocess.TimeoutExpired:
                raise CheckError(f'session {name} ran out of time; see {log}')
        if status != 0 or not os.path.exists(environment['VIEWS_RESULT']):
            with open(log) as handle:
                tail = handle.read().splitlines()[-8:]
            raise CheckError(f'session {name} failed; see {log}:\n    ' + '\n    '.join(tail))
        return name, read_session(environment['VIEWS_RESULT'])

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for name, result in pool.map(run, sessions):
            results[name] = result
    return results


def compare_slacks(reference, other, ports, label):
    """Differences other minus reference in ps, by side, and the misses of timing in one only."""
    differences = {'setup': [], 'hold': []}
    misses = []
    for port in sorted(ports):
        if port not in reference['ports'] or port not in other['ports']:
            misses.append(f'{label}: port {port} is not timed in both sessions')
            continue
        for side, index in (('setup', 1), ('hold', 2)):
            base = reference['ports'][port][index]
            value = other['ports'][port][index]
            if base is None and value is None:
                continue
            if base is None or value is None:
                misses.append(f'{label}: {side} of {port} is timed in only one of the two '
                              f'(database {base}, view {value})')
                continue
            differences[side].append((1000.0 * (value - base), port))
    return differences, misses


def spread(differences):
    text = []
    for side in ('setup', 'hold'):
        values = differences[side]
        if values:
            low = min(values)
            high = max(values)
            text.append(f'{side} {low[0]:+.1f} to {high[0]:+.1f} ps over {len(values)} ports')
    return ', '.join(text)


# WRAPPER
def model_pins(path):
    text = read_text(path)
    cell = re.search(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    if not cell:
        raise CheckError(f'{path} has no cell')
    pins = re.findall(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text, re.M)
    if not pins:
        raise CheckError(f'{path} has no pins')
    latency = {}
    for kind in ('min_clock_tree_path', 'max_clock_tree_path'):
        match = re.search(rf'timing_type\s*:\s*{kind}\s*;.*?cell_rise\s*\(\s*\w+\s*\)\s*\{{\s*values\s*\(\s*"([-0-9.]+)',
                          text, re.S)
        if not match:
            raise CheckError(f'{path} has no {kind} arc')
        latency[kind] = float(match.group(1))
    return cell.group(1), pins, latency


def write_wrapper(model, sdc_path, reference, folder, corner):
    """A top with the model as its only cell, and its constraints from the hand-off SDC."""
    cell, pins, latency = model_pins(model)
    buses = collections.OrderedDict()
    for name, direction in pins:
        match = re.fullmatch(r'(\w+)\[(\d+)\]', name)
        key = match.group(1) if match else name
        entry = buses.setdefault(key, [direction, set()])
        if match:
            entry[1].add(int(match.group(2)))
    top = f'{cell}_wrapper'
    verilog = os.path.join(folder, f'wrapper_{corner}.v')
    with open(verilog, 'w') as handle:
        handle.write(f'module {top} ({", ".join(buses)});\n')
        for name, (direction, bits) in buses.items():
            width = f'[{max(bits)}:{min(bits)}] ' if bits else ''
            handle.write(f'  {direction} {width}{name};\n')
        handle.write(f'  {cell} u_block (\n')
        handle.write(',\n'.join(f'    .{name}({name})' for name in buses))
        handle.write('\n  );\nendmodule\n')

    # The budgets counted from a register inside the block. Its arrival is
    # added, late for the maximum and early for the minimum, as the timer of
    # the database counts them.
    _, early, late = reference
    kept = ('create_clock', 'set_clock_uncertainty', 'set_propagated_clock', 'set_case_analysis', 'set_load',
            'set_driving_cell', 'set_timing_derate')
    dropped = ('current_design', 'set_max_fanout')
    sdc = os.path.join(folder, f'wrapper_{corner}.sdc')
    with open(sdc, 'w') as handle:
        for command in sdc_commands(read_text(sdc_path)):
            word = command.split()[0]
            if word in kept:
                handle.write(command + '\n')
            elif word in dropped or (word in ('set_max_delay', 'set_false_path') and f'{{{RESET_PORT}}}' in command):
                continue
            elif word in ('set_input_delay', 'set_output_delay'):
                match = re.fullmatch(r'(set_\w+_delay) ([-0-9.]+) (-clock \[get_clocks \{\w+\}\]) -(min|max) -add_delay '
                                     r'-reference_pin \[get_pins \{[^}]+\}\] (\[get_ports \{[^}]+\}\])', command)
                if not match:
                    raise CheckError(f'{sdc_path}: cannot read {command!r}')
                kind, value, clock, side, port = match.groups()
                offset = late if side == 'max' else early
                value = float(value) + (offset if kind == 'set_input_delay' else -offset)
                handle.write(f'{kind} {value:.6f} {clock} -{side} -add_delay {port}\n')
            else:
                raise CheckError(f'{sdc_path}: no rule for {command!r}')
    return top, verilog, sdc, latency


# CASES
def apply_case(path, views, folder):
    """Copies of the views with the edits of a case file; each line is one edit."""
    edits = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith('#'):
            continue
        edits.append((number, words))
    copies = dict(views)
    for number, words in edits:
        kind = words[0]
        if kind == 'lef_move' and len(words) == 4:
            text = read_text(copies['lef'])
            pattern = re.compile(rf'(^  PIN {re.escape(words[1])}\n.*?^  END {re.escape(words[1])}\n)', re.M | re.S)
            block = pattern.search(text)
            if not block:
                raise CheckError(f'{path} line {number}: no pin {words[1]} in the LEF')
            dx, dy = float(words[2]), float(words[3])
            moved = re.sub(r'RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)',
                           lambda m: 'RECT {:g} {:g} {:g} {:g}'.format(float(m.group(1)) + dx, float(m.group(2)) + dy,
                                                                       float(m.group(3)) + dx, float(m.group(4)) + dy),
                           block.group(1))
            copies['lef'] = os.path.join(folder, 'case.lef')
            with open(copies['lef'], 'w') as handle:
                handle.write(text[:block.start()] + moved + text[block.end():])
        elif kind == 'pins_swap' and len(words) == 3:
            rows = read_text(copies['pins']).splitlines()
            found = [index for index, row in enumerate(rows) if row.split(',')[1:2] in ([words[1]], [words[2]])]
            if len(found) != 2:
                raise CheckError(f'{path} line {number}: {words[1]} and {words[2]} are not two rows of the table')
            first, second = (rows[index].split(',') for index in found)
            first[6:8], second[6:8] = second[6:8], first[6:8]
            rows[found[0]], rows[found[1]] = ','.join(first), ','.join(second)
            copies['pins'] = os.path.join(folder, 'case_pins.csv')
            with open(copies['pins'], 'w') as handle:
                handle.write('\n'.join(rows) + '\n')
        elif kind == 'model' and len(words) == 3 and words[1] in CORNERS and words[2] in CORNERS:
            copies[f'model_{words[1]}'] = views[f'model_{words[2]}']
        elif kind == 'sdc_append' and len(words) >= 3 and words[1] in MODES:
            copies[f'sdc_{words[1]}'] = os.path.join(folder, f'case_{words[1]}.sdc')
            with open(copies[f'sdc_{words[1]}'], 'w') as handle:
                handle.write(read_text(views[f'sdc_{words[1]}']) + ' '.join(words[2:]) + '\n')
        else:
            raise CheckError(f'{path} line {number}: cannot read {line!r}')
        print(f'case: {" ".join(words)}')
    return copies


# SECTIONS
def view_paths(folder, name):
    views = {'gds': f'{folder}/{name}.gds', 'lef': f'{folder}/{name}.lef', 'pins': f'{folder}/{name}_pins.csv',
             'netlist': f'{folder}/{name}.v', 'pg_netlist': f'{folder}/{name}.pg.v'}
    for corner in CORNERS:
        views[f'model_{corner}'] = f'{folder}/{name}_{corner}.lib'
        views[f'spef_{corner}'] = f'{folder}/{name}_{corner}.spef'
    for mode in MODES:
        views[f'sdc_{mode}'] = f'{folder}/{name}_{mode}.sdc'
    missing = [path for path in views.values() if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if missing:
        raise CheckError('missing views: ' + ', '.join(missing))
    return views


def check_files(report, views, gds, parasitics):
    misses = []
    if sha256(views['gds']) != sha256(gds):
        misses.append(f'{views["gds"]} differs from {gds}')
    for corner in CORNERS:
        signoff = os.path.join(parasitics, f'{corner}.spef')
        if not os.path.isfile(signoff):
            raise CheckError(f'missing sign-off parasitics {signoff}')
        if sha256(views[f'spef_{corner}']) != sha256(signoff):
            misses.append(f'{views[f"spef_{corner}"]} differs from {signoff}')
    report.verdict('files', misses, f'{len(views)} views, GDS and SPEF equal to those of the database')


# The database and the hand-off views are timed in every corner of the
# functional mode, and at the slow corner in shift mode.
TIMED = [(corner, 'func') for corner in CORNERS] + [(CORNERS[0], 'shift')]


def constraint_files(arguments, mode):
    """The project SDC, then in the functional mode the level's own, as its sign-off reads them."""
    return [arguments.sdc] + (arguments.func_sdc if mode == 'func' else [])


def first_sessions(arguments, views, common):
    sessions = []
    for corner, mode in TIMED:
        sessions.append((f'database_{mode}_{corner}', 'openroad', {
            **common, 'VIEWS_SESSION': 'database', 'VIEWS_CORNER': corner, 'VIEWS_MODE': mode,
            'VIEWS_PERIOD': str(arguments.period), 'VIEWS_DEF': os.path.abspath(arguments.def_file),
            'VIEWS_SPEF': os.path.abspath(os.path.join(arguments.parasitics, f'{corner}.spef')),
            'VIEWS_PROJECT_SDC': ' '.join(os.path.abspath(path) for path in constraint_files(arguments, mode)),
            'VIEWS_RESULT': os.path.abspath(os.path.join(arguments.work, f'database_{mode}_{corner}.txt'))}))
        sessions.append((f'handoff_{mode}_{corner}', 'sta', {
            **common, 'VIEWS_SESSION': 'handoff', 'VIEWS_CORNER': corner, 'VIEWS_TOP': arguments.top,
            'VIEWS_NETLIST': os.path.abspath(views['netlist']), 'VIEWS_SPEF': os.path.abspath(views[f'spef_{corner}']),
            'VIEWS_SDC': os.path.abspath(views[f'sdc_{mode}']),
            'VIEWS_RESULT': os.path.abspath(os.path.join(arguments.work, f'handoff_{mode}_{corner}.txt'))}))
    return sessions


def check_sdc(report, views, results, period, inputs, outputs):
    misses = []
    for mode in MODES:
        misses += check_sdc_text(mode, views[f'sdc_{mode}'], period, inputs, outputs)
    figures = []
    for corner, mode in TIMED:
        label = f'{mode} {corner}'
        handoff = results[f'handoff_{mode}_{corner}']
        loaded = [pin for pin, loads in handoff['unannotated'] if loads > 0]
        if loaded:
            misses.append(f'{label}: {len(loaded)} loaded drivers without parasitics, such as {loaded[0]}')
        differences, timed = compare_slacks(results[f'database_{mode}_{corner}'], handoff,
                                            (inputs | outputs) - {CLOCK_PORT}, label)
        misses += timed
        for side, values in differences.items():
            for difference, port in values:
                if abs(difference) > SDC_TOLERANCE_PS:
                    misses.append(f'{label}: {side} of {port} differs by {difference:+.1f} ps')
        figures.append(f'{label} {spread(differences)}')
    report.verdict('sdc', misses, 'the netlist, SPEF and SDC views stand alone and time the ports as sign-off '
                   f'does within {SDC_TOLERANCE_PS:g} ps')
    for figure in figures:
        print(f'  {figure}')


def check_liberty(report, arguments, views, results, common, tools, compared):
    wrappers = []
    latencies = {}
    for corner in CORNERS:
        reference = results[f'database_func_{corner}']['reference']
        if reference is None:
            raise CheckError(f'the database session at {corner} names no reference register')
        top, verilog, sdc, latencies[corner] = write_wrapper(views[f'model_{corner}'], views['sdc_func'],
                                                             reference, arguments.work, corner)
        wrappers.append((f'wrapper_{corner}', 'sta', {
            **common, 'VIEWS_SESSION': 'wrapper', 'VIEWS_CORNER': corner,
            'VIEWS_MODEL': os.path.abspath(views[f'model_{corner}']), 'VIEWS_WRAPPER': os.path.abspath(verilog),
            'VIEWS_WRAPPER_TOP': top, 'VIEWS_WRAPPER_SDC': os.path.abspath(sdc),
            'VIEWS_RESULT': os.path.abspath(os.path.join(arguments.work, f'wrapper_{corner}.txt'))}))
    results.update(run_sessions(wrappers, tools, arguments.jobs))

    for corner in CORNERS:
        database = results[f'database_func_{corner}']
        differences, misses = compare_slacks(database, results[f'wrapper_{corner}'], compared, corner)
        for side, values in differences.items():
            for difference, port in values:
                if difference > LIBERTY_OPTIMISTIC_PS or difference < -LIBERTY_PESSIMISTIC_PS:
                    misses.append(f'{side} of {port}: the model gives {difference:+.1f} ps against the database')
        report.verdict(f'liberty {corner}', misses, f'{spread(differences)}, within +{LIBERTY_OPTIMISTIC_PS:g} '
                       f'and -{LIBERTY_PESSIMISTIC_PS:g} ps')
        reference, early, late = database['reference']
        print(f'  clock: budgets count from {reference}, reached at {early:.3f} to {late:.3f} ns; the model\'s '
              f'clock tree takes {latencies[corner]["min_clock_tree_path"]:.3f} to '
              f'{latencies[corner]["max_clock_tree_path"]:.3f} ns from an ideal edge at its pin')


# MAIN
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--name', required=True, help='database name, the prefix of its views')
    parser.add_argument('--top', required=True)
    parser.add_argument('--views', required=True, help='folder of the views')
    parser.add_argument('--def', dest='def_file', required=True, help='final DEF of the database')
    parser.add_argument('--gds', required=True, help='final GDS of the database')
    parser.add_argument('--parasitics', required=True, help='folder of the sign-off SPEF files')
    parser.add_argument('--period', required=True, type=float, help='functional period of the database, ns')
    parser.add_argument('--sdc', required=True, help='project constraints')
    parser.add_argument('--func-sdc', action='append', default=[],
                        help='constraints of the level, read after --sdc in the functional mode (repeatable)')
    parser.add_argument('--settings', required=True, help='flow settings')
    parser.add_argument('--pin-order', required=True)
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--cell-lef', required=True)
    parser.add_argument('--platform', required=True)
    parser.add_argument('--pdk', required=True)
    parser.add_argument('--work', required=True, help='folder for the sessions')
    parser.add_argument('--openroad', default='openroad')
    parser.add_argument('--sta', default='sta')
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--case', help='edits applied to copies of the views before the check')
    arguments = parser.parse_args()

    report = Report(arguments.top)
    try:
        views = view_paths(arguments.views, arguments.name)
        for path in [arguments.sdc] + arguments.func_sdc:
            if not os.path.isfile(path):
                raise CheckError(f'no constraints file {path}')
        if arguments.func_sdc:
            print(f'constraints: {arguments.sdc}, then {", ".join(arguments.func_sdc)} in the functional mode')
        shutil.rmtree(arguments.work, ignore_errors=True)
        os.makedirs(arguments.work)
        if arguments.case:
            views = apply_case(arguments.case, views, arguments.work)
        check_files(report, views, arguments.gds, arguments.parasitics)

        settings = tcl_values([arguments.settings, arguments.pin_order],
                              ['track_layers', 'top_supply_layer', 'unused_layers', 'fill_cells', 'pin_layer_south',
                               'pin_layer_west', 'track_pitch_x', 'track_pitch_y'], ['south_pins', 'west_pins'])
        design = read_def(arguments.def_file)
        check_lef(report, read_lef(views['lef']), design, layer_spacings(arguments.tech_lef),
                  settings['track_layers'], settings['top_supply_layer'][0], settings['unused_layers'])
        check_pins(report, read_pin_table(views['pins']), design, settings)
        check_netlists(report, views, design, cells_without_signals(arguments.cell_lef), set(settings['fill_cells']))

        signals = {name: pin for name, pin in design['pins'].items() if pin['use'] == 'SIGNAL'}
        inputs = {name for name, pin in signals.items() if pin['direction'] == 'INPUT'}
        outputs = {name for name, pin in signals.items() if pin['direction'] == 'OUTPUT'}
        common = {'PLATFORM_DIR': arguments.platform, 'PDK': arguments.pdk}
        tools = {'openroad': arguments.openroad, 'sta': arguments.sta,
                 'script': os.path.join(os.path.dirname(os.path.abspath(__file__)), 'views_timing.tcl')}
        results = run_sessions(first_sessions(arguments, views, common), tools, arguments.jobs)
        check_sdc(report, views, results, arguments.period, inputs, outputs)
        check_liberty(report, arguments, views, results, common, tools, (inputs | outputs) - {CLOCK_PORT, RESET_PORT})
    except Exception as error:  # a check that cannot run must not pass
        print(f'VIEWS CHECK ERROR: {type(error).__name__}: {error}')
        return 2

    if report.failed:
        print(f'VIEWS CHECK FAIL: {arguments.name}: {", ".join(report.failed)}')
        return 1
    print(f'VIEWS CHECK PASS: {arguments.name}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
