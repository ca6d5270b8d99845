#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys
from collections import defaultdict, deque

LIBERTY_ITEM = re.compile(
    r'/\*.*?\*/'
    r'|"(?:[^"\\]|\\.)*"'
    r'|(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{'
    r'|(\})'
    r'|(\w+)\s*:\s*("[^"]*"|[^;\n]*?)\s*;', re.S)
VERILOG_TOKEN = re.compile(r"\s*(?:\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bodhBODH][\w?]+|\d+)|([()\[\]{}.,:=])|(\S))")
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")
BIT_INDEX = re.compile(r"\[\d+\]$")
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SRAM_PREFIX = "RM_IHPSG13_"
SPARE_PREFIX = "spare_"
TOLERANCE_MW = 0.01


def fail(message):
    sys.exit(f"power_table: {message}")


class Cell:
    def __init__(self):
        self.ports = {}
        self.clocks = set()
        self.functions = {}
        self.kind = None
        self.gate_output = None


# LIBERTY
def clock_names(expression):
    return set(re.findall(r"[A-Za-z_]\w*", expression))


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        stack = []
        cell = None
        port = None
        for item in LIBERTY_ITEM.finditer(text):
            group, argument, close, attribute, value = item.groups()
            if group:
                stack.append(group)
                depth = len(stack)
                if depth == 2 and group == "cell":
                    cell = Cell()
                    cells[argument.strip('"')] = cell
                elif cell and depth == 3 and group in ("pin", "bus"):
                    port = re.sub(r"\[.*\]$", "", argument.strip('"'))
                    cell.ports.setdefault(port, None)
                elif cell and depth == 3 and group in ("ff", "latch"):
                    cell.kind = "flop" if group == "ff" else "latch"
                continue
            if close:
                if len(stack) == 3 and stack[-1] in ("pin", "bus"):
                    port = None
                if len(stack) == 2 and stack[-1] == "cell":
                    cell = None
                if not stack:
                    fail(f"{path}: unbalanced braces")
                stack.pop()
                continue
            if not attribute or not cell or "test_cell" in stack:
                continue
            value = value.strip().strip('"').strip()
            if len(stack) == 2 and attribute == "clock_gating_integrated_cell":
                cell.kind = "gate"
            elif len(stack) == 3 and stack[-1] == "ff" and attribute == "clocked_on":
                cell.clocks |= clock_names(value)
            elif len(stack) == 3 and stack[-1] == "latch" and attribute == "enable":
                cell.clocks |= clock_names(value)
            elif port is not None:
                if attribute == "direction":
                    cell.ports[port] = value
                elif attribute in ("clock", "clock_gate_clock_pin") and value == "true":
                    cell.clocks.add(port)
                elif attribute == "clock_gate_out_pin" and value == "true":
                    cell.gate_output = port
                elif attribute == "function":
                    cell.functions[port] = value
        if stack:
            fail(f"{path}: unbalanced braces")

    for name, cell in cells.items():
        inputs = [port for port, direction in cell.ports.items() if direction == "input"]
        outputs = [port for port, direction in cell.ports.items() if direction == "output"]
        if cell.kind is None and len(inputs) == 1 and len(outputs) == 1:
            function = re.sub(r"[\s()]", "", cell.functions.get(outputs[0], ""))
            if function == inputs[0]:
                cell.kind = "buffer"
            elif function in ("!" + inputs[0], inputs[0] + "'"):
                cell.kind = "inverter"
        if cell.kind == "gate" and cell.gate_output is None:
            fail(f"clock gate {name} has no clock output pin in the Liberty files")
    return cells


