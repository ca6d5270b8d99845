#!/usr/bin/env python3

import argparse
import re
import struct
import sys
import zlib

COMPONENT = re.compile(r"^- (\S+) (\S+)(.*)$")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
VIOLATION = re.compile(r"^violation type: (Horizontal|Vertical) congestion$")
COMMENT = re.compile(r"^\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")
BBOX = re.compile(r"^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer \S+$")


def fail(message):
    sys.exit(f"floorplan_budget: {message}")


def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif macro and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    if not sizes:
        fail("no cell sizes in the LEF files")
    return sizes, blocks


def read_def(path, sizes, blocks):
    units = None
    die = None
    cells = []
    macros = []
    with open(path) as design:
        text = design.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        fail(f"{path}: no UNITS line")
    units = float(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match:
        fail(f"{path}: no rectangular DIEAREA")
    die = [int(value) / units for value in match.groups()]
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    entries = [entry.strip() for entry in " ".join(section.group(2).split("\n")).split(";") if entry.strip()]
    if len(entries) != int(section.group(1)):
        fail(f"{path}: {len(entries)} components where the COMPONENTS header gives {section.group(1)}")
    for entry in entries:
        component = COMPONENT.match(entry)
        if not component:
            fail(f"{path}: COMPONENTS: unparsed entry '{entry[:60]}'")
        name, master, rest = component.groups()
        if master not in sizes:
            fail(f"{path}: no LEF size for {master}")
        placement = PLACEMENT.search(rest)
        if not placement:
            fail(f"{path}: {name} is not placed")
        x, y = int(placement.group(2)) / units, int(placement.group(3)) / units
        width, height = sizes[master]
        if placement.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        record = (name, master, x, y, width, height)
        if master in blocks:
            macros.append(record)
        elif not master.startswith("sg13g2_fill"):
            cells.append(record)
    return die, cells, macros


def read_congestion(path):
    entries = []
    kind = None
    load = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            violation = VIOLATION.match(line)
            if violation:
                kind = violation.group(1)
                continue
            comment = COMMENT.match(line)
            if comment:
                load = [int(value) for value in comment.groups()]
                continue
            bbox = BBOX.match(line)
            if bbox:
                if kind is None or load is None:
                    fail(f"{path}:{number}: bbox without its violation and comment lines")
                entries.append((kind, load[2], [float(value) for value in bbox.groups()]))
                kind = None
                load = None
                continue
            if line.lstrip().startswith("srcs:"):
                continue
            fail(f"{path}:{number}: unparsed line")
    return entries


def overlap(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return max(width, 0.0) * max(height, 0.0)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def draw_map(path, die, macros, areas, congestion, scale):
    width = int((die[2] - die[0]) / scale) + 1
    height = int((die[3] - die[1]) / scale) + 1
    pixels = bytearray(width * height * 3)

    def paint(x, y, colour):
        column = int((x - die[0]) / scale)
        row = height - 1 - int((y - die[1]) / scale)
        if 0 <= column < width and 0 <= row < height:
            at = (row * width + column) * 3
            pixels[at:at + 3] = bytes(colour)

    def fill(box, colour):
        x = box[0]
        while x < box[2]:
            y = box[1]
            while y < box[3]:
                paint(x, y, colour)
                y += scale
            x += scale

    def outline(box, colour):
        x = box[0]
        while x <= box[2]:
            paint(x, box[1], colour)
            paint(x, box[3], colour)
            x += scale
        y = box[1]
        while y <= box[3]:
            paint(box[0], y, colour)
            paint(box[2], y, colour)
            y += scale

    fill(die, (24, 24, 24))
    for name, master, x, y, w, h in macros:
        fill((x, y, x + w, y + h), (70, 90, 70))
    for kind, amount, box in congestion:
        level = min(amount, 8) / 8.0
        fill(box, (255, int(220 * (1 - level)), 0))
    for name, box in areas:
        outline(box, (0, 200, 255))
    write_png(path, width, height, pixels)


def main():
    parser = argparse.ArgumentParser(description="cell density and routing overflow of floorplan areas")
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--congestion", help="global route congestion report")
    parser.add_argument("--area", action="append", default=[], help="NAME=X1,Y1,X2,Y2 in die microns")
    parser.add_argument("--png", help="congestion map")
    parser.add_argument("--scale", type=float, default=2.0, help="microns per pixel")
    arguments = parser.parse_args()

    areas = []
    for text in arguments.area:
        match = re.match(r"^(\w+)=([-\d.]+),([-\d.]+),([-\d.]+),([-\d.]+)$", text)
        if not match:
            fail(f"area '{text}' is not NAME=X1,Y1,X2,Y2")
        areas.append((match.group(1), [float(value) for value in match.groups()[1:]]))

    try:
        sizes, blocks = read_lef_sizes(arguments.lef)
        die, cells, macros = read_def(arguments.design, sizes, blocks)
        congestion = read_congestion(arguments.congestion) if arguments.congestion else None
    except OSError as error:
        fail(f"cannot run: {error}")

    print(f"{'area':<16} {'box (um)':<34} {'free um2':>10} {'cells um2':>10} {'density':>8}"
          + ("  overflow H/V" if congestion is not None else ""))
    for name, box in areas:
        free = (box[2] - box[0]) * (box[3] - box[1])
        for macro in macros:
            free -= overlap(box, (macro[2], macro[3], macro[2] + macro[4], macro[3] + macro[5]))
        used = 0.0
        for cell in cells:
            centre_x = cell[2] + cell[4] / 2
            centre_y = cell[3] + cell[5] / 2
            if box[0] <= centre_x < box[2] and box[1] <= centre_y < box[3]:
                used += cell[4] * cell[5]
        line = (f"{name:<16} {'(%.0f %.0f) (%.0f %.0f)' % tuple(box):<34} {free:>10.0f} {used:>10.0f} "
                f"{(100.0 * used / free if free > 0 else 0.0):>7.1f}%")
        if congestion is not None:
            counts = {"Horizontal": 0, "Vertical": 0}
            for kind, amount, gcell in congestion:
                centre_x = (gcell[0] + gcell[2]) / 2
                centre_y = (gcell[1] + gcell[3]) / 2
                if box[0] <= centre_x < box[2] and box[1] <= centre_y < box[3]:
                    counts[kind] += 1
            line += f"  {counts['Horizontal']}/{counts['Vertical']}"
        print(line)

    cell_area = sum(cell[4] * cell[5] for cell in cells)
    print(f"cells {len(cells)}, {cell_area:.0f} um2 without fill; macros {len(macros)}")
    if congestion is not None:
        horizontal = sum(1 for entry in congestion if entry[0] == "Horizontal")
        print(f"overflowing gcells {len(congestion)} ({horizontal} horizontal, {len(congestion) - horizontal} vertical)")
    if arguments.png:
        draw_map(arguments.png, die, macros, areas, congestion or [], arguments.scale)
        print(f"map in {arguments.png}")


if __name__ == "__main__":
    main()
