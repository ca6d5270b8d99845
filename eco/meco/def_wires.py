"""Regular wiring of a DEF: parsing, shapes, and branch pruning."""

import re

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
        "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1"),
        "TopVia2": ("TopMetal1", "TopMetal2")}


# TECHNOLOGY
def read_tech(lef_paths):
    """Default widths of the routing layers, and every fixed via's shapes in DEF units."""
    widths = {}
    vias = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
            body = match.group(2)
            if re.search(r"TYPE\s+ROUTING", body):
                width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
                widths[match.group(1)] = round(float(width.group(1)) * 1000)
        for match in re.finditer(r"^Via\s+(\S+).*?\n(.*?)^\s*END\s+\1", text, re.M | re.S | re.I):
            shapes = []
            layer = None
            for line in match.group(2).splitlines():
                layer_match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
                if layer_match:
                    layer = layer_match.group(1)
                rect = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
                if rect and layer:
                    shapes.append((layer, *[round(float(value) * 1000) for value in rect.groups()]))
            vias[match.group(1)] = shapes
    return widths, vias


def read_def_vias(def_text, vias):
    """Generated vias of the DEF's VIAS section (via rule arrays)."""
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", def_text, re.M | re.S)
    if not section:
        return
    for line in section.group(1).splitlines():
        match = re.match(r"\s*- (\S+) \+ VIARULE \S+ \+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) (\S+) (\S+)\s+"
                         r"\+ CUTSPACING (\d+) (\d+)\s+\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)\s+\+ ROWCOL (\d+) (\d+)", line)
        if not match:
            continue
        cut_x, cut_y = int(match.group(2)), int(match.group(3))
        bottom, cut, top = match.group(4), match.group(5), match.group(6)
        space_x, space_y = int(match.group(7)), int(match.group(8))
        bottom_x, bottom_y, top_x, top_y = [int(match.group(index)) for index in range(9, 13)]
        rows, columns = int(match.group(13)), int(match.group(14))
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        shapes = [(cut, -width // 2, -height // 2, width - width // 2, height - height // 2),
                  (bottom, -width // 2 - bottom_x, -height // 2 - bottom_y,
                   width - width // 2 + bottom_x, height - height // 2 + bottom_y),
                  (top, -width // 2 - top_x, -height // 2 - top_y,
                   width - width // 2 + top_x, height - height // 2 + top_y)]
        vias[match.group(1)] = shapes


# NETS SECTION
class Net:
    def __init__(self, name, head, connections, statements, tail):
        self.name = name
        self.head = head                # text up to the routing
        self.connections = connections  # [(instance, pin)]
        self.statements = statements    # routing statements, each a list of tokens
        self.tail = tail                # attributes after the routing

    def text(self):
        lines = [self.head.rstrip("\n")]
        for index, tokens in enumerate(self.statements):
            lead = "      + ROUTED " if index == 0 else "      NEW "
            lines.append(lead + " ".join(tokens))
        text = "\n".join(lines)
        if self.tail.strip():
            text += "\n" + self.tail.rstrip("\n")
        return text + " ;\n"


def unescape(name):
    return name.replace("\\", "")


def split_def(def_text):
    """The text before NETS, the nets in order, and the text after END NETS."""
    start = re.search(r"^NETS \d+ ;\n", def_text, re.M)
    end = re.search(r"^END NETS", def_text, re.M)
    body = def_text[start.end():end.start()]
    nets = []
    for record in re.split(r"(?m)^(?=    - )", body):
        if not record.strip():
            continue
        net = parse_net(record)
        net.original = record
        nets.append(net)
    return def_text[:start.start()], nets, def_text[end.start():]


def parse_net(record):
    record = record.rstrip()
    if not record.endswith(";"):
        raise ValueError("unterminated net record: " + record[:80])
    record = record[:-1]
    name = record.split()[1]
    routed = re.search(r"\+ ROUTED ", record)
    if routed:
        head = record[:routed.start()]
        rest = record[routed.end():]
        tail_match = re.search(r"\s\+ (?!ROUTED)(?=[A-Z])", rest)
        routing = rest if not tail_match else rest[:tail_match.start()]
        tail = "" if not tail_match else rest[tail_match.start():]
        statements = [chunk.split() for chunk in re.split(r"\s+NEW\s+", routing)]
    else:
        head, statements, tail = record, [], ""
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[len(name) + 6:].split("+")[0])
    return Net(unescape(name), head, [(unescape(inst), pin) for inst, pin in connections], statements, tail)


# SHAPES
def statement_shapes(tokens, widths, vias, rule_widths=None, placed_vias=None):
    """Rectangles (layer, x1, y1, x2, y2) that one routing statement draws.

    With placed_vias, a list, vias go there as (name, x, y) instead."""
    layer = tokens[0]
    width = (rule_widths or {}).get(layer, widths.get(layer, 0))
    half = width // 2
    shapes = []
    points = []
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token in ("TAPER",):
            index += 1
            continue
        if token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else half
            points.append((x, y, extension))
            index = close + 1
            continue
        if token == "RECT":
            x, y = points[-1][0], points[-1][1]
            dx1, dy1, dx2, dy2 = [int(value) for value in tokens[index + 2:index + 6]]
            shapes.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
            index += 7
            continue
        if token == "VIRTUAL":
            close = tokens.index(")", index)
            values = tokens[index + 2:close]
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y, None))
            index = close + 1
            continue
        if token in vias:
            x, y = points[-1][0], points[-1][1]
            if placed_vias is not None:
                placed_vias.append((token, x, y))
                index += 1
                continue
            for via_layer, x1, y1, x2, y2 in vias[token]:
                shapes.append((via_layer, x + x1, y + y1, x + x2, y + y2))
            index += 1
            continue
        raise ValueError("unparsed routing token %r in %s" % (token, " ".join(tokens)))
    for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
        if e1 is None or e2 is None:
            continue
        if y1 == y2:
            low, high = (x1, e1), (x2, e2)
            if x2 < x1:
                low, high = high, low
            shapes.append((layer, low[0] - low[1], y1 - half, high[0] + high[1], y1 + half))
        elif x1 == x2:
            low, high = (y1, e1), (y2, e2)
            if y2 < y1:
                low, high = high, low
            shapes.append((layer, x1 - half, low[0] - low[1], x1 + half, high[0] + high[1]))
        else:
            raise ValueError("diagonal segment in " + " ".join(tokens))
    return shapes


def touches(a, b):
    """Two rectangles on one layer overlap or abut."""
    if a[0] != b[0]:
        return False
    return a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def overlaps(a, b):
    """Two rectangles on one layer share area. A path between pins must hold
    through such overlaps, because the extraction does not join shapes that
    only abut (the router's small patches do, and are kept with their wire)."""
    if a[0] != b[0]:
        return False
    return a[1] < b[3] and b[1] < a[3] and a[2] < b[4] and b[2] < a[4]


def statement_layers(shapes):
    return {shape[0] for shape in shapes}


# PRUNING
def joined(members, without, strong, alive):
    """The members stay in one piece when element 'without' is taken out."""
    reached = {members[0]}
    stack = [members[0]]
    while stack:
        index = stack.pop()
        for other in strong[index]:
            if other != without and alive[other] and other not in reached:
                reached.add(other)
                stack.append(other)
    return all(member in reached for member in members)


def prune_branch(statements, pin_rects, other_pin_rects, widths, vias):
    """Statements left when a pin leaves the net: every statement that only led to that pin goes.

    pin_rects are the leaving pin's shapes; other_pin_rects the shapes of every pin that stays."""
    shapes = [statement_shapes(tokens, widths, vias) for tokens in statements]

    def linked(first, second):
        return any(touches(a, b) for a in shapes[first] for b in shapes[second])

    def on_pins(index, rects):
        return any(touches(a, b) for a in shapes[index] for b in rects)

    count = len(statements)
    neighbours = [set() for _ in range(count)]
    strong = [set() for _ in range(count)]
    for first in range(count):
        for second in range(first + 1, count):
            if linked(first, second):
                neighbours[first].add(second)
                neighbours[second].add(first)
                if any(overlaps(a, b) for a in shapes[first] for b in shapes[second]):
                    strong[first].add(second)
                    strong[second].add(first)
    alive = [True] * count
    queue = [index for index in range(count) if on_pins(index, pin_rects)]
    if not queue:
        raise ValueError("no wire reaches the leaving pin")
    removed = []
    while queue:
        index = queue.pop()
        if not alive[index]:
            continue
        living = [other for other in neighbours[index] if alive[other]]
        if on_pins(index, other_pin_rects):
            # A via left alone on a staying pin, with at most its patches,
            # joins nothing and would break the minimum area.
            wires = [other for other in living if "RECT" not in statements[other]]
            pins_touched = sum(1 for rect in other_pin_rects if any(touches(a, rect) for a in shapes[index]))
            if wires or pins_touched > 1 or not any(token in vias for token in statements[index]):
                continue
            alive[index] = False
            removed.append(index)
            queue.extend(living)
            continue
        if len(living) > 1 and not joined(living, index, strong, alive):
            continue
        alive[index] = False
        removed.append(index)
        queue.extend(living)
    # What no longer reaches a staying pin hung on the leaving pin alone. The
    # staying pins' own metal joins wires too, so they count as pieces.
    pieces = [shapes[index] for index in range(count)] + [[rect] for rect in other_pin_rects]
    parent = list(range(len(pieces)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    live = [index for index in range(count) if alive[index]] + list(range(count, len(pieces)))
    for first in live:
        for second in live:
            if first < second and any(touches(a, b) for a in pieces[first] for b in pieces[second]):
                parent[find(first)] = find(second)
    pin_roots = {find(index) for index in range(count, len(pieces))}
    if len(pin_roots) > 1:
        raise ValueError("the staying pins fall apart without the leaving pin")
    for index in range(count):
        if alive[index] and find(index) not in pin_roots:
            alive[index] = False
            removed.append(index)
    kept = [tokens for index, tokens in enumerate(statements) if alive[index]]
    patches = area_patches([shapes[index] for index in range(count) if alive[index]],
                           [shapes[index] for index in removed])
    return kept + patches, [statements[index] for index in removed]


MIN_AREA = {"Metal1": 90000, "Metal2": 144000, "Metal3": 144000}  # square DEF units
MANUFACTURING_GRID = 5


def union_area(rects):
    xs = sorted({value for rect in rects for value in (rect[1], rect[3])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[2], rect[4]) for rect in rects if rect[1] <= left and right <= rect[3])
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def area_patches(kept, removed):
    """Patches that bring a piece of metal, cut short where a branch left it,
    back to the minimum area, drawn inside the shape that the branch had there."""
    patches = []
    for layer, minimum in MIN_AREA.items():
        rects = [shape for shapes in kept for shape in shapes if shape[0] == layer]
        gone = [shape for shapes in removed for shape in shapes if shape[0] == layer]
        if not rects or not gone:
            continue
        parent = list(range(len(rects)))

        def find(index):
            while parent[index] != index:
                parent[index] = parent[parent[index]]
                index = parent[index]
            return index

        for first in range(len(rects)):
            for second in range(first + 1, len(rects)):
                if overlaps(rects[first], rects[second]):
                    parent[find(first)] = find(second)
        islands = {}
        for index, rect in enumerate(rects):
            islands.setdefault(find(index), []).append(rect)
        for island in islands.values():
            area = union_area(island)
            if area >= minimum:
                continue
            cut = [shape for shape in gone if any(overlaps(shape, rect) for rect in island)]
            if not cut:
                continue
            layer_, x1, y1, x2, y2 = cut[0]
            ix1 = min(rect[1] for rect in island)
            iy1 = min(rect[2] for rect in island)
            ix2 = max(rect[3] for rect in island)
            iy2 = max(rect[4] for rect in island)
            if x2 - x1 >= y2 - y1:
                width = y2 - y1
                need = -(-(minimum - area) // width) + 20
                if x1 < ix1:
                    box = (max(x1, ix1 - need), y1, ix1 + 10, y2)
                else:
                    box = (ix2 - 10, y1, min(x2, ix2 + need), y2)
            else:
                width = x2 - x1
                need = -(-(minimum - area) // width) + 20
                if y1 < iy1:
                    box = (x1, max(y1, iy1 - need), x2, iy1 + 10)
                else:
                    box = (x1, iy2 - 10, x2, min(y2, iy2 + need))
            grid = MANUFACTURING_GRID
            box = (box[0] // grid * grid, box[1] // grid * grid, -(-box[2] // grid) * grid, -(-box[3] // grid) * grid)
            x, y = box[0], box[1]
            patches.append([layer, "(", str(x), str(y), ")", "RECT", "(", str(box[0] - x), str(box[1] - y),
                            str(box[2] - x), str(box[3] - y), ")"])
    return patches


# CELL PINS
def polygon_rects(points):
    """A rectilinear polygon cut into horizontal slabs."""
    edges = []
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 == x2 and y1 != y2:
            edges.append((x1, min(y1, y2), max(y1, y2)))
    ys = sorted({y for _, y in points})
    rects = []
    for low, high in zip(ys, ys[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, y1, y2 in edges if y1 < middle < y2)
        for left, right in zip(crossings[0::2], crossings[1::2]):
            rects.append((left, low, right, high))
    return rects


def read_macro_pins(lef_paths):
    """Size and pin rectangles of every macro, in DEF units."""
    macros = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1", body, re.M | re.S):
                rects = []
                layer = None
                for line in pin.group(2).splitlines():
                    layer_match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
                    if layer_match:
                        layer = layer_match.group(1)
                    rect = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
                    if rect and layer:
                        rects.append((layer, *[round(float(value) * 1000) for value in rect.groups()]))
                    polygon = re.match(r"\s*POLYGON\s+(.*);", line)
                    if polygon and layer:
                        values = [round(float(value) * 1000) for value in polygon.group(1).split()]
                        rects.extend((layer, *box) for box in polygon_rects(list(zip(values[0::2], values[1::2]))))
                pins[pin.group(1)] = rects
            macros[match.group(1)] = {"size": (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000)),
                                      "pins": pins}
    return macros


def read_components(def_text):
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", def_text, re.M | re.S).group(1)
    for record in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record, re.S)
        if match:
            components[unescape(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)),
                                                      match.group(5))
    return components


def pin_rects(components, macros, instance, pin):
    master, x, y, orient = components[instance]
    width, height = macros[master]["size"]
    rects = []
    for layer, x1, y1, x2, y2 in macros[master]["pins"][pin]:
        if orient == "N":
            box = (x1, y1, x2, y2)
        elif orient == "FS":
            box = (x1, height - y2, x2, height - y1)
        elif orient == "S":
            box = (width - x2, height - y2, width - x1, height - y1)
        elif orient == "FN":
            box = (width - x2, y1, width - x1, y2)
        else:
            raise ValueError("orientation %s of %s is not handled" % (orient, instance))
        rects.append((layer, x + box[0], y + box[1], x + box[2], y + box[3]))
    return rects


LOW_LAYERS = {"Metal1", "Via1", "Metal2", "Via2", "Metal3"}


def low_component(statements, pins, driver, widths, vias):
    """Pins joined to the driver's pin by Metal1 to Metal3, Via1 and Via2 alone.

    pins maps (instance, pin) to its rectangles."""
    elements = []
    for tokens in statements:
        shapes = [shape for shape in statement_shapes(tokens, widths, vias) if shape[0] in LOW_LAYERS]
        if shapes:
            elements.append(shapes)
    keys = list(pins)
    for key in keys:
        elements.append([rect for rect in pins[key] if rect[0] in LOW_LAYERS])
    parent = list(range(len(elements)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(elements)):
        for second in range(first + 1, len(elements)):
            if any(touches(a, b) for a in elements[first] for b in elements[second]):
                parent[find(first)] = find(second)
    base = len(elements) - len(keys)
    root = find(base + keys.index(driver))
    joined_pins = [key for index, key in enumerate(keys) if find(base + index) == root]
    joined_statements = []
    position = 0
    for index, tokens in enumerate(statements):
        shapes = [shape for shape in statement_shapes(tokens, widths, vias) if shape[0] in LOW_LAYERS]
        if shapes:
            if find(position) == root:
                joined_statements.append(index)
            position += 1
    return joined_pins, joined_statements
