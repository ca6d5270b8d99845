#!/usr/bin/env python3
"""Cut the obstructions of a block abstract around its pins."""

import argparse
import re
import sys

MACRO_STATEMENTS = ('FOREIGN', 'CLASS', 'ORIGIN', 'SIZE', 'SYMMETRY', 'SITE')


class LefError(Exception):
    pass


def layer_spacings(tech_text):
    """Largest spacing of each routing layer, from SPACING and SPACINGTABLE."""
    spacings = {}
    for match in re.finditer(r'^LAYER (\S+)\s*\n(.*?)^END \1\s*$', tech_text, re.M | re.S):
        name, body = match.groups()
        if not re.search(r'^\s*TYPE\s+ROUTING\s*;', body, re.M):
            continue
        values = [float(value) for value in re.findall(r'^\s*SPACING\s+([0-9.]+)', body, re.M)]
        table = re.search(r'SPACINGTABLE(.*?);', body, re.S)
        if table:
            tokens = table.group(1).split()
            index = 0
            while index < len(tokens):
                if tokens[index] == 'WIDTH':
                    index += 2
                    while index < len(tokens) and re.fullmatch(r'[0-9.]+', tokens[index]):
                        values.append(float(tokens[index]))
                        index += 1
                else:
                    index += 1
        if values:
            spacings[name] = max(values)
    return spacings


def parse_abstract(text):
    """Split an abstract into header, macro statements, pins and trailer."""
    lines = text.splitlines()
    header, macro, pins = [], [], []
    shapes = []                     # (layer, x1, y1, x2, y2) of every pin, in microns
    name = None
    size = None
    position = 0

    while position < len(lines) and not lines[position].startswith('MACRO '):
        header.append(lines[position])
        position += 1
    if position == len(lines):
        raise LefError('no MACRO in the abstract')
    name = lines[position].split()[1]
    macro.append(lines[position])
    position += 1

    while position < len(lines):
        line = lines[position]
        words = line.split()
        if not words:
            position += 1
            continue
        if words[0] in MACRO_STATEMENTS:
            if words[0] == 'SIZE':
                if len(words) != 5 or words[2] != 'BY':
                    raise LefError(f'line {position + 1}: cannot read {line.strip()!r}')
                size = (float(words[1]), float(words[3]))
            elif words[0] == 'ORIGIN' and (float(words[1]) != 0 or float(words[2]) != 0):
                raise LefError(f'line {position + 1}: the origin is not 0 0')
            macro.append(line)
            position += 1
        elif words[0] == 'PIN':
            pin_name = words[1]
            block = [line]
            layer = None
            position += 1
            while position < len(lines) and lines[position].split() != ['END', pin_name]:
                inner = lines[position].split()
                block.append(lines[position])
                if inner and inner[0] == 'LAYER':
                    layer = inner[1]
                elif inner and inner[0] == 'RECT':
                    if layer is None or len(inner) != 6:
                        raise LefError(f'line {position + 1}: cannot read {lines[position].strip()!r}')
                    shapes.append((layer,) + tuple(float(value) for value in inner[1:5]))
                elif inner and inner[0] in ('POLYGON', 'VIA'):
                    raise LefError(f'line {position + 1}: pin {pin_name} has a {inner[0]}, which is not handled')
                position += 1
            if position == len(lines):
                raise LefError(f'pin {pin_name} has no END')
            block.append(lines[position])
            pins.append(block)
            position += 1
        elif words[0] == 'OBS':
            position += 1
            while position < len(lines) and lines[position].strip() != 'END':
                position += 1
            position += 1
        elif words == ['END', name]:
            break
        else:
            raise LefError(f'line {position + 1}: unexpected {line.strip()!r}')
    else:
        raise LefError(f'macro {name} has no END')

    trailer = [line for line in lines[position + 1:] if line.strip()]
    if trailer != ['END LIBRARY']:
        raise LefError('the abstract does not end with END LIBRARY')
    if size is None:
        raise LefError('the macro has no SIZE')
    return header, macro, pins, shapes, name, size


