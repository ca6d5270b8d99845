#!/usr/bin/env python3

import argparse
import bisect
import os
import re
import sys
import traceback
from collections import Counter

# Exit codes: the ECO breaks a rule, and a check that could not run.
FAULT = 1
CANNOT_RUN = 2

# CELL CLASSES
# Fill and decap cells are left out on both sides, because the ECO refills
# the rows. Antenna diodes are counted like any other standard cell, because
# they sit on signal nets and a change to them is a change of the netlist.
FILL = re.compile(r'sg13g2_(fill|decap)_')
SRAM = re.compile(r'RM_IHPSG13_')
STANDARD = re.compile(r'sg13g2_')

# Clock-tree cells and the pins the clock passes through
TREE_CELLS = (
    (re.compile(r'sg13g2_buf_\d+$'), 'A', 'X'),
    (re.compile(r'sg13g2_inv_\d+$'), 'A', 'Y'),
    (re.compile(r'sg13g2_dlygate4sd\d_\d+$'), 'A', 'X'),
    (re.compile(r'sg13g2_s?lgcp_\d+$'), 'CLK', 'GCLK'),
)

ORIENTS = {'N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW'}
SECTION_HEAD = re.compile(r'\s*([A-Z]+)\s+(\d+)\s*;\s*$')
QUOTED_TOKENS = re.compile(r'"(?:[^"\\]|\\.)*"|\S+')
VIA_NAME = re.compile(r'[A-Za-z_]')
SHOWN = 8


class CannotRun(Exception):
    pass


class Statement:
    def __init__(self, path, section, starts, tokens):
        self.path = path
        self.section = section
        self.starts = starts                # (first token, line number) of each line
        self.line = starts[0][1]
        self.tokens = tokens
        self.position = 0

    def error(self, message):
        index = bisect.bisect_right(self.starts, (self.position, float('inf'))) - 1
        line = self.starts[max(index, 0)][1]
        return CannotRun(f'{self.path}:{line}: {self.section}: {message}')

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, what='a value'):
        token = self.peek()
        if token is None or token == ';' or (token == '+' and what != '+'):
            raise self.error(f'expected {what}, found {token!r}')
        self.position += 1
        return token

    def expect(self, word):
        token = self.peek()
        if token != word:
            raise self.error(f'expected {word!r}, found {token!r}')
        self.position += 1

    def number(self):
        token = self.take('a number')
        try:
            return int(token)
        except ValueError:
            try:
                return float(token)
            except ValueError:
                raise self.error(f'expected a number, found {token!r}') from None

    def coordinate(self):
        token = self.peek()
        if token == '*':
            self.position += 1
            return token
        return self.number()

    def at_end(self):
        return self.peek() == ';'


# DEF READER
class Design:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.units = None
        self.components = {}
        self.nets = {}
        self.special_nets = {}
        self.vias = {}


def read_lines(path):
    try:
        with open(path, encoding='utf-8', errors='replace') as stream:
            return stream.read().splitlines()
    except OSError as error:
        raise CannotRun(f'{path}: {error.strerror}') from None


def statements(path, section, lines, start, end):
    tokens = []
    starts = []
    for number in range(start, end):
        line = lines[number]
        words = QUOTED_TOKENS.findall(line) if '"' in line else line.split()
        if not words or words[0].startswith('#'):
            continue
        while words:
            if not tokens and words[0] != '-':
                raise CannotRun(f'{path}:{number + 1}: {section}: unparsed line: {line.strip()[:80]}')
            starts.append((len(tokens), number + 1))
            if ';' in words:
                cut = words.index(';') + 1
                tokens.extend(words[:cut])
                yield Statement(path, section, starts, tokens)
                tokens = []
                starts = []
                words = words[cut:]
            else:
                tokens.extend(words)
                words = []
    if tokens:
        raise CannotRun(f'{path}:{starts[0][1]}: {section}: statement not closed by ";" before END {section}')


