#!/usr/bin/env python3
"""Spread the net activity of a simulation onto the cell pins of a flat netlist."""

import argparse
import re
import sys

# NETLIST
# A flat gate-level module: declarations, then one statement per cell with
# named connections to scalar nets, bits of port buses or concatenations.
NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                           re.S)
DECLARATIONS = {'input', 'output', 'inout', 'wire', 'supply0', 'supply1', 'assign'}


def identifier(token):
    return token[1:] if token.startswith('\\') else token


class NetlistError(Exception):
    pass


class Tokens:
    def __init__(self, text):
        self.items = [token for token in NETLIST_TOKEN.findall(text) if not token.startswith(('//', '/*'))]
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            context = ' '.join(self.items[max(0, self.position - 6):self.position + 6])
            raise NetlistError(f'expected {expected or "more text"}, found {token!r} near: {context}')
        self.position += 1
        return token


def connection(tokens):
    """Nets of one connection, most significant bit first; None for a constant bit."""
    token = tokens.peek()
    if token == ')':
        return []
    if token == '{':
        tokens.take('{')
        nets = connection(tokens)
        while tokens.peek() == ',':
            tokens.take(',')
            nets += connection(tokens)
        tokens.take('}')
        return nets
    token = tokens.take()
    if "'" in token:
        width = int(token.split("'")[0])
        return [None] * width
    name = identifier(token)
    if tokens.peek() == '[':
        tokens.take('[')
        bit = tokens.take()
        tokens.take(']')
        name = f'{name}[{bit}]'
    return [name]


def read_netlist(path):
    with open(path) as handle:
        tokens = Tokens(handle.read())
    top = None
    ports = []
    cells = []
    while tokens.peek() is not None:
        token = tokens.take()
        if token == 'module':
            if top is not None:
                raise NetlistError(f'{path}: more than one module, the netlist must be flat')
            top = identifier(tokens.take())
            while tokens.take() != ';':
                pass
        elif token == 'endmodule':
            continue
        elif token in DECLARATIONS:
            words = []
            while tokens.peek() != ';':
                words.append(tokens.take())
            tokens.take(';')
            if token == 'assign':
                raise NetlistError(f'{path}: assign statements are not supported: assign {" ".join(words)}')
            if token in ('input', 'output', 'inout'):
                width = None
                if words and words[0] == '[':
                    width = (int(words[1]), int(words[3]))
                    words = words[5:]
                for word in words:
                    if word == ',':
                        continue
                    name = identifier(word)
                    if width is None:
                        ports.append(name)
                    else:
                        step = -1 if width[0] >= width[1] else 1
                        ports += [f'{name}[{bit}]' for bit in range(width[0], width[1] + step, step)]
        else:
            master = token
            if tokens.peek() == '#':
                raise NetlistError(f'{path}: parameters on instance of {master} are not supported')
            name = identifier(tokens.take())
            tokens.take('(')
            pins = []
            while tokens.peek() != ')':
                tokens.take('.')
                pin = tokens.take()
                tokens.take('(')
                nets = connection(tokens)
                tokens.take(')')
                if len(nets) == 1:
                    pins.append((pin, nets[0]))
                else:
                    pins += [(f'{pin}[{len(nets) - 1 - bit}]', net) for bit, net in enumerate(nets)]
                if tokens.peek() == ',':
                    tokens.take(',')
            tokens.take(')')
            tokens.take(';')
            cells.append((master, name, pins))
    if top is None:
        raise NetlistError(f'{path}: no module')
    return top, ports, cells


# SAIF
SAIF_TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


