"""Routed netlist of the compact derivative, read and written pin by pin."""

import re

IDENTIFIER = re.compile(r'[A-Za-z_][A-Za-z0-9_$]*$')
NET = r'\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?'
CONNECTION = re.compile(r'\.([A-Za-z_][A-Za-z0-9_]*)\(\s*(' + NET + r'|\{[^}]*\}|)\s*\)')
INSTANCE = re.compile(r'\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$', re.S)
DECLARATION = re.compile(r'\s*(input|output|inout|wire)\s+(\[\d+:\d+\]\s+)?(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*$', re.S)


class NetlistError(Exception):
    pass


def plain(token):
    token = token.strip()
    return token[1:] if token.startswith('\\') else token


def written(name, bits):
    """The Verilog spelling of a net or instance name."""
    if IDENTIFIER.match(name) or name in bits:
        return name
    return '\\' + name + ' '


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as source:
            self.text = source.read()
        self.instances = {}
        self.order = []
        self.spans = {}
        self.declared = set()
        self.bits = set()
        self.last_wire_end = None
        self._parse()

    def _parse(self):
        body = re.search(r'\bmodule\s+\S+\s*\((.*?)\);(.*)\bendmodule\b', self.text, re.S)
        if not body:
            raise NetlistError(f'{self.path}: no module')
        start = body.start(2)
        position = start
        for match in re.finditer(r'[^;]*;', body.group(2), re.S):
            statement = match.group(0)[:-1]
            begin = start + match.start()
            end = start + match.end()
            position = end
            if not statement.strip() or statement.strip().startswith('//'):
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, width, name = declaration.groups()
                name = plain(name)
                if width:
                    high, low = map(int, re.findall(r'\d+', width))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.bits.add(f'{name}[{bit}]')
                        self.declared.add(f'{name}[{bit}]')
                else:
                    self.declared.add(name)
                if kind == 'wire':
                    self.last_wire_end = end
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                line = self.text.count('\n', 0, begin) + 1
                raise NetlistError(f'{self.path}:{line}: unparsed statement: {statement.strip()[:80]}')
            master, name, connections = instance.groups()
            name = plain(name)
            pins = {}
            rest = CONNECTION.sub('', connections)
            if rest.replace(',', '').strip():
                line = self.text.count('\n', 0, begin) + 1
                raise NetlistError(f'{self.path}:{line}: unparsed connection of {name}: {rest.strip()[:80]}')
            for pin, net in CONNECTION.findall(connections):
                if net.startswith('{'):
                    members = [member.strip() for member in net[1:-1].split(',')]
                    if not all(re.fullmatch(r'\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?', member) for member in members):
                        raise NetlistError(f'{self.path}: unparsed bus of {name}/{pin}: {net[:80]}')
                    for bit, member in enumerate(reversed(members)):
                        pins[f'{pin}[{bit}]'] = plain(member)
                    continue
                if pin in pins:
                    raise NetlistError(f'{self.path}: pin {name}/{pin} connected twice')
                pins[pin] = plain(net) if net.strip() else None
            if name in self.instances:
                raise NetlistError(f'{self.path}: instance {name} declared twice')
            self.instances[name] = {'master': master, 'pins': {p: n for p, n in pins.items() if n}}
            self.order.append(name)
            self.spans[name] = (begin, end)
        if position == start:
            raise NetlistError(f'{self.path}: empty module')

    def loads(self):
        """Net to the instance pins on it."""
        table = {}
        for name, instance in self.instances.items():
            for pin, net in instance['pins'].items():
                table.setdefault(net, []).append((name, pin))
        return table

    def write(self, path, changed, new_nets):
        """Writes a copy with the pins of the changed instances rewritten."""
        pieces = []
        position = 0
        edits = []
        for name in changed:
            begin, end = self.spans[name]
            instance = self.instances[name]
            groups = {}
            for pin, net in instance['pins'].items():
                bus = re.fullmatch(r'(\w+)\[(\d+)\]', pin)
                if bus:
                    groups.setdefault(bus.group(1), {})[int(bus.group(2))] = net
                else:
                    groups[pin] = net
            connections = []
            for pin, net in groups.items():
                if isinstance(net, dict):
                    if sorted(net) != list(range(len(net))):
                        raise NetlistError(f'{self.path}: bus {name}/{pin} left with gaps')
                    net = '{' + ',\n    '.join(written(net[bit], self.bits) for bit in reversed(range(len(net)))) + '}'
                    connections.append(f'.{pin}({net})')
                else:
                    connections.append(f'.{pin}({written(net, self.bits)})')
            connections = ',\n    '.join(connections)
            edits.append((begin, end, f'\n {instance["master"]} {written(name, self.bits)} ({connections});'))
        if new_nets:
            if self.last_wire_end is None:
                raise NetlistError(f'{self.path}: no wire declaration to add nets after')
            declarations = ''.join(f'\n wire {written(net, self.bits)};' for net in sorted(new_nets))
            edits.append((self.last_wire_end, self.last_wire_end, declarations))
        for begin, end, text in sorted(edits):
            pieces.append(self.text[position:begin])
            pieces.append(text)
            position = end
        pieces.append(self.text[position:])
        with open(path, 'w') as out:
            out.write(''.join(pieces))