def subtract(outline, holes):
    """Rectangles that cover the outline less the holes, in integer units."""
    x1, y1, x2, y2 = outline
    cuts = sorted({y1, y2} | {y for hole in holes for y in (hole[1], hole[3]) if y1 < y < y2})
    slabs = []
    for bottom, top in zip(cuts, cuts[1:]):
        covered = sorted((max(hole[0], x1), min(hole[2], x2)) for hole in holes
                         if hole[1] < top and hole[3] > bottom and hole[0] < x2 and hole[2] > x1)
        free = []
        left = x1
        for start, end in covered:
            if start > left:
                free.append((left, start))
            left = max(left, end)
        if left < x2:
            free.append((left, x2))
        slabs.append((bottom, top, free))

    # Equal free intervals of neighbouring slabs become one rectangle.
    rectangles = []
    open_runs = {}
    for bottom, top, free in slabs:
        runs = {interval: open_runs.pop(interval, bottom) for interval in free}
        for (left, right), low in open_runs.items():
            rectangles.append((left, low, right, bottom))
        open_runs = runs
    for (left, right), low in open_runs.items():
        rectangles.append((left, low, right, y2))
    return sorted(rectangles, key=lambda rectangle: (rectangle[1], rectangle[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--raw', required=True, help='abstract with obstructions over the whole die')
    parser.add_argument('--tech', required=True, help='technology LEF, for the spacing of each layer')
    parser.add_argument('--layers', required=True, nargs='+', help='layers to obstruct')
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.tech) as handle:
            spacings = layer_spacings(handle.read())
        with open(arguments.raw) as handle:
            header, macro, pins, shapes, name, size = parse_abstract(handle.read())
    except (OSError, ValueError, LefError) as error:
        print(f'abstract_lef: {error}', file=sys.stderr)
        return 2

    missing = [layer for layer in arguments.layers if layer not in spacings]
    if missing:
        print(f'abstract_lef: the technology LEF gives no spacing for {", ".join(missing)}', file=sys.stderr)
        return 2
    stray = sorted({shape[0] for shape in shapes} - set(arguments.layers))
    if stray:
        print(f'abstract_lef: pins on {", ".join(stray)}, which the block must leave free', file=sys.stderr)
        return 2

    # Each pin is cleared by the widest spacing of its layer, so that a wire
    # of the chip can reach it from outside without touching an obstruction.
    unit = 1000
    outline = (0, 0, round(size[0] * unit), round(size[1] * unit))
    obstructions = []
    for layer in arguments.layers:
        clearance = round(spacings[layer] * unit)
        holes = [(round(x1 * unit) - clearance, round(y1 * unit) - clearance,
                  round(x2 * unit) + clearance, round(y2 * unit) + clearance)
                 for shape_layer, x1, y1, x2, y2 in shapes if shape_layer == layer]
        obstructions.append((layer, subtract(outline, holes)))

    with open(arguments.output, 'w') as handle:
        for line in header + macro:
            handle.write(line + '\n')
        for block in pins:
            for line in block:
                handle.write(line + '\n')
        handle.write('  OBS\n')
        for layer, rectangles in obstructions:
            handle.write(f'    LAYER {layer} ;\n')
            for x1, y1, x2, y2 in rectangles:
                handle.write(f'      RECT {x1 / unit:g} {y1 / unit:g} {x2 / unit:g} {y2 / unit:g} ;\n')
        handle.write('  END\n')
        handle.write(f'END {name}\n')
        handle.write('END LIBRARY\n')
    counts = ', '.join(f'{layer} {len(rectangles)}' for layer, rectangles in obstructions)
    print(f'abstract_lef: {len(pins)} pins, obstruction rectangles {counts}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