# NETLIST
class Statement:
    def __init__(self, text, line, path):
        self.tokens = []
        self.position = 0
        self.line = line
        self.path = path
        for match in VERILOG_TOKEN.finditer(text):
            escaped, name, number, symbol, bad = match.groups()
            if bad:
                self.error(f"unexpected character '{bad}'")
            if escaped:
                self.tokens.append(("name", escaped))
            elif name:
                self.tokens.append(("name", name))
            elif number:
                self.tokens.append(("number", number))
            elif symbol:
                self.tokens.append(("symbol", symbol))

    def error(self, message):
        fail(f"{self.path}:{self.line}: unparsed line ({message})")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self, kind=None, text=None):
        token = self.peek()
        if token[0] is None or (kind and token[0] != kind) or (text and token[1] != text):
            self.error(f"expected {text or kind}, found {token[1]}")
        self.position += 1
        return token[1]

    def accept(self, text):
        if self.peek() == ("symbol", text):
            self.position += 1
            return True
        return False

    def done(self):
        return self.position >= len(self.tokens)

    def range(self):
        if not self.accept("["):
            return None
        high = int(self.take("number"))
        self.take("symbol", ":")
        low = int(self.take("number"))
        self.take("symbol", "]")
        return high, low


def bits(name, span):
    high, low = span
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_expression(statement, buses):
    if statement.accept("{"):
        nets = read_expression(statement, buses)
        while statement.accept(","):
            nets += read_expression(statement, buses)
        statement.take("symbol", "}")
        return nets
    if statement.peek()[0] == "number":
        statement.take()
        return [None]
    name = statement.take("name")
    if statement.accept("["):
        high = int(statement.take("number"))
        if statement.accept(":"):
            low = int(statement.take("number"))
            statement.take("symbol", "]")
            return bits(name, (high, low))
        statement.take("symbol", "]")
        return [f"{name}[{high}]"]
    if name in buses:
        return bits(name, buses[name])
    return [name]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    module = None
    ports = {}
    buses = {}
    aliases = {}
    instances = {}
    line = 1
    ended = False
    for piece in text.split(";"):
        start = line + piece[:len(piece) - len(piece.lstrip())].count("\n")
        line += piece.count("\n")
        statement = Statement(piece, start, path)
        if statement.done():
            continue
        if ended:
            statement.error("text after endmodule")
        keyword = statement.peek()[1]
        if keyword == "endmodule":
            statement.take()
            if not statement.done():
                statement.error("more than one module; a flat netlist is expected")
            ended = True
        elif keyword == "module":
            if module:
                statement.error("second module; a flat netlist is expected")
            statement.take()
            module = statement.take("name")
            statement.take("symbol", "(")
            while not statement.accept(")"):
                statement.take("name")
                statement.accept(",")
        elif keyword in ("input", "output", "inout", "wire"):
            statement.take()
            span = statement.range()
            while True:
                name = statement.take("name")
                if span:
                    buses[name] = span
                if keyword != "wire":
                    for bit in bits(name, span) if span else [name]:
                        ports[bit] = keyword
                if not statement.accept(","):
                    break
        elif keyword == "assign":
            statement.take()
            left = read_expression(statement, buses)
            statement.take("symbol", "=")
            right = read_expression(statement, buses)
            if len(left) != len(right):
                statement.error("assign of unequal widths")
            for target, source in zip(left, right):
                if target is None or source is None:
                    statement.error("assign of a constant")
                aliases[target] = source
        else:
            master = statement.take("name")
            name = statement.take("name")
            statement.take("symbol", "(")
            pins = {}
            if not statement.accept(")"):
                while True:
                    statement.take("symbol", ".")
                    pin = statement.take("name")
                    statement.take("symbol", "(")
                    if statement.accept(")"):
                        pins[pin] = []
                    else:
                        pins[pin] = read_expression(statement, buses)
                        statement.take("symbol", ")")
                    if not statement.accept(","):
                        break
                statement.take("symbol", ")")
            if name in instances:
                statement.error(f"instance {name} appears twice")
            instances[name] = (master, pins, statement.line)
        if not statement.done():
            statement.error(f"unexpected {statement.peek()[1]}")
    if not module or not ended:
        fail(f"{path}: no complete module")

    def resolve(net):
        seen = set()
        while net in aliases:
            if net in seen:
                fail(f"{path}: assign loop through {net}")
            seen.add(net)
            net = aliases[net]
        return net

    for name, (master, pins, where) in instances.items():
        for pin, nets in pins.items():
            pins[pin] = [resolve(net) if net else None for net in nets]
    return module, ports, instances, resolve