def read_def(path, wanted, optional=()):
    lines = read_lines(path)
    design = Design(path)
    found = {}
    number = 0
    while number < len(lines):
        line = lines[number]
        words = line.split()
        if words[:1] == ['DESIGN'] and len(words) >= 2:
            design.name = words[1]
        elif words[:3] == ['UNITS', 'DISTANCE', 'MICRONS'] and len(words) >= 4:
            design.units = words[3]
        elif words[:1] == ['PROPERTYDEFINITIONS']:
            number = section_end(path, lines, number, 'PROPERTYDEFINITIONS')
        else:
            head = SECTION_HEAD.match(line)
            if head and head.group(1) != 'END':
                section = head.group(1)
                end = section_end(path, lines, number, section)
                if section in wanted or section in optional:
                    if section in found:
                        raise CannotRun(f'{path}:{number + 1}: a second {section} section')
                    found[section] = int(head.group(2))
                    parse_section(design, section, lines, number + 1, end, found[section])
                number = end
        number += 1
    for section in wanted:
        if section not in found:
            raise CannotRun(f'{path}: no {section} section')
    if design.name is None or design.units is None:
        raise CannotRun(f'{path}: no DESIGN or UNITS line')
    return design


def section_end(path, lines, start, section):
    closing = 'END ' + section
    for number in range(start + 1, len(lines)):
        if lines[number].strip() == closing:
            return number
    raise CannotRun(f'{path}:{start + 1}: {section} section has no {closing}')


def parse_section(design, section, lines, start, end, declared):
    parsers = {
        'COMPONENTS': (parse_component, design.components),
        'NETS': (parse_net, design.nets),
        'SPECIALNETS': (parse_special_net, design.special_nets),
        'VIAS': (parse_via, design.vias),
    }
    parse, table = parsers[section]
    count = 0
    for statement in statements(design.path, section, lines, start, end):
        statement.expect('-')
        name, value = parse(statement)
        if not statement.at_end():
            raise statement.error(f'unparsed text {statement.peek()!r}')
        if name in table:
            raise statement.error(f'{name} is defined twice')
        table[name] = value
        count += 1
    if count != declared:
        raise CannotRun(f'{design.path}: {section} declares {declared} entries but holds {count}')


# COMPONENTS
class Component:
    __slots__ = ('master', 'place')

    def __init__(self, master, place):
        self.master = master
        self.place = place


def parse_component(statement):
    name = statement.take('an instance name')
    master = statement.take('a master name')
    place = None
    while not statement.at_end():
        statement.expect('+')
        key = statement.take('a keyword')
        if key in ('PLACED', 'FIXED', 'COVER'):
            statement.expect('(')
            x = statement.number()
            y = statement.number()
            statement.expect(')')
            orient = statement.take('an orientation')
            if orient not in ORIENTS:
                raise statement.error(f'unknown orientation {orient!r}')
            place = (x, y, orient)
        elif key == 'UNPLACED':
            place = None
        elif key in ('SOURCE', 'WEIGHT', 'EEQMASTER', 'REGION'):
            statement.take()
        elif key == 'HALO':
            if statement.peek() == 'SOFT':
                statement.take()
            for _ in range(4):
                statement.number()
        elif key == 'ROUTEHALO':
            statement.number()
            statement.take()
            statement.take()
        elif key == 'PROPERTY':
            properties(statement)
        else:
            raise statement.error(f'unknown component keyword {key!r}')
    return name, Component(master, place)


def properties(statement):
    statement.take('a property name')
    statement.take('a property value')
    while statement.peek() not in ('+', ';', None):
        statement.take('a property name')
        statement.take('a property value')


def cell_class(path, name, master):
    if FILL.match(master):
        return 'fill'
    if SRAM.match(master):
        return 'sram'
    if STANDARD.match(master):
        return 'standard'
    raise CannotRun(f'{path}: {name}: master {master} is neither a standard cell nor an SRAM')


