"""Flat gate-level netlists of the kit's cells, and their logic by bit-parallel simulation."""

import re
import sys

import numpy

ONES = numpy.uint64(0xFFFFFFFFFFFFFFFF)


# LIBERTY
def read_liberty(path):
    """Inputs, outputs and output functions of every cell."""
    cells = {}
    cell = pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            cells[cell] = {"inputs": [], "outputs": {}}
            pin = None
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match and cell:
            pin = match.group(1)
            continue
        match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if match and cell and pin:
            if match.group(1) == "input" and pin not in cells[cell]["inputs"]:
                cells[cell]["inputs"].append(pin)
            elif match.group(1) == "output":
                cells[cell]["outputs"].setdefault(pin, None)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin in cells[cell]["outputs"]:
            cells[cell]["outputs"][pin] = match.group(1)
    return cells


def python_function(function):
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


# NETLIST
def unescape(name):
    return name[1:].rstrip() if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.ports = {}
        self.instances = {}
        text = open(path).read()
        body = text[text.index(");") + 2:]
        for match in re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\\\S+ |\w+)\s*;", body, re.M):
            name = unescape(match.group(3))
            if match.group(2):
                high, low = [int(value) for value in re.findall(r"\d+", match.group(2))]
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports["%s[%d]" % (name, bit)] = match.group(1)
            else:
                self.ports[name] = match.group(1)
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);", body, re.M | re.S):
            if match.group(1) in ("wire", "input", "output", "module", "assign"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+ |[\w\[\]']+)?\s*\)", match.group(3)):
                value = pin.group(2)
                if not value:
                    continue
                if value.startswith("{"):
                    bits = [unescape(bit.strip() + " ") for bit in value[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins["%s[%d]" % (pin.group(1), index)] = bit.strip()
                else:
                    pins[pin.group(1)] = unescape(value)
            self.instances[unescape(match.group(2))] = [match.group(1), pins]
        self.index()

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            outputs = self.cells[master]["outputs"] if master in self.cells else {}
            for pin, net in pins.items():
                if pin in outputs or (master not in self.cells and "DOUT" in pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("PORT", port)
            else:
                self.loads.setdefault(port, []).append(("PORT", port))

    def master(self, name):
        return self.instances[name][0]

    def combinational(self, name):
        master = self.instances[name][0]
        if master not in self.cells:
            return False
        functions = self.cells[master]["outputs"].values()
        return all(function and "IQ" not in function and "int_" not in function for function in functions)

    def registers(self):
        return [name for name, (master, pins) in self.instances.items()
                if master in self.cells and any(function and "IQ" in function
                                                for function in self.cells[master]["outputs"].values())]

    # SIMULATION
    def cone_cells(self, nets):
        """Combinational cells in the fan-in of nets, in evaluation order."""
        order = []
        state = {}
        sys.setrecursionlimit(max(100000, sys.getrecursionlimit()))

        def visit(net):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PORT" or not self.combinational(driver[0]):
                return
            name = driver[0]
            if state.get(name):
                return
            state[name] = 1
            master, pins = self.instances[name]
            for pin in self.cells[master]["inputs"]:
                if pin in pins:
                    visit(pins[pin])
            order.append(name)

        for net in nets:
            visit(net)
        return order

    def evaluate(self, nets, source):
        """Values of nets; source(net, driver) gives each net that no combinational cell drives."""
        values = {}
        for name in self.cone_cells(nets):
            master, pins = self.instances[name]
            environment = {}
            for pin in self.cells[master]["inputs"]:
                if pin in pins:
                    net = pins[pin]
                    if net not in values:
                        values[net] = source(net, self.driver.get(net))
                    environment[pin] = values[net]
            for pin, function in self.cells[master]["outputs"].items():
                if pin not in pins:
                    continue
                if function == "0":
                    value = numpy.zeros_like(next(iter(values.values())) if values else source(None, None))
                elif function == "1":
                    value = ~numpy.zeros_like(next(iter(values.values())) if values else source(None, None))
                else:
                    value = eval(python_function(function), {}, environment)
                values[pins[pin]] = value
        for net in nets:
            if net not in values:
                values[net] = source(net, self.driver.get(net))
        return values
