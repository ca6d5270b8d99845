"""Spare cells and branch points for the metal-only patch.

Reads the gate-level patch, takes each gate from the spare cluster nearest to
what it connects, picks for every existing net the pin where the new load
branches off, checks the patched netlist against the patched RTL's synthesis
netlist, and writes the change list and the connections to route."""

import argparse
import json
import math
import re
import sys

import compare
import def_wires
from netlist import Netlist, read_liberty

SPARE_MASTERS = {"inv": "sg13g2_inv_2", "nand2": "sg13g2_nand2_2", "nor2": "sg13g2_nor2_2",
                 "buf": "sg13g2_buf_2", "mux2": "sg13g2_mux2_1", "a21oi": "sg13g2_a21oi_2",
                 "xor2": "sg13g2_xor2_1"}
SPARE_NAME = re.compile(r"^(spare_\d+)_(.+)_(\d+)$")
NET_PREFIX = "meco_"
MAX_FANOUT = 8
MIN_TAP_LENGTH = 2000  # a wire piece that a branch lands on


# PATCH
def read_patch(path):
    gates = []
    loads = []
    avoid = set()
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "gate" and len(words) >= 4 and words[2] in SPARE_MASTERS:
            pins = dict(word.split("=", 1) for word in words[3:])
            gates.append({"name": words[1], "function": words[2], "pins": pins})
        elif words[0] == "load" and len(words) == 4:
            loads.append({"instance": words[1], "pin": words[2], "net": words[3]})
        elif words[0] == "avoid" and len(words) == 3:
            avoid.add((words[1], tuple(words[2].rsplit("/", 1))))
        elif words[0] == "avoid" and len(words) == 4 and words[2] == "wire":
            avoid.add((words[1], "wire " + words[3]))
        else:
            raise ValueError("%s:%d: unparsed line: %s" % (path, number, line.strip()))
    return gates, loads, avoid


# GEOMETRY
def centre(rects):
    xs = [value for rect in rects for value in (rect[1], rect[3])]
    ys = [value for rect in rects for value in (rect[2], rect[4])]
    return (sum(xs) / len(xs), sum(ys) / len(ys))


def rect_distance(shape, point):
    dx = max(shape[1] - point[0], 0, point[0] - shape[3])
    dy = max(shape[2] - point[1], 0, point[1] - shape[4])
    return dx + dy


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


ACCESS_MARGIN = 250  # DEF units around a pin that a branch needs clear
SWAPPABLE = {"nand2": [("A", "B")], "nor2": [("A", "B")], "xor2": [("A", "B")], "a21oi": [("A1", "A2")]}