# NETS
# Only the connections are kept. The wiring is read through so that a line
# the reader does not understand stops the check instead of being skipped.
NET_VALUES = {'SOURCE', 'FREQUENCY', 'ORIGINAL', 'USE', 'PATTERN', 'ESTCAP', 'WEIGHT',
              'NONDEFAULTRULE', 'XTALK', 'SHIELDNET'}


def connections(statement, special):
    found = []
    while statement.peek() == '(':
        statement.take()
        first = statement.take('an instance or PIN')
        second = statement.take('a pin name')
        if statement.peek() == '+':
            statement.take('+')
            statement.expect('SYNTHESIZED')
        statement.expect(')')
        if first == '*' and not special:
            raise statement.error('"*" connection in a regular net')
        found.append((first, second))
    return found


def parse_net(statement):
    name = statement.take('a net name')
    if name == 'MUSTJOIN':
        raise statement.error('MUSTJOIN nets are not read')
    pins = connections(statement, special=False)
    while not statement.at_end():
        statement.expect('+')
        key = statement.take('a keyword')
        if key in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD'):
            regular_wiring(statement)
        elif key in NET_VALUES:
            statement.take()
        elif key == 'FIXEDBUMP':
            pass
        elif key == 'PROPERTY':
            properties(statement)
        else:
            raise statement.error(f'unknown net keyword {key!r}')
    return name, pins


def regular_wiring(statement):
    while True:
        statement.take('a layer')
        while statement.peek() in ('TAPER', 'TAPERRULE', 'STYLE'):
            if statement.take() != 'TAPER':
                statement.take()
        point(statement)
        while statement.peek() not in ('NEW', '+', ';', None):
            token = statement.peek()
            if token == '(':
                point(statement)
            elif token == 'RECT':
                statement.take()
                statement.expect('(')
                for _ in range(4):
                    statement.number()
                statement.expect(')')
            elif token == 'VIRTUAL':
                statement.take()
                point(statement)
            elif token == 'MASK':
                statement.take()
                statement.take('a mask number')
            else:
                via(statement)
        if statement.peek() != 'NEW':
            return
        statement.take()


def via(statement):
    name = statement.take('a via')
    if not VIA_NAME.match(name):
        raise statement.error(f'expected a via, found {name!r}')
    if statement.peek() in ORIENTS:
        statement.take()


def point(statement):
    statement.expect('(')
    statement.coordinate()
    statement.coordinate()
    if statement.peek() != ')':
        statement.number()
    statement.expect(')')


# SPECIALNETS
# A net becomes its connections, its other keywords and a multiset of wire
# and via segments, so that the order the writer chose does not matter.
SPECIAL_VALUES = {'VOLTAGE', 'SOURCE', 'ORIGINAL', 'USE', 'PATTERN', 'ESTCAP', 'WEIGHT'}
SEGMENT_OPTIONS = ('SHAPE', 'STYLE', 'MASK')


def parse_special_net(statement):
    name = statement.take('a net name')
    pins = connections(statement, special=True)
    keywords = []
    segments = Counter()
    while not statement.at_end():
        statement.expect('+')
        key = statement.take('a keyword')
        if key in ('ROUTED', 'FIXED', 'COVER', 'SHIELD'):
            kind = (key, statement.take('a net name')) if key == 'SHIELD' else (key,)
            special_wiring(statement, kind, segments)
        elif key in ('RECT', 'POLYGON', 'VIA'):
            start = statement.position - 1
            while statement.peek() not in ('+', ';', None):
                statement.take()
            segments[tuple(statement.tokens[start:statement.position])] += 1
        elif key in SPECIAL_VALUES:
            keywords.append((key, statement.take()))
        elif key == 'FIXEDBUMP':
            keywords.append((key,))
        elif key == 'PROPERTY':
            start = statement.position
            properties(statement)
            keywords.append(('PROPERTY',) + tuple(statement.tokens[start:statement.position]))
        else:
            raise statement.error(f'unknown special net keyword {key!r}')
    return name, (tuple(sorted(pins)), tuple(sorted(keywords)), segments)