def read_activity(path, scope):
    """Header and per-net state times of the nets directly inside the scope."""
    with open(path) as handle:
        tokens = SAIF_TOKEN.findall(handle.read())
    header = {}
    nets = {}
    path_now = []
    found = False
    position = 0
    # Each open group is kept as its keyword; an instance also pushes its name.
    stack = []
    tokens.append(None)
    while tokens[position] is not None:
        token = tokens[position]
        if token == '(':
            keyword = tokens[position + 1]
            if keyword in ('TIMESCALE', 'DURATION', 'DIVIDER'):
                end = tokens.index(')', position)
                header[keyword] = tokens[position + 2:end]
                position = end + 1
                continue
            if keyword == 'INSTANCE':
                name = tokens[position + 2] or ''
                if name.startswith('"'):
                    name = tokens[position + 3] or ''
                    position += 1
                path_now.append(unescape(name))
                stack.append('INSTANCE')
                position += 3
                continue
            if keyword == 'NET' and path_now == scope:
                found = True
                stack.append('NET')
                position += 2
                while tokens[position] == '(':
                    name = unescape(tokens[position + 1] or '')
                    position += 2
                    states = {}
                    while tokens[position] == '(':
                        entry = tokens[position + 1:position + 4]
                        if len(entry) < 3 or entry[2] != ')' or not (entry[1] or '').isdigit():
                            raise ValueError(f'{path}: unreadable state of net {name}')
                        states[entry[0]] = int(entry[1])
                        position += 4
                    if tokens[position] != ')':
                        raise ValueError(f'{path}: unreadable entry of net {name}')
                    position += 1
                    nets[name] = states
                continue
            stack.append(keyword)
            position += 1
            continue
        if token == ')':
            if not stack:
                raise ValueError(f'{path}: unbalanced parentheses')
            if stack.pop() == 'INSTANCE':
                path_now.pop()
            position += 1
            continue
        position += 1
    if stack:
        raise ValueError(f'{path}: the file ends inside {len(stack)} open groups')
    if not found:
        raise ValueError(f'{path}: no nets in scope {"/".join(scope)}')
    for keyword in ('TIMESCALE', 'DURATION'):
        if keyword not in header:
            raise ValueError(f'{path}: no {keyword}')
    return header, nets


# OUTPUT
# The reader of the power tool takes an instance name as the layout stores it,
# with bus brackets escaped, and unescapes pin names itself. It reads a name
# as one word of letters, digits and _$.[] only.
READABLE_NAME = re.compile(r'[A-Za-z_][A-Za-z0-9_$.\[\]]*')


def instance_name(name):
    return re.sub(r'([\[\]])', r'\\\1', name)


def pin_name(name):
    return re.sub(r'([^A-Za-z0-9_])', r'\\\1', name)


def states_text(states):
    return ' '.join(f'({key} {states[key]})' for key in ('T0', 'T1', 'TX', 'TZ', 'TB', 'TC', 'IG') if key in states)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('activity', help='SAIF with the nets of the design under the scope')
    parser.add_argument('--scope', required=True, help='instance path of the design, such as tb/dut')
    parser.add_argument('-o', '--output', required=True)
    arguments = parser.parse_args()

    scope = arguments.scope.split('/')
    try:
        top, ports, cells = read_netlist(arguments.netlist)
        header, nets = read_activity(arguments.activity, scope)
    except (OSError, ValueError, NetlistError) as error:
        sys.exit(f'saif_pins: {error}')
    except IndexError:
        sys.exit(f'saif_pins: {arguments.activity} ends inside an entry')

    # A name with a slash or other punctuation would lose its pins unseen.
    unreadable = [name for master, name, connections in cells if not READABLE_NAME.fullmatch(name)]
    if unreadable:
        sys.exit(f'saif_pins: {len(unreadable)} instance names the power tool cannot read, such as {unreadable[0]}')

    pins = 0
    missing = 0
    with open(arguments.output, 'w') as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n')
        out.write(f'(DESIGN "{top}")\n(PROGRAM_NAME "saif_pins")\n(DIVIDER / )\n')
        out.write(f'(TIMESCALE {" ".join(header["TIMESCALE"])})\n(DURATION {" ".join(header["DURATION"])})\n')
        for level in scope:
            out.write(f'(INSTANCE {instance_name(level)}\n')
        # The reader refuses an empty NET group.
        lines = []
        for port in ports:
            pins += 1
            if port in nets:
                lines.append(f'({pin_name(port)} {states_text(nets[port])})\n')
            else:
                missing += 1
        if lines:
            out.write(f'(NET\n{"".join(lines)})\n')
        for master, name, connections in cells:
            lines = []
            for pin, net in connections:
                if net is None:
                    continue
                pins += 1
                if net in nets:
                    lines.append(f'({pin_name(pin)} {states_text(nets[net])})\n')
                else:
                    missing += 1
            if lines:
                out.write(f'(INSTANCE {instance_name(name)}\n(NET\n{"".join(lines)}))\n')
        out.write(')' * len(scope) + '\n)\n')
    print(f'saif_pins: {len(cells)} cells, {pins} connected pins, {missing} on nets without activity, '
          f'{len(nets)} nets in {arguments.activity}')


if __name__ == '__main__':
    main()
