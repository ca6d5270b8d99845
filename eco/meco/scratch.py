"""The design that the router sees for the patch.

Every wire of the released layout near a branch is held as special wiring
without connections, so the router can route around it but never move it. A
pin that leaves a net loses the wires that only led to it first. The branches
are the only regular nets: a new load with the pin of its net where it
branches off, and each new net with its driver and loads."""

import argparse
import json
import re
import sys

import def_wires

WINDOW_MARGIN = 40000  # 40 um around each branch's pins


def window(rects):
    xs = [value for rect in rects for value in (rect[1], rect[3])]
    ys = [value for rect in rects for value in (rect[2], rect[4])]
    return (min(xs) - WINDOW_MARGIN, min(ys) - WINDOW_MARGIN, max(xs) + WINDOW_MARGIN, max(ys) + WINDOW_MARGIN)


def inside(shape, box):
    return shape[1] <= box[2] and box[0] <= shape[3] and shape[2] <= box[3] and box[1] <= shape[4]


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def branches(connections):
    """(name, pins, tap) of every net that the router builds: each new net, and
    for each new load on a released net a branch from the pin or the wire
    piece where it leaves that net. The released net itself stays held, so
    the router can't move it; a wire piece that a branch lands on becomes the
    branch's pin."""
    jobs = []
    for net, record in sorted(connections["nets"].items()):
        if not record["existing"]:
            jobs.append((net, [tuple(record["driver"])] + [tuple(load) for load in record["loads"]], None))
            continue
        for index, tap in enumerate(record.get("taps", [])):
            name = branch_name(net, index)
            if tap["kind"] == "pin":
                jobs.append((name, [tuple(tap["at"]), tuple(tap["load"])], tap))
            else:
                jobs.append((name, [("PIN", name), tuple(tap["load"])], tap))
    return jobs


def branch_name(net, index):
    return "meco_branch_%d__%s" % (index, net)