def pin_blocked(instance, pin, tie_net, components, macros, widths, vias, leaving):
    """Whether a wire of the cluster's tie net still lies over the pin once the
    pins in leaving have lost their branches."""
    statements = tie_net.statements
    staying = [key for key in tie_net.connections if key not in leaving]
    for order, key in enumerate(leaving):
        if key not in tie_net.connections:
            continue
        stay = [rect for other in staying + leaving[order + 1:]
                for rect in def_wires.pin_rects(components, macros, *other)]
        try:
            statements, _ = def_wires.prune_branch(statements, def_wires.pin_rects(components, macros, *key), stay,
                                                   widths, vias)
        except ValueError:
            return True
    area = [(layer, x1 - ACCESS_MARGIN, y1 - ACCESS_MARGIN, x2 + ACCESS_MARGIN, y2 + ACCESS_MARGIN)
            for layer, x1, y1, x2, y2 in def_wires.pin_rects(components, macros, instance, pin)]
    for tokens in statements:
        for shape in def_wires.statement_shapes(tokens, widths, vias):
            if shape[0] in ("Metal1", "Metal2") and any(
                    def_wires.touches(shape, (shape[0],) + rect[1:]) for rect in area):
                return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--netlist", required=True, help="the released compact netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="the released compact DEF")
    parser.add_argument("--synth", required=True, help="the patched RTL's synthesis netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--connections", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    netlist = Netlist(arguments.netlist, cells)
    def_text = open(arguments.def_path).read()
    components = def_wires.read_components(def_text)
    macros = def_wires.read_macro_pins(arguments.lef)
    widths, vias = def_wires.read_tech(arguments.lef)
    def_wires.read_def_vias(def_text, vias)
    _, nets, _ = def_wires.split_def(def_text)
    routing = {net.name: net for net in nets}
    gates, loads, avoid = read_patch(arguments.patch)

    def location(instance, pin):
        return centre(def_wires.pin_rects(components, macros, instance, pin))

    # SPARES BY CLUSTER
    free = {}
    clusters = {}
    for name, (master, pins) in netlist.instances.items():
        match = SPARE_NAME.match(name)
        if not match:
            continue
        cluster = match.group(1)
        clusters.setdefault(cluster, (components[cluster + "_tie_low"][1], components[cluster + "_tie_low"][2]))
        tie = cluster + "_low"
        if all(net == tie for pin, net in pins.items() if pin in cells[master]["inputs"]):
            free.setdefault((cluster, master), []).append(name)
    for names in free.values():
        names.sort()

    # PIN ACCESS
    # The tie net's wires run over the spare row, so a spare input or output
    # that a tie wire still covers after the used pins leave it can't be
    # reached on the lower layers. Such a spare, or such a pin order, is not
    # taken.
    def usable(cluster, master, gate):
        tie_net = routing[cluster + "_low"]
        for instance in free.get((cluster, master), []):
            orders = [dict(gate["pins"])]
            for first, second in SWAPPABLE.get(gate["function"], []):
                swapped = dict(gate["pins"])
                swapped[first], swapped[second] = gate["pins"].get(second), gate["pins"].get(first)
                orders.append({pin: net for pin, net in swapped.items() if net is not None})
            for pins in orders:
                leaving = [(instance, pin) for pin, net in pins.items() if net != "tie"]
                output = [pin for pin in cells[master]["outputs"]][0]
                checked = [pin for pin, net in pins.items() if net != "tie"] + [output]
                if not any(pin_blocked(instance, pin, tie_net, components, macros, widths, vias, leaving)
                           for pin in checked):
                    return instance, pins
        return None

    # PLACE THE GATES
    # A gate goes to the cluster nearest to the pins it connects: the drivers
    # of its existing input nets, the loads it takes over, and gates placed
    # before it.
    placed = {}
    net_of_gate = {gate["name"]: NET_PREFIX + gate["name"] for gate in gates}
    for sweep in range(2):
        for gate in gates:
            points = []
            for pin, net in gate["pins"].items():
                if net == "tie":
                    continue
                if net.startswith("@"):
                    other = net[1:]
                    if other in placed:
                        points.append(clusters[placed[other][0]])
                    continue
                driver = netlist.driver.get(net)
                if driver is None or driver[0] == "PORT":
                    raise ValueError("gate %s: net %s has no cell driver" % (gate["name"], net))
                points.append(location(*driver))
            for load in loads:
                if load["net"] == "@" + gate["name"]:
                    points.append(location(load["instance"], load["pin"]))
            for other in gates:
                if any(net == "@" + gate["name"] for net in other["pins"].values()) and other["name"] in placed:
                    points.append(clusters[placed[other["name"]][0]])
            master = SPARE_MASTERS[gate["function"]]
            if gate["name"] in placed:
                cluster, instance = placed.pop(gate["name"])
                free[(cluster, master)].insert(0, instance)
                free[(cluster, master)].sort()
            options = []
            for cluster in clusters:
                choice = usable(cluster, master, gate)
                if choice:
                    options.append((sum(distance(clusters[cluster], point) for point in points), cluster, choice))
            if not options:
                raise ValueError("no spare %s with clear pins left for gate %s" % (master, gate["name"]))
            _, best, (instance, pins) = min(options)
            free[(best, master)].remove(instance)
            gate["pins"] = pins
            placed[gate["name"]] = (best, instance)

    # CONNECTIONS
    changes = []
    connections = {}
    for gate in gates:
        cluster, instance = placed[gate["name"]]
        master, pins = netlist.instances[instance]
        output = [pin for pin in cells[master]["outputs"]][0]
        net = net_of_gate[gate["name"]]
        changes.append((instance, output, "-", net))
        pins[output] = net
        connections.setdefault(net, {"existing": False, "driver": [instance, output], "loads": [],
                                     "leaving": []})
        for pin, source in gate["pins"].items():
            if pin not in cells[master]["inputs"]:
                raise ValueError("gate %s: %s has no input %s" % (gate["name"], master, pin))
            if source == "tie":
                continue
            target = net_of_gate[source[1:]] if source.startswith("@") else source
            changes.append((instance, pin, pins[pin], target))
            connections.setdefault(pins[pin], {"existing": True, "loads": [], "leaving": []})
            connections[pins[pin]]["leaving"].append([instance, pin])
            pins[pin] = target
            connections.setdefault(target, {"existing": True, "loads": [], "leaving": []})
            connections[target]["loads"].append([instance, pin])
    for load in loads:
        target = net_of_gate[load["net"][1:]] if load["net"].startswith("@") else load["net"]
        pins = netlist.instances[load["instance"]][1]
        changes.append((load["instance"], load["pin"], pins[load["pin"]], target))
        connections.setdefault(pins[load["pin"]], {"existing": True, "loads": [], "leaving": []})
        connections[pins[load["pin"]]]["leaving"].append([load["instance"], load["pin"]])
        pins[load["pin"]] = target
        connections[target]["loads"].append([load["instance"], load["pin"]])
    netlist.index()

    # FUNCTION
    synthesis = Netlist(arguments.synth, cells)
    points, count = compare.differing(netlist, synthesis, "spare_")
    print("map: patched netlist against the patched synthesis: %d registers paired, %d differ" % (count, len(points)))
    if points:
        for name in points:
            print("map: differs " + name)
        return 1

    # BRANCH POINTS
    # A new load on an existing net is reached from the net's own pin nearest
    # to it among those that Metal1 to Metal3 join to the driver, so that the
    # branch never hangs on a piece that only a higher layer joins.
    for net, record in sorted(connections.items()):
        fanout = len(netlist.loads.get(net, []))
        record["fanout"] = fanout
        if record["loads"] and fanout > MAX_FANOUT:
            raise ValueError("net %s would have %d loads" % (net, fanout))
        if not record["existing"] or not record["loads"]:
            continue
        driver = tuple(netlist.driver[net])
        old_pins = [(driver[0], driver[1])] + [(instance, pin) for instance, pin in
                                               [tuple(load) for load in netlist.loads.get(net, [])]
                                               if [instance, pin] not in record["loads"]]
        rects = {key: def_wires.pin_rects(components, macros, *key) for key in old_pins}
        low, low_statements = def_wires.low_component(routing[net].statements, rects, driver, widths, vias)
        segments = []
        # A net that also loses a pin is branched at a pin, because its wires
        # are cut back first.
        for index in ([] if record["leaving"] else low_statements):
            tokens = routing[net].statements[index]
            if tokens[0] not in ("Metal2", "Metal3") or any(token in vias for token in tokens) or "RECT" in tokens:
                continue
            for shape in def_wires.statement_shapes(tokens, widths, vias):
                if max(shape[3] - shape[1], shape[4] - shape[2]) >= MIN_TAP_LENGTH:
                    segments.append((index, shape))
        record["driver"] = list(driver)
        record["taps"] = []
        for load in record["loads"]:
            point = location(*load)
            options = [(rect_distance(shape, point), "wire", index, list(shape)) for index, shape in segments
                       if (net, "wire %d" % index) not in avoid]
            options += [(distance(centre(rects[key]), point), "pin", list(key), None) for key in low
                        if (net, key) not in avoid]
            if not options:
                raise ValueError("net %s: every branch point is avoided" % net)
            length, kind, where, shape = min(options, key=lambda option: (option[0], option[1], str(option[2])))
            tokens = routing[net].statements[where] if kind == "wire" else None
            record["taps"].append({"kind": kind, "at": where, "shape": shape, "tokens": tokens, "load": load,
                                   "distance_um": round(length / 1000.0, 1)})

    with open(arguments.changes, "w") as handle:
        handle.write("# Generated by eco/meco/map.py from eco/meco/patch.txt: instance, pin, net before, net after\n")
        for row in changes:
            handle.write("\t".join(row) + "\n")
    with open(arguments.connections, "w") as handle:
        json.dump({"gates": {gate["name"]: placed[gate["name"]] for gate in gates}, "nets": connections},
                  handle, indent=1, sort_keys=True)
    for gate in gates:
        print("map: %-20s %-6s %s" % (gate["name"], gate["function"], placed[gate["name"]][1]))
    for net, record in sorted(connections.items()):
        for tap in record.get("taps", []):
            where = ("%s/%s" % tuple(tap["at"]) if tap["kind"] == "pin"
                     else "its %s wire at (%.2f %.2f)-(%.2f %.2f)" % (tap["shape"][0], *[v / 1000.0 for v in tap["shape"][1:]]))
            print("map: %s branches from %s to %s/%s (%.1f um apart), %d loads"
                  % (net, where, tap["load"][0], tap["load"][1], tap["distance_um"], record["fanout"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
