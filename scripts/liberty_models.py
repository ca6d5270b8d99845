#!/usr/bin/env python3
"""Write Verilog models of standard cells from the functions in a Liberty file."""

import argparse
import json
import re
import sys

# LIBERTY READER
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def first(self, kind):
        found = self.find(kind)
        return found[0] if found else None

    def value(self, name, default=None):
        return self.attributes.get(name, default)


def unquote(text):
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def tokenize(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'\\\s*\n', ' ', text)
    return TOKEN.findall(text)


def parse(text):
    tokens = tokenize(text)
    position = 0
    root = Group('root', [])
    stack = [root]
    while position < len(tokens):
        token = tokens[position]
        if token == '}':
            stack.pop()
            position += 1
            continue
        if token == ';':
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ''
        if following == ':':
            end = position + 2
            while end < len(tokens) and tokens[end] not in (';', '}'):
                end += 1
            value = ' '.join(unquote(item) for item in tokens[position + 2:end])
            stack[-1].attributes[name] = value
            position = end
            continue
        if following == '(':
            end = position + 2
            args = []
            while tokens[end] != ')':
                if tokens[end] != ',':
                    args.append(unquote(tokens[end]))
                end += 1
            end += 1
            if end < len(tokens) and tokens[end] == '{':
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 1
            else:
                stack[-1].attributes.setdefault(name, ' '.join(args))
                position = end
            continue
        raise ValueError(f'unexpected token {token!r} near {" ".join(tokens[position:position + 8])}')
    if len(stack) != 1:
        raise ValueError('unbalanced braces')
    return root


# BOOLEAN FUNCTIONS
# Liberty writes NOT as ! or a trailing ', AND as *, & or a space, OR as + or |,
# and XOR as ^.
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'*&+|^()])")