def special_wiring(statement, kind, segments):
    while True:
        start = statement.position
        statement.take('a layer')
        statement.number()
        while statement.peek() == '+' and statement.peek(1) in SEGMENT_OPTIONS:
            statement.take('+')
            statement.take()
            statement.take()
        while statement.peek() not in ('NEW', '+', ';', None):
            token = statement.peek()
            if token == '(':
                point(statement)
            elif token == 'DO':
                statement.take()
                statement.number()
                statement.expect('BY')
                statement.number()
                statement.expect('STEP')
                statement.number()
                statement.number()
            elif token == 'MASK':
                statement.take()
                statement.take('a mask number')
            else:
                via(statement)
        segments[kind + tuple(statement.tokens[start:statement.position])] += 1
        if statement.peek() != 'NEW':
            return
        statement.take()


# VIAS
def parse_via(statement):
    name = statement.take('a via name')
    start = statement.position
    while not statement.at_end():
        statement.take('+')
    return name, tuple(statement.tokens[start:statement.position])


# CHANGE COUNT
def placed_cells(design, wanted):
    return {name: component for name, component in design.components.items()
            if cell_class(design.path, name, component.master) == wanted}


def changes(before, after):
    found = {}
    for name, component in after.items():
        old = before.get(name)
        if old is None:
            found[name] = 'added'
        elif old.master != component.master:
            found[name] = 'resized'
        elif old.place != component.place:
            found[name] = 'moved'
    for name in before:
        if name not in after:
            found[name] = 'removed'
    return found


def kind_counts(found):
    counts = Counter(found.values())
    return ', '.join(f'{kind} {counts[kind]}' for kind in ('resized', 'moved', 'added', 'removed'))


def place_text(place):
    return 'unplaced' if place is None else f'({place[0]} {place[1]}) {place[2]}'


# SRAM PLACEMENT
def compare_srams(base, eco):
    before = placed_cells(base, 'sram')
    after = placed_cells(eco, 'sram')
    problems = []
    for name, component in sorted(before.items()):
        new = after.get(name)
        if new is None:
            problems.append(f'{name} is missing')
        elif new.master != component.master:
            problems.append(f'{name} changed from {component.master} to {new.master}')
        elif new.place != component.place:
            problems.append(f'{name} moved from {place_text(component.place)} to {place_text(new.place)}')
    for name in sorted(set(after) - set(before)):
        problems.append(f'{name} is new')
    return len(before), problems


# POWER GRID
def compare_power_grid(base, eco):
    problems = []
    for name in sorted(set(base.special_nets) | set(eco.special_nets)):
        if name not in eco.special_nets:
            problems.append(f'{name} is missing')
            continue
        if name not in base.special_nets:
            problems.append(f'{name} is new')
            continue
        old_pins, old_keywords, old_segments = base.special_nets[name]
        new_pins, new_keywords, new_segments = eco.special_nets[name]
        if old_pins != new_pins:
            problems.append(f'{name} connections changed')
        if old_keywords != new_keywords:
            problems.append(f'{name} keywords changed')
        for label, difference in (('removed', old_segments - new_segments),
                                  ('added', new_segments - old_segments)):
            total = sum(difference.values())
            if total:
                example = ' '.join(next(iter(difference)))
                problems.append(f'{name}: {total} wire or via segments {label}, first: {example}')
        for via in sorted(vias_used(new_segments, base.vias, eco.vias)):
            if base.vias.get(via) != eco.vias.get(via):
                problems.append(f'{name}: via {via} is defined differently')
    return problems


def vias_used(segments, *tables):
    names = set()
    for table in tables:
        names.update(table)
    used = set()
    for segment in segments:
        used.update(token for token in segment if token in names)
    return used


# CLOCK TREE
# The tree is every buffer, inverter, delay cell and clock gate reached from
# the clock port through their clock input, with the nets they drive. Every
# other pin on those nets is a sink. Nets are keyed by their driver, so a
# renamed net still matches.
def tree_pins(master):
    for pattern, input_pin, output_pin in TREE_CELLS:
        if pattern.match(master):
            return input_pin, output_pin
    return None


