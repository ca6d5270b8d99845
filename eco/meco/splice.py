"""The released DEF with the patch's connections and the router's branches.

Every net keeps its released wiring statement for statement, except that a
pin that leaves a net takes the wires that only led to it. A net that takes
a new load gets its branches' wiring, less any piece that its released wires
already cover. New wiring may lie on Metal1 to Metal3 and Via1 and Via2
only."""

import argparse
import json
import re
import sys

import def_wires

ALLOWED = {"Metal1", "Via1", "Metal2", "Via2", "Metal3"}


def subtract(rect, cutters):
    """Parts of rect (x1, y1, x2, y2) that no cutter covers."""
    pieces = [rect]
    for cutter in cutters:
        remaining = []
        for x1, y1, x2, y2 in pieces:
            cx1, cy1, cx2, cy2 = cutter
            if cx1 >= x2 or cx2 <= x1 or cy1 >= y2 or cy2 <= y1:
                remaining.append((x1, y1, x2, y2))
                continue
            if y1 < cy1:
                remaining.append((x1, y1, x2, cy1))
            if cy2 < y2:
                remaining.append((x1, cy2, x2, y2))
            top, bottom = max(y1, cy1), min(y2, cy2)
            if x1 < cx1:
                remaining.append((x1, top, cx1, bottom))
            if cx2 < x2:
                remaining.append((cx2, top, x2, bottom))
        pieces = remaining
        if not pieces:
            break
    return pieces


def covered(shapes, by):
    layers = {}
    for layer, *box in by:
        layers.setdefault(layer, []).append(tuple(box))
    return all(not subtract(tuple(box), layers.get(layer, [])) for layer, *box in shapes)