def connect(path, ports, instances, library):
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for bit, direction in ports.items():
        if direction == "input":
            drivers[bit].append((None, bit))
        elif direction == "output":
            loads[bit].append((None, bit))
        else:
            fail(f"{path}: inout port {bit}")
    for name, (master, pins, line) in instances.items():
        cell = library.get(master)
        if cell is None:
            fail(f"{path}:{line}: no Liberty cell for {master} ({name})")
        for pin, nets in pins.items():
            if pin not in cell.ports:
                fail(f"{path}:{line}: {master} has no pin {pin} ({name})")
            direction = cell.ports[pin]
            if direction not in ("input", "output"):
                fail(f"{path}:{line}: pin {pin} of {master} has direction {direction}")
            for net in nets:
                if net is None:
                    continue
                (drivers if direction == "output" else loads)[net].append((name, pin))
    return drivers, loads


# CLOCK NETWORK
def trace_clock(port, instances, library, drivers, loads):
    tree = {}
    gates = {}
    sinks = {}
    macro_pins = []
    strays = []
    order = []
    outputs = {}
    queue = deque([(port, None)])
    seen = set()
    while queue:
        net, gate = queue.popleft()
        if net in seen:
            fail(f"clock net {net} is reached twice")
        seen.add(net)
        if len(drivers.get(net, ())) != 1:
            fail(f"clock net {net} has {len(drivers.get(net, ()))} drivers")
        for name, pin in loads.get(net, ()):
            if name is None:
                strays.append((f"port {pin}", net))
                continue
            master, pins, line = instances[name]
            cell = library[master]
            if cell.kind in ("buffer", "inverter"):
                tree[name] = gate
                order.append(name)
                output = [nets[0] for port_name, nets in pins.items()
                          if cell.ports[port_name] == "output" and nets and nets[0]]
                outputs[name] = output[0] if output else None
                if output:
                    queue.append((output[0], gate))
            elif cell.kind == "gate" and pin in cell.clocks:
                gates[name] = gate
                order.append(name)
                output = pins.get(cell.gate_output) or [None]
                outputs[name] = output[0]
                if output[0]:
                    queue.append((output[0], name))
            elif cell.kind in ("flop", "latch") and pin in cell.clocks:
                sinks[name] = (gate, net)
            elif pin in cell.clocks:
                macro_pins.append((name, pin, gate, net))
            else:
                strays.append((f"{name}/{pin} ({master})", net))

    # keep the buffers that lead to a clock pin
    feeding = set()
    for name in reversed(order):
        net = outputs[name]
        for load, pin in loads.get(net, ()) if net else ():
            if load is None:
                continue
            if load in feeding or load in sinks or load in gates:
                feeding.add(name)
                break
            cell = library[instances[load][0]]
            if pin in cell.clocks:
                feeding.add(name)
                break
    idle = sorted(name for name in tree if name not in feeding)
    tree = {name: gate for name, gate in tree.items() if name in feeding}
    return tree, gates, sinks, macro_pins, strays, idle, outputs


def register_group(name):
    if name.startswith(SPARE_PREFIX):
        return "spare flops"
    name = FLOP_SUFFIX.sub("", name)
    name = BIT_INDEX.sub("", name)
    return re.sub(r"_reg$", "", name)