def trace_tree(design, clock):
    nets_of_pins = {}
    for net, pins in design.nets.items():
        for instance, pin in pins:
            if instance != 'PIN' and instance not in design.components:
                raise CannotRun(f'{design.path}: net {net} connects {instance}, which is not a component')
            nets_of_pins[(instance, pin)] = net
    root = nets_of_pins.get(('PIN', clock))
    if root is None:
        raise CannotRun(f'{design.path}: no net on the clock port {clock}')

    cells = {}
    tree_nets = {}
    queue = [(f'PIN {clock}', ('PIN', clock), root)]
    seen = {root}
    while queue:
        key, driver, net = queue.pop()
        pins = design.nets[net]
        tree_nets[key] = frozenset(pin for pin in pins if pin != driver)
        for instance, pin in pins:
            if instance == 'PIN':
                continue
            passing = tree_pins(design.components[instance].master)
            if passing is None or pin != passing[0]:
                continue
            cells[instance] = design.components[instance]
            output = (instance, passing[1])
            next_net = nets_of_pins.get(output)
            if next_net is not None and next_net not in seen:
                seen.add(next_net)
                queue.append((f'{instance}/{passing[1]}', output, next_net))
    return cells, tree_nets


def pin_text(pins):
    return ' '.join(f'{instance}/{pin}' if instance != 'PIN' else f'PIN {pin}' for instance, pin in sorted(pins))


def compare_tree(base, eco, clock):
    old_cells, old_nets = trace_tree(base, clock)
    new_cells, new_nets = trace_tree(eco, clock)
    problems = []
    for name, component in sorted(old_cells.items()):
        new = eco.components.get(name)
        if new is None:
            problems.append(f'{name} ({component.master}) is missing')
        elif new.master != component.master:
            problems.append(f'{name} resized from {component.master} to {new.master}')
        elif new.place != component.place:
            problems.append(f'{name} moved from {place_text(component.place)} to {place_text(new.place)}')
        elif name not in new_cells:
            problems.append(f'{name} is no longer on the clock tree')
    for name in sorted(set(new_cells) - set(old_cells)):
        problems.append(f'{name} ({new_cells[name].master}) is new on the clock tree')
    for key, sinks in sorted(old_nets.items()):
        new = new_nets.get(key)
        if new is None:
            problems.append(f'the net driven by {key} is missing')
        elif new != sinks:
            lost = pin_text(sinks - new) or 'none'
            gained = pin_text(new - sinks) or 'none'
            problems.append(f'the net driven by {key} lost {lost} and gained {gained}')
    for key in sorted(set(new_nets) - set(old_nets)):
        problems.append(f'a new tree net is driven by {key}')
    return len(old_cells), len(old_nets), problems


# REPORT
def show(title, problems):
    for problem in problems[:SHOWN]:
        print(f'{title}: {problem}')
    if len(problems) > SHOWN:
        print(f'{title}: {len(problems) - SHOWN} more')


def write_changes(path, base_cells, last_cells, found):
    with open(path, 'w', encoding='utf-8') as stream:
        stream.write('instance\tchange\tbase master\tbase place\tECO master\tECO place\n')
        for name in sorted(found):
            old = base_cells.get(name)
            new = last_cells.get(name)
            stream.write('\t'.join([
                name, found[name],
                old.master if old else '-', place_text(old.place) if old else '-',
                new.master if new else '-', place_text(new.place) if new else '-']) + '\n')