def connected(statements, pins, widths, vias):
    """Whether the pins are joined by overlapping shapes, and every wire,
    patches included, hangs on them."""
    pieces = [def_wires.statement_shapes(tokens, widths, vias) for tokens in statements] + pins

    def groups(test):
        parent = list(range(len(pieces)))

        def find(index):
            while parent[index] != index:
                parent[index] = parent[parent[index]]
                index = parent[index]
            return index

        for first in range(len(pieces)):
            for second in range(first + 1, len(pieces)):
                if any(test(a, b) for a in pieces[first] for b in pieces[second]):
                    parent[find(first)] = find(second)
        return [find(index) for index in range(len(pieces))]

    strong = groups(def_wires.overlaps)
    pin_groups = {strong[index] for index in range(len(statements), len(pieces))}
    return len(pin_groups) == 1 and len(set(groups(def_wires.touches))) == 1


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the released DEF")
    parser.add_argument("--routed", required=True, help="the router's result on the scratch design")
    parser.add_argument("--connections", required=True)
    parser.add_argument("--pruned", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--wires", required=True, help="table of the wire added per net and layer")
    arguments = parser.parse_args()

    def_text = open(arguments.def_path).read()
    connections = json.load(open(arguments.connections))
    pruned = json.load(open(arguments.pruned))
    widths, vias = def_wires.read_tech(arguments.lef)
    def_wires.read_def_vias(def_text, vias)
    head, nets, tail = def_wires.split_def(def_text)
    _, routed_nets, _ = def_wires.split_def(open(arguments.routed).read())
    routed = {net.name: net for net in routed_nets}

    added = {}
    failures = []

    def new_statements(name, original, routed_names):
        result = []
        for routed_name in routed_names:
            if routed_name not in routed or not routed[routed_name].statements:
                failures.append("%s: no wiring in the router's result" % routed_name)
                continue
            result.extend(routed[routed_name].statements)
        old_shapes = [shape for tokens in original for shape in def_wires.statement_shapes(tokens, widths, vias)]
        pieces = []
        old_cuts = [shape for shape in old_shapes if shape[0].startswith("Via")]
        for tokens in result:
            shapes = def_wires.statement_shapes(tokens, widths, vias)
            if covered(shapes, old_shapes):
                continue
            cuts = [shape for shape in shapes if shape[0].startswith("Via")]
            if cuts and any(def_wires.overlaps(cut, old) for cut in cuts for old in old_cuts):
                # A branch via on a released via of its own net keeps its
                # metal as patches, so no cut is drawn twice.
                x, y = int(tokens[2]), int(tokens[3])
                for layer, x1, y1, x2, y2 in shapes:
                    if layer.startswith("Metal") and not covered([(layer, x1, y1, x2, y2)], old_shapes):
                        pieces.append([layer, "(", str(x), str(y), ")", "RECT", "(", str(x1 - x), str(y1 - y),
                                       str(x2 - x), str(y2 - y), ")"])
                continue
            layers = {shape[0] for shape in shapes}
            if not layers <= ALLOWED:
                failures.append("%s: new wiring on %s" % (name, ", ".join(sorted(layers - ALLOWED))))
            pieces.append(tokens)
            for layer, x1, y1, x2, y2 in shapes:
                if layer.startswith("Metal"):
                    length = max(x2 - x1, y2 - y1) / 1000.0
                    added.setdefault(name, {}).setdefault(layer, 0.0)
                    added[name][layer] += length
                elif layer.startswith("Via"):
                    added.setdefault(name, {}).setdefault(layer, 0)
                    added[name][layer] += 1 if layer in ("Via1", "Via2") else 0
        return pieces

    output = []
    seen = set()
    for net in nets:
        record = connections["nets"].get(net.name)
        if record is None:
            output.append(net)
            continue
        seen.add(net.name)
        leaving = {tuple(pin) for pin in record["leaving"]}
        pins = [pin for pin in net.connections if pin not in leaving] + [tuple(load) for load in record["loads"]]
        statements = pruned.get(net.name, net.statements)
        if record["loads"]:
            branches = ["meco_branch_%d__%s" % (index, net.name) for index in range(len(record["taps"]))]
            statements = statements + new_statements(net.name, statements, branches)
        rest = net.head.split("+", 1)
        attributes = "+" + rest[1] if len(rest) > 1 else ""
        record_head = "    - %s %s %s" % (escape(net.name), " ".join(
            "( %s %s )" % (escape(instance), pin) for instance, pin in pins), attributes.strip())
        output.append(def_wires.Net(net.name, record_head, pins, statements, net.tail))
    for name, record in sorted(connections["nets"].items()):
        if record["existing"]:
            continue
        pins = [tuple(record["driver"])] + [tuple(load) for load in record["loads"]]
        record_head = "    - %s %s + USE SIGNAL" % (escape(name), " ".join(
            "( %s %s )" % (escape(instance), pin) for instance, pin in pins))
        output.append(def_wires.Net(name, record_head, pins, new_statements(name, [], [name]), ""))
    # Every net of the change is one piece: all its pins and every wire.
    components = def_wires.read_components(def_text)
    macros = def_wires.read_macro_pins(arguments.lef)
    for net in output:
        if net.name in connections["nets"]:
            pins = [def_wires.pin_rects(components, macros, *pin) for pin in net.connections]
            if not connected(net.statements, pins, widths, vias):
                failures.append("%s: its pins and wires are not one piece" % net.name)
    missing = [name for name, record in connections["nets"].items() if record["existing"] and name not in seen]
    failures.extend("%s: not in the released DEF" % name for name in missing)
    if failures:
        for failure in failures:
            print("splice: " + failure)
        return 1

    count_line = "NETS %d ;\n" % len(output)
    with open(arguments.out, "w") as handle:
        handle.write(head)
        handle.write(count_line)
        for net in output:
            if net.name in seen or net.name in connections["nets"]:
                handle.write(net.text())
            else:
                handle.write(net.original)
        handle.write(tail)
    with open(arguments.wires, "w") as handle:
        handle.write("# Generated by eco/meco/splice.py: wire added per net, um per metal and cuts per via layer\n")
        handle.write("net\tMetal1\tMetal2\tMetal3\tVia1\tVia2\n")
        for name in sorted(added):
            row = added[name]
            handle.write("%s\t%.1f\t%.1f\t%.1f\t%d\t%d\n" % (name, row.get("Metal1", 0.0), row.get("Metal2", 0.0),
                                                           row.get("Metal3", 0.0), row.get("Via1", 0),
                                                           row.get("Via2", 0)))
    print("splice: %d nets changed, %d new" % (len(seen), len([r for r in connections["nets"].values()
                                                                if not r["existing"]])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