# POWER TABLE
def read_table(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TABLE_HEADER:
            fail(f"{path}:1: header is not {' '.join(TABLE_HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(TABLE_HEADER):
                fail(f"{path}:{number}: unparsed line")
            try:
                values = [float(value) * 1000.0 for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed line")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path}:{number}: unparsed line")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f"{path}: no instances")
    return rows


class Sum:
    def __init__(self):
        self.cells = 0
        self.power = [0.0, 0.0, 0.0, 0.0]

    def add(self, values):
        self.cells += 1
        for index, value in enumerate(values):
            self.power[index] += value

    @property
    def total(self):
        return self.power[3]


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top"


def size_key(master):
    match = re.match(r"(.*?)(\d+)$", master)
    return (match.group(1), -int(match.group(2))) if match else (master, 0)


# OUTPUT
def write_tsv(path, header, rows):
    with open(path, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(format_value(value, 6) for value in row) + "\n")


def format_value(value, places):
    if isinstance(value, float):
        return f"{value:.{places}f}"
    return str(value)


def numeric(value):
    try:
        float(value)
        return True
    except ValueError:
        return False


def markdown(header, rows, places=3):
    right = [bool(rows) and all(numeric(row[index]) for row in rows) for index in range(len(header))]
    lines = ["| " + " | ".join(header) + " |",
             "|" + "|".join("---:" if flag else "---" for flag in right) + "|"]
    for row in rows:
        lines.append("| " + " | ".join(format_value(value, places) for value in row) + " |")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="power of a sign-off instance table by class, unit and register")
    parser.add_argument("--instances", required=True, help="instance power table of the sign-off run (TSV, W)")
    parser.add_argument("--netlist", required=True, help="flat routed Verilog netlist")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files of every master")
    parser.add_argument("--clock", default="clk_core", help="clock port")
    parser.add_argument("--out", required=True)
    parser.add_argument("--groups", type=int, default=30, help="ungated register groups in the summary")
    args = parser.parse_args()

    try:
        table = read_table(args.instances)
        library = read_liberty(args.liberty)
        module, ports, instances, resolve = read_netlist(args.netlist)
    except OSError as error:
        fail(str(error))
    if ports.get(args.clock) != "input":
        fail(f"{args.netlist}: no input port {args.clock}")
    drivers, loads = connect(args.netlist, ports, instances, library)
    tree, gates, sinks, macro_pins, strays, idle, outputs = trace_clock(
        resolve(args.clock), instances, library, drivers, loads)

    # every sequential cell on the clock
    unclocked = [name for name, (master, pins, line) in instances.items()
                 if library[master].kind in ("flop", "latch") and name not in sinks]
    for name in unclocked[:10]:
        master, pins, line = instances[name]
        clock_pins = {pin: nets for pin, nets in pins.items() if pin in library[master].clocks}
        print(f"power_table: {name} ({master}) clock {clock_pins} is not reached from {args.clock}", file=sys.stderr)
    if unclocked:
        fail(f"{len(unclocked)} flops or latches are not clocked from {args.clock}")

    # table against netlist
    absent = defaultdict(Sum)
    for name, (master, values) in table.items():
        if name in instances:
            if instances[name][0] != master:
                fail(f"{name} is {master} in the table and {instances[name][0]} in the netlist")
            continue
        cell = library.get(master)
        if cell is None or any(direction in ("input", "output") for direction in cell.ports.values()):
            fail(f"{name} ({master}) of the table is not in the netlist")
        absent[master].add(values)
    missing = [name for name in instances if name not in table]
    if missing:
        fail(f"{len(missing)} netlist instances have no row in the table, first {missing[0]}")

    # register groups and their leaf drivers
    groups = {}
    leaf_flops = defaultdict(list)
    for name, (gate, net) in sinks.items():
        title = register_group(name)
        group = groups.setdefault(title, {"flops": 0, "power": 0.0, "gates": set(), "unit": unit_of(name),
                                          "own": 0, "own_power": 0.0, "shared": set()})
        group["flops"] += 1
        group["power"] += table[name][1][3]
        group["gates"].add(gate)
        driver = drivers[net][0][0]
        if driver in tree:
            leaf_flops[driver].append(title)
    sram_drivers = set()
    for name, pin, gate, net in macro_pins:
        driver = drivers[net][0][0]
        if driver in tree and driver not in leaf_flops:
            sram_drivers.add(driver)
    for driver, titles in leaf_flops.items():
        others = [load for load, pin in loads[outputs[driver]] if load not in sinks]
        if len(set(titles)) == 1 and not others:
            groups[titles[0]]["own"] += 1
            groups[titles[0]]["own_power"] += table[driver][1][3]
        else:
            for title in set(titles):
                groups[title]["shared"].add(driver)

    # classes
    classes = defaultdict(Sum)
    units = defaultdict(lambda: defaultdict(float))
    unit_cells = defaultdict(int)
    tree_masters = defaultdict(lambda: defaultdict(Sum))
    table_total = 0.0
    for name, (master, values) in table.items():
        table_total += values[3]
        kind = library[master].kind
        unit = unit_of(name)
        if master.startswith(SRAM_PREFIX):
            key = "sram"
        elif kind == "latch":
            key = "latch"
        elif kind == "flop":
            key = "gated" if sinks[name][0] else "ungated"
            if name.startswith(SPARE_PREFIX):
                classes["spare"].add(values)
        elif name in tree:
            key = "tree"
            unit = "clock tree"
            parts = ["all", "leaf" if name in leaf_flops else "upper", "tree_gated" if tree[name] else "tree_free"]
            if name in sram_drivers:
                parts.append("sram_drivers")
            for part in parts:
                classes[part].add(values)
                tree_masters[master][part].add(values)
        elif kind == "gate":
            key = "gate"
        else:
            key = "logic"
        classes[key].add(values)
        units[unit][key] += values[3]
        units[unit]["total"] += values[3]
        unit_cells[unit] += 1

    main_classes = ("sram", "gated", "ungated", "latch", "tree", "gate", "logic")
    class_total = sum(classes[key].total for key in main_classes)
    unit_total = sum(unit["total"] for unit in units.values())
    difference = class_total - table_total
    print(f"power_table: classes {class_total:.4f} mW, units {unit_total:.4f} mW, table {table_total:.4f} mW, "
          f"difference {difference:+.4f} mW")
    if abs(difference) > TOLERANCE_MW:
        fail(f"the classes miss the table's total by {difference:+.4f} mW")
    if abs(unit_total - table_total) > TOLERANCE_MW:
        fail(f"the units miss the table's total by {unit_total - table_total:+.4f} mW")

    # tables
    os.makedirs(args.out, exist_ok=True)

    def share(power):
        return f"{100.0 * power / table_total:.1f}" if table_total else "-"

    class_rows = []
    for label, key, within in (
            ("SRAMs", "sram", ""),
            ("flops behind a clock gate", "gated", ""),
            ("flops without a gate", "ungated", ""),
            ("spare flops", "spare", "flops without a gate"),
            ("latches", "latch", ""),
            ("clock tree", "tree", ""),
            ("leaf drivers", "leaf", "clock tree"),
            ("upper levels", "upper", "clock tree"),
            ("SRAM clock drivers", "sram_drivers", "upper levels"),
            ("below a clock gate", "tree_gated", "clock tree"),
            ("not below a gate", "tree_free", "clock tree"),
            ("clock gates", "gate", ""),
            ("logic", "logic", "")):
        entry = classes[key]
        class_rows.append([label, within, entry.cells] + entry.power + [share(entry.total)])
    totals = [sum(classes[key].power[index] for key in main_classes) for index in range(4)]
    class_rows.append(["total", "", sum(classes[key].cells for key in main_classes)] + totals + [share(totals[3])])
    write_tsv(os.path.join(args.out, "classes.tsv"),
              ["class", "within", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct"],
              class_rows)

    tree_rows = []
    for master in sorted(tree_masters, key=size_key):
        parts = tree_masters[master]
        row = [master]
        for part in ("all", "leaf", "upper", "tree_gated", "tree_free"):
            row += [parts[part].cells, parts[part].total]
        tree_rows.append(row)
    write_tsv(os.path.join(args.out, "clock_tree.tsv"),
              ["cell", "cells", "mw", "leaf_cells", "leaf_mw", "upper_cells", "upper_mw", "below_gate_cells",
               "below_gate_mw", "not_below_gate_cells", "not_below_gate_mw"], tree_rows)

    unit_keys = ["sram", "gated", "ungated", "latch", "gate", "tree", "logic", "total"]
    unit_rows = [[unit, unit_cells[unit]] + [units[unit][key] for key in unit_keys]
                 for unit in sorted(units, key=lambda unit: -units[unit]["total"])]
    write_tsv(os.path.join(args.out, "units.tsv"),
              ["unit", "cells", "srams_mw", "flops_gated_mw", "flops_ungated_mw", "latches_mw", "gates_mw",
               "clock_tree_mw", "logic_mw", "total_mw"], unit_rows)

    group_rows = []
    for title, group in groups.items():
        gated = "no" if group["gates"] == {None} else "yes" if None not in group["gates"] else "partly"
        gate_names = ",".join(sorted(gate for gate in group["gates"] if gate)) or "-"
        group_rows.append([title, group["unit"], group["flops"], gated, gate_names, group["power"],
                           group["own"], group["own_power"], len(group["shared"])])
    order = {"no": 0, "partly": 1, "yes": 2}
    group_rows.sort(key=lambda row: (order[row[3]], -row[5], row[0]))
    write_tsv(os.path.join(args.out, "groups.tsv"),
              ["group", "unit", "flops", "gated", "gate", "flops_mw", "own_leaf_drivers", "own_leaf_mw",
               "shared_leaf_drivers"], group_rows)

    # summary
    ungated = [row for row in group_rows if row[3] != "yes"]
    shown = ungated[:args.groups]
    lines = [
        f"# Power of {module} by class, unit and register", "",
        f"The instance table {args.instances} holds {len(table)} instances with a total of {table_total:.3f} mW. "
        f"The clock is traced from port {args.clock} through the netlist {args.netlist}. "
        f"The classes add up to {class_total:.3f} mW, {difference:+.4f} mW from the table.", "",
        "## Classes", "",
        markdown(["class", "within", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "%"],
                 class_rows), "",
        "A flop is behind a gate when its clock pin is reached from the gate output through buffers and "
        "inverters alone. The clock tree holds every buffer and inverter between the clock port or a gate output "
        "and a clock pin, whatever its name. A leaf driver drives flop clock pins directly.", "",
        "## Clock tree by cell", "",
        markdown(["cell", "cells", "mW", "leaf", "leaf mW", "upper", "upper mW", "below gate", "below gate mW",
                  "not below", "not below mW"], tree_rows), "",
        f"## Ungated register groups, top {len(shown)} of {len(ungated)}", "",
        markdown(["group", "flops", "flops mW", "own leaf drivers", "own leaf mW", "shared leaf drivers"],
                 [[row[0], row[2], row[5], row[6], row[7], row[8]] for row in shown]), "",
        "A group is the flop name without the synthesis cell suffix and the last bit index, so the indices of "
        "generate blocks and arrays stay in it. The spare flops form one group. "
        "Own leaf drivers drive flops of that group alone. Clock pin toggle rates are not in the instance "
        "table, so the clock power of a group is not estimated here.", "",
        "## Units", "",
        markdown(["unit", "cells", "SRAMs", "flops gated", "flops ungated", "latches", "gates", "clock tree",
                  "logic", "total"], unit_rows), "",
        "A unit is the instance name up to its first dot, and figures are in mW. Instances without a dot are "
        "counted as top, and these are the synthesized logic with generated names, fill and the spare cells.", "",
        "## Cells of the table that the netlist leaves out", ""]
    if absent:
        lines += [markdown(["cell", "instances", "mW"],
                           [[master, absent[master].cells, absent[master].total] for master in sorted(absent)]), "",
                  "They are physical cells without signal pins, counted as logic.", ""]
    else:
        lines += ["None.", ""]
    lines += ["## Clock network", "",
              f"- {len(gates)} clock gates, of which {sum(1 for gate in gates.values() if gate)} are below "
              f"another gate.",
              f"- {len(macro_pins)} SRAM clock pins, of which {sum(1 for pin in macro_pins if pin[2])} are below "
              f"a gate."]
    lines += [f"- {name} ({instances[name][0]}) is on the clock network but leads to no clock pin, "
              f"so it is counted as logic." for name in idle]
    lines += [f"- {load} is a load of clock net {net} that is not a clock pin." for load, net in strays]
    lines.append("")
    with open(os.path.join(args.out, "summary.md"), "w") as handle:
        handle.write("\n".join(lines))
    print(f"power_table: {len(table)} instances, {len(groups)} register groups, written to {args.out}")


if __name__ == "__main__":
    main()