def expression_tokens(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise ValueError(f'cannot read function "{text}"')
        tokens.append(match.group(1))
        position = match.end()
    return tokens


def to_verilog(text):
    tokens = expression_tokens(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            return f'~{primary()}'
        if token == '(':
            inner = disjunction()
            if take() != ')':
                raise ValueError(f'unbalanced parentheses in "{text}"')
            result = f'({inner})'
        elif token in ('0', '1'):
            result = f"1'b{token}"
        elif re.match(r'[A-Za-z_]', token):
            result = token
        else:
            raise ValueError(f'unexpected {token!r} in "{text}"')
        while peek() == "'":
            take()
            result = f'~{result}'
        return result

    def starts_operand(token):
        return token is not None and (token in ('!', '(', '0', '1') or re.match(r'[A-Za-z_]', token))

    def exclusive():
        terms = [primary()]
        while peek() == '^':
            take()
            terms.append(primary())
        return ' ^ '.join(terms) if len(terms) == 1 else '(' + ' ^ '.join(terms) + ')'

    def conjunction():
        terms = [exclusive()]
        while peek() in ('*', '&') or starts_operand(peek()):
            if peek() in ('*', '&'):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else '(' + ' & '.join(terms) + ')'

    def disjunction():
        terms = [conjunction()]
        while peek() in ('+', '|'):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else '(' + ' | '.join(terms) + ')'

    result = disjunction()
    if position != len(tokens):
        raise ValueError(f'trailing text in "{text}"')
    return result


def edge_of(expression):
    """Event and active level of a single-pin clear, preset or clock expression."""
    text = expression.replace(' ', '')
    match = re.fullmatch(r"!\(?([A-Za-z_]\w*)\)?|([A-Za-z_]\w*)'", text)
    if match:
        return 'negedge', match.group(1) or match.group(2)
    match = re.fullmatch(r'\(?([A-Za-z_]\w*)\)?', text)
    if match:
        return 'posedge', match.group(1)
    raise ValueError(f'"{expression}" is not a single pin')


# CELL MODELS
class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.group = group
        self.pins = []
        self.direction = {}
        self.function = {}
        self.three_state = {}
        for pin in group.find('pin'):
            direction = pin.value('direction', '')
            if direction == 'internal':
                continue
            for name in pin.args:
                self.pins.append(name)
                self.direction[name] = direction
                if pin.value('function') is not None:
                    self.function[name] = pin.value('function')
                elif pin.value('state_function') is not None:
                    self.function[name] = pin.value('state_function')
                if pin.value('three_state') is not None:
                    self.three_state[name] = pin.value('three_state')
        self.flop = group.first('ff')
        self.latch = group.first('latch')
        self.gating = group.value('clock_gating_integrated_cell')

    def kind(self):
        if self.gating:
            return 'clock_gate'
        if self.flop:
            return 'flop'
        if self.latch:
            return 'latch'
        if any(self.direction[pin] == 'output' and pin in self.function for pin in self.pins):
            return 'logic'
        return 'empty'

    def header(self, lines):
        lines.append(f'module {self.name} ({", ".join(self.pins)});')
        for pin in self.pins:
            lines.append(f'  {self.direction[pin]} {pin};')

    def state_outputs(self, lines, names, clock_to_q):
        state_names = set(names)
        delay = f' #{clock_to_q:g}' if clock_to_q > 0 else ''
        for pin in self.pins:
            if self.direction[pin] != 'output' or pin not in self.function:
                continue
            function = self.function[pin].strip()
            if function in state_names:
                lines.append(f'  assign{delay} {pin} = {function};')
            else:
                lines.append(f'  assign {pin} = {to_verilog(function)};')

    def storage(self, lines, group):
        names = group.args
        for name in names:
            lines.append(f'  reg {name};')
        return names

    def clear_preset(self, group, names):
        """Statements for clear, preset and both, in that order of precedence."""
        clear = group.value('clear')
        preset = group.value('preset')
        statements = []
        both = {'L': "1'b0", 'H': "1'b1", 'N': None, 'T': None, 'X': "1'bx"}
        if clear and preset:
            first = both.get(unquote(group.value('clear_preset_var1', 'L')), "1'bx")
            second = both.get(unquote(group.value('clear_preset_var2', 'L')), "1'bx")
            condition = f'{to_verilog(clear)} & {to_verilog(preset)}'
            values = [first, second]
            statements.append((condition, [(names[index], values[index]) for index in range(len(names))]))
        if clear:
            statements.append((to_verilog(clear), [(names[0], "1'b0")] + [(name, "1'b1") for name in names[1:]]))
        if preset:
            statements.append((to_verilog(preset), [(names[0], "1'b1")] + [(name, "1'b0") for name in names[1:]]))
        return statements, [expression for expression in (clear, preset) if expression]

    def flop_model(self, lines, clock_to_q):
        names = self.storage(lines, self.flop)
        statements, asynchronous = self.clear_preset(self.flop, names)
        events = [' '.join(edge_of(self.flop.value('clocked_on')))]
        events += [' '.join(edge_of(expression)) for expression in asynchronous]
        next_state = to_verilog(self.flop.value('next_state'))
        lines.append(f'  always @({" or ".join(events)}) begin')
        keyword = 'if'
        for condition, assignments in statements:
            lines.append(f'    {keyword} ({condition}) begin')
            for name, value in assignments:
                lines.append(f'      {name} <= {value};')
            lines.append('    end')
            keyword = 'else if'
        body = [f'{names[0]} <= {next_state};'] + [f'{name} <= ~({next_state});' for name in names[1:]]
        if statements:
            lines.append('    else begin')
            lines.extend(f'      {statement}' for statement in body)
            lines.append('    end')
        else:
            lines.extend(f'    {statement}' for statement in body)
        lines.append('  end')
        self.state_outputs(lines, names, clock_to_q)

    def latch_model(self, lines, clock_to_q):
        names = self.storage(lines, self.latch)
        statements, _ = self.clear_preset(self.latch, names)
        enable = to_verilog(self.latch.value('enable'))
        data = to_verilog(self.latch.value('data_in'))
        lines.append('  always @* begin')
        keyword = 'if'
        for condition, assignments in statements:
            lines.append(f'    {keyword} ({condition}) begin')
            for name, value in assignments:
                lines.append(f'      {name} = {value};')
            lines.append('    end')
            keyword = 'else if'
        lines.append(f'    {keyword} ({enable}) begin')
        lines.append(f'      {names[0]} = {data};')
        for name in names[1:]:
            lines.append(f'      {name} = ~({data});')
        lines.append('    end')
        lines.append('  end')
        self.state_outputs(lines, names, clock_to_q)

    def gate_model(self, lines):
        # The statetable is not read: the integrated gate type fixes the
        # latch, and the pin attributes name clock, enable, test and output.
        roles = {}
        for pin in self.group.find('pin'):
            for role in ('clock_gate_clock_pin', 'clock_gate_enable_pin', 'clock_gate_test_pin',
                         'clock_gate_out_pin'):
                if unquote(pin.value(role, 'false')) == 'true':
                    roles[role] = pin.args[0]
        style = self.gating
        if not style.startswith('latch_posedge') or 'clock_gate_clock_pin' not in roles \
                or 'clock_gate_out_pin' not in roles or 'clock_gate_enable_pin' not in roles:
            raise ValueError(f'clock gate style {style} is not modelled')
        clock = roles['clock_gate_clock_pin']
        enable = roles['clock_gate_enable_pin']
        test = roles.get('clock_gate_test_pin')
        latched = enable
        if test and not style.endswith('postcontrol'):
            latched = f'{enable} | {test}'
        lines.append('  reg enable_latched;')
        lines.append(f'  always @* if (!{clock}) enable_latched = {latched};')
        gate = 'enable_latched'
        if test and style.endswith('postcontrol'):
            gate = f'(enable_latched | {test})'
        lines.append(f'  assign {roles["clock_gate_out_pin"]} = {clock} & {gate};')

    def logic_model(self, lines):
        for pin in self.pins:
            if self.direction[pin] != 'output' or pin not in self.function:
                continue
            value = to_verilog(self.function[pin])
            if pin in self.three_state:
                value = f"{to_verilog(self.three_state[pin])} ? 1'bz : {value}"
            lines.append(f'  assign {pin} = {value};')

    def model(self, clock_to_q):
        lines = []
        self.header(lines)
        kind = self.kind()
        if kind == 'clock_gate':
            self.gate_model(lines)
        elif kind == 'flop':
            self.flop_model(lines, clock_to_q)
        elif kind == 'latch':
            self.latch_model(lines, clock_to_q)
        elif kind == 'logic':
            self.logic_model(lines)
        lines.append('endmodule')
        return '\n'.join(lines) + '\n'

    def summary(self):
        return {
            'kind': self.kind(),
            'pins': {pin: self.direction[pin] for pin in self.pins},
            'functions': {pin: self.function[pin] for pin in self.function},
        }


def read_cells(path):
    with open(path) as handle:
        root = parse(handle.read())
    library = root.first('library')
    if library is None:
        raise ValueError(f'{path} holds no library group')
    return [Cell(group) for group in library.find('cell')]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('liberty', help='Liberty file of the cell library')
    parser.add_argument('-o', '--output', required=True, help='Verilog file to write')
    parser.add_argument('--pins', help='JSON file of each cell kind, pin directions and functions')
    parser.add_argument('--clock-to-q', type=float, default=0.0,
                        help='delay of flop and latch outputs, in the time unit of the models')
    parser.add_argument('--timescale', default='1ns/1ps')
    arguments = parser.parse_args()

    try:
        cells = read_cells(arguments.liberty)
    except (OSError, ValueError) as error:
        print(f'liberty_models: {error}', file=sys.stderr)
        return 1

    models = [f'`timescale {arguments.timescale}\n']
    summaries = {}
    skipped = []
    for cell in cells:
        try:
            models.append(cell.model(arguments.clock_to_q))
            summaries[cell.name] = cell.summary()
        except ValueError as error:
            skipped.append(f'{cell.name}: {error}')
    with open(arguments.output, 'w') as handle:
        handle.write('\n'.join(models))
    if arguments.pins:
        with open(arguments.pins, 'w') as handle:
            json.dump(summaries, handle, indent=1, sort_keys=True)

    kinds = {}
    for summary in summaries.values():
        kinds[summary['kind']] = kinds.get(summary['kind'], 0) + 1
    print(f'liberty_models: {len(summaries)} cells written to {arguments.output} '
          + ', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items())))
    for line in skipped:
        print(f'liberty_models: left out {line}', file=sys.stderr)
    return 0


if __name__ == '__main__':
    sys.exit(main())