def pruned_nets(nets, connections, components, macros, widths, vias):
    """Statements of every net that loses a pin, with those pins' branches removed."""
    result = {}
    by_name = {net.name: net for net in nets}
    for name, record in sorted(connections["nets"].items()):
        if not record["existing"] or not record["leaving"]:
            continue
        net = by_name[name]
        statements = net.statements
        leaving = [tuple(pin) for pin in record["leaving"]]
        staying = [pin for pin in net.connections if pin not in leaving]
        for order, pin in enumerate(leaving):
            stay_rects = [rect for other in staying + leaving[order + 1:]
                          for rect in def_wires.pin_rects(components, macros, *other)]
            statements, removed = def_wires.prune_branch(
                statements, def_wires.pin_rects(components, macros, *pin), stay_rects, widths, vias)
            print("scratch: %s loses %s/%s and %d of its wire statements" % (name, pin[0], pin[1], len(removed)))
        result[name] = statements
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--connections", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pruned", required=True, help="JSON of the pruned nets' statements")
    arguments = parser.parse_args()

    def_text = open(arguments.def_path).read()
    connections = json.load(open(arguments.connections))
    components = def_wires.read_components(def_text)
    macros = def_wires.read_macro_pins(arguments.lef)
    widths, vias = def_wires.read_tech(arguments.lef)
    def_wires.read_def_vias(def_text, vias)
    head, nets, tail = def_wires.split_def(def_text)

    pruned = pruned_nets(nets, connections, components, macros, widths, vias)
    json.dump(pruned, open(arguments.pruned, "w"), indent=0)
    jobs = branches(connections)
    boxes = []
    tap_statements = {}
    for name, pins, tap in jobs:
        rects = [rect for pin in pins if pin[0] != "PIN" for rect in def_wires.pin_rects(components, macros, *pin)]
        if tap and tap["kind"] == "wire":
            rects.append(tuple(tap["shape"]))
            net = name.split("__", 1)[1]
            statements = pruned.get(net, next(item for item in nets if item.name == net).statements)
            if tap["tokens"] not in statements:
                raise ValueError("%s: the wire piece it lands on leaves with a pin" % name)
            tap_statements.setdefault(net, []).append(tap["tokens"])
        boxes.append(window(rects))
    taken = {pin for _, pins, _ in jobs for pin in pins}
    leaving_pins = {tuple(pin) for record in connections["nets"].values() for pin in record["leaving"]}

    # HELD WIRES
    held = []
    for net in nets:
        statements = pruned.get(net.name, net.statements)
        shapes = []
        placed = []
        rule = None
        if "NONDEFAULTRULE" in net.tail or "NONDEFAULTRULE" in net.head:
            rule = {"Metal1": 160, "Metal2": 200, "Metal3": 200, "Metal4": 200, "Metal5": 200}
        for tokens in statements:
            if tokens in tap_statements.get(net.name, []):
                continue
            via_list = []
            for shape in def_wires.statement_shapes(tokens, widths, vias, rule, via_list):
                if any(inside(shape, box) for box in boxes):
                    shapes.append(shape)
            for name, x, y in via_list:
                if any(inside((None, x, y, x, y), box) for box in boxes):
                    placed.append((tokens[0], name, x, y))
        if shapes or placed:
            pins = [pin for pin in net.connections if pin not in leaving_pins and pin not in taken]
            held.append((net.name, shapes, placed, pins))

    special = re.search(r"^SPECIALNETS (\d+) ;\n", head, re.M)
    special_end = re.search(r"^END SPECIALNETS", head, re.M)
    records = []
    for name, shapes, placed, pins in held:
        lines = ["    - %s %s + USE SIGNAL" % (escape(name), " ".join(
            "( %s %s )" % (escape(instance), pin) for instance, pin in pins))]
        for layer, x1, y1, x2, y2 in shapes:
            if (x2 - x1) % 2 and (y2 - y1) % 2:
                x2 += 1
            lines.append("      + RECT %s ( %d %d ) ( %d %d )" % (layer, x1, y1, x2, y2))
        for index, (layer, via, x, y) in enumerate(placed):
            lines.append("      %s %s 0 ( %d %d ) %s" % ("+ ROUTED" if index == 0 else "NEW", layer, x, y, via))
        records.append("\n".join(lines) + " ;\n")
    count = int(special.group(1)) + len(records)
    head = (head[:special.start()] + "SPECIALNETS %d ;\n" % count + head[special.end():special_end.start()]
            + "".join(records) + head[special_end.start():])

    # BRANCHES
    body = ["NETS %d ;\n" % len(jobs)]
    pins_added = []
    for name, pins, tap in jobs:
        body.append("    - %s %s + USE SIGNAL ;\n" % (
            escape(name), " ".join("( %s %s )" % (escape(instance), pin) for instance, pin in pins)))
        if tap and tap["kind"] == "wire":
            layer, x1, y1, x2, y2 = tap["shape"]
            x, y = (x1 + x2) // 2, (y1 + y2) // 2
            pins_added.append("    - %s + NET %s + DIRECTION INPUT + USE SIGNAL\n      + PORT\n"
                              "        + LAYER %s ( %d %d ) ( %d %d )\n        + FIXED ( %d %d ) N ;\n"
                              % (name, name, layer, x1 - x, y1 - y, x2 - x, y2 - y, x, y))
    pins_section = re.search(r"^PINS (\d+) ;\n", head, re.M)
    pins_end = re.search(r"^END PINS", head, re.M)
    head = (head[:pins_section.start()] + "PINS %d ;\n" % (int(pins_section.group(1)) + len(pins_added))
            + head[pins_section.end():pins_end.start()] + "".join(pins_added) + head[pins_end.start():])
    with open(arguments.out, "w") as handle:
        handle.write(head)
        handle.write("".join(body))
        handle.write(tail)
    print("scratch: %d branches to route, %d nets held near them" % (len(jobs), len(held)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