def check(arguments):
    needed = ('COMPONENTS', 'NETS', 'SPECIALNETS')
    base = read_def(arguments.base, needed, optional=('VIAS',))
    base_cells = placed_cells(base, 'standard')
    if not base_cells:
        raise CannotRun(f'{arguments.base}: no standard cells')
    print(f'base {arguments.base}')
    print(f'base_standard_cells {len(base_cells)} (sg13g2 cells with antenna diodes, without fill and decap)')
    print(f'base_not_counted {len(placed_cells(base, "sram"))} SRAMs, '
          f'{len(placed_cells(base, "fill"))} fill and decap cells')

    # ROUND BY ROUND
    # An instance changed in any round counts once, even when a later round
    # takes the change back.
    chain = list(arguments.rounds or [])
    if not chain or os.path.realpath(chain[-1]) != os.path.realpath(arguments.eco):
        chain.append(arguments.eco)
    changed = {}
    previous_name = 'base'
    previous_cells = base_cells
    eco = None
    for index, path in enumerate(chain):
        last = index == len(chain) - 1
        design = read_def(path, needed, optional=('VIAS',)) if last else read_def(path, ('COMPONENTS',))
        if (design.name, design.units) != (base.name, base.units):
            raise CannotRun(f'{path}: design {design.name} at {design.units} units per micron, '
                            f'the base is {base.name} at {base.units}')
        cells = placed_cells(design, 'standard')
        step = changes(previous_cells, cells)
        label = f'round{index + 1}' if index < len(arguments.rounds or []) else 'final'
        if len(chain) > 1:
            print(f'{label} {path}: {len(step)} changed against {previous_name} ({kind_counts(step)})')
        for name, kind in step.items():
            changed.setdefault(name, kind)
        previous_name = label
        previous_cells = cells
        eco = design

    final = changes(base_cells, previous_cells)
    print(f'eco {arguments.eco}: {len(final)} changed against base ({kind_counts(final)})')
    if len(chain) > 1:
        print(f'{len(changed)} instances changed in at least one of {len(chain)} rounds')
    if arguments.changes_out:
        write_changes(arguments.changes_out, base_cells, previous_cells, changed)
    allowed = int(arguments.limit * len(base_cells) / 100.0 + 1e-9)
    percent = 100.0 * len(changed) / len(base_cells)
    print(f'eco_changes {len(changed)} (limit {allowed}, {arguments.limit}% of {len(base_cells)})')
    print(f'eco_change_percent {percent:.2f}')
    failures = []
    if len(changed) > allowed:
        failures.append(f'change count {len(changed)} ({percent:.2f}%) above the {arguments.limit}% limit')

    # SRAMS, GRID AND TREE
    sram_total, problems = compare_srams(base, eco)
    show('sram', problems)
    print(f'sram_changes {len(problems)} ({sram_total} SRAMs in the base)')
    if problems:
        failures.append('SRAM placement changed')

    problems = compare_power_grid(base, eco)
    show('power grid', problems)
    segments = sum(sum(net[2].values()) for net in base.special_nets.values())
    print(f'power_grid_differences {len(problems)} '
          f'({len(base.special_nets)} special nets, {segments} wire and via segments in the base)')
    if problems:
        failures.append('power grid changed')

    cell_total, net_total, problems = compare_tree(base, eco, arguments.clock)
    show('clock tree', problems)
    print(f'clock_tree_differences {len(problems)} '
          f'({cell_total} cells and {net_total} nets from {arguments.clock} in the base)')
    if problems:
        failures.append('clock tree changed')
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True, help='DEF of the base layout')
    parser.add_argument('--eco', required=True, help='DEF of the last ECO round')
    parser.add_argument('--rounds', nargs='+', help='DEFs of the ECO rounds in order')
    parser.add_argument('--limit', type=float, default=4.0, help='percent of the base standard cells')
    parser.add_argument('--clock', default='clk_core', help='clock port')
    parser.add_argument('--changes-out', help='file for the list of changed instances')
    arguments = parser.parse_args()
    try:
        failures = check(arguments)
    except CannotRun as error:
        print(f'ECO CHANGES FAIL: cannot run: {error}')
        return CANNOT_RUN
    except Exception as error:
        traceback.print_exc()
        print(f'ECO CHANGES FAIL: cannot run: {type(error).__name__}: {error}')
        return CANNOT_RUN
    if failures:
        print('ECO CHANGES FAIL: ' + ', '.join(failures))
        return FAULT
    print('ECO CHANGES PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
