#!/usr/bin/env python3

import argparse
import re
import sys

POINT = r"\( (-?\d+|\*) (-?\d+|\*) \)"
SEGMENT = re.compile(r"^(\s*(?:\+ ROUTED|NEW) )(\S+) " + POINT + " " + POINT + r"\s*(;?)\s*$")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def fail(message):
    sys.exit(f"clock_wire_detour: {message}")


def read_description(path):
    fields = {}
    with open(path) as description:
        for number, line in enumerate(description, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            parts = line.split()
            if len(parts) != 2 or parts[0] not in ("net", "layer", "offset"):
                fail(f"{path}:{number}: expected 'net NAME', 'layer NAME' or 'offset MICRONS'")
            fields[parts[0]] = parts[1]
    for key in ("net", "layer", "offset"):
        if key not in fields:
            fail(f"{path}: no {key}")
    try:
        fields["offset"] = float(fields["offset"])
    except ValueError:
        fail(f"{path}: offset {fields['offset']} is no number")
    return fields


def segment_of(line, layer):
    """(prefix, start, end, tail) of a straight two-point wire on the layer, else None."""
    match = SEGMENT.match(line)
    if not match or match.group(2) != layer:
        return None
    prefix, _, x1, y1, x2, y2, tail = match.groups()
    if "*" in (x1, y1):
        return None
    start = (int(x1), int(y1))
    end = (start[0] if x2 == "*" else int(x2), start[1] if y2 == "*" else int(y2))
    if start[0] != end[0] and start[1] != end[1]:
        return None
    return prefix, start, end, tail


def detour(prefix, layer, start, end, offset, tail):
    (x1, y1), (x2, y2) = start, end
    if y1 == y2:
        path = f"( {x1} {y1} ) ( * {y1 + offset} ) ( {x2} * ) ( * {y1} )"
    else:
        path = f"( {x1} {y1} ) ( {x1 + offset} * ) ( * {y2} ) ( {x1} * )"
    return f"{prefix}{layer} {path}{' ' + tail if tail else ''}\n"


def unescaped(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("description")
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("pins_out", help="instance/pin of every connection of the net")
    args = parser.parse_args()
    wanted = read_description(args.description)

    with open(args.def_in) as source:
        lines = source.readlines()

    # NET LINES
    units = die = None
    first = last = None
    in_nets = False
    for index, line in enumerate(lines):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [int(value) for value in re.findall(r"-?\d+", line)]
        elif line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets and first is None:
            words = line.split()
            if len(words) > 1 and words[0] == "-" and words[1] == wanted["net"]:
                first = index
        if first is not None and line.rstrip().endswith(";"):
            last = index
            break
    if units is None or die is None or len(die) != 4:
        fail(f"{args.def_in}: no UNITS or DIEAREA line")
    if first is None or last is None:
        fail(f"{args.def_in}: no net {wanted['net']}")
    net_text = "".join(lines[first:last + 1])
    if "+ USE CLOCK" not in net_text:
        fail(f"net {wanted['net']} is no clock net")

    # LONGEST WIRE ON THE LAYER
    chosen = None
    for index in range(first, last + 1):
        segment = segment_of(lines[index], wanted["layer"])
        if segment is None:
            continue
        _, start, end, _ = segment
        length = abs(end[0] - start[0]) + abs(end[1] - start[1])
        if chosen is None or length > chosen[0]:
            chosen = (length, index, segment)
    if chosen is None or chosen[0] == 0:
        fail(f"net {wanted['net']} has no straight {wanted['layer']} wire")
    length, index, (prefix, start, end, tail) = chosen

    offset = round(wanted["offset"] * units)
    horizontal = start[1] == end[1]
    moved = (start[1] if horizontal else start[0]) + offset
    low, high = (die[1], die[3]) if horizontal else (die[0], die[2])
    if not low <= moved <= high:
        fail(f"the detour of {wanted['net']} leaves the die")
    lines[index] = detour(prefix, wanted["layer"], start, end, offset, tail)

    with open(args.def_out, "w") as target:
        target.writelines(lines)

    # CONNECTIONS
    header = net_text.split("+", 1)[0]
    pins = [f"{unescaped(instance)}/{pin}" for instance, pin in CONNECTION.findall(header)
            if instance != "PIN"]
    with open(args.pins_out, "w") as target:
        target.write("".join(f"{pin}\n" for pin in pins))

    added = 2 * abs(offset) / units
    print(f"clock_wire_detour: {wanted['net']}, {wanted['layer']} wire ({start[0]} {start[1]}) to "
          f"({end[0]} {end[1]}) "
          f"({length / units:.2f} um) moved {wanted['offset']:+g} um, {added:g} um of wire added, "
          f"{len(pins)} connections")


if __name__ == "__main__":
    main()
