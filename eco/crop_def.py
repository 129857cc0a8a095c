#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# crop_def.py  Routing problem of the touched nets, cut from a DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
ROUTING = ["M2", "M3", "M4", "M5", "M6", "M7"]
TILE = 5000


def fail(message):
    sys.exit(f"crop_def: {message}")


# ============================================================================
# LEF: cell sizes, layer widths, via layers
# ============================================================================

def read_lefs(paths, units):
    sizes = {}
    widths = {}
    via_layers = {}
    via_boxes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", match.group(2))
            if size:
                sizes[match.group(1)] = (round(float(size.group(1)) * units), round(float(size.group(2)) * units))
        for match in re.finditer(r"^LAYER (\S+)(.*?)^END \1", text, re.S | re.M):
            width = re.search(r"^\s*WIDTH\s+(\S+)\s*;", match.group(2), re.M)
            if width and match.group(1) in LAYERS:
                widths[match.group(1)] = round(float(width.group(1)) * units)
        for match in re.finditer(r"^VIA (\S+).*?^END \1", text, re.S | re.M):
            metals = [name for name in re.findall(r"LAYER (\S+)", match.group(0)) if name in LAYERS]
            via_layers[match.group(1)] = sorted(set(metals), key=LAYERS.index)
            rects = [[round(float(value) * units) for value in rect]
                     for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", match.group(0))]
            via_boxes[match.group(1)] = bounding(rects)
    return sizes, widths, via_layers, via_boxes


def bounding(rects):
    if not rects:
        fail("a via without shapes")
    return (min(rect[0] for rect in rects), min(rect[1] for rect in rects),
            max(rect[2] for rect in rects), max(rect[3] for rect in rects))


def def_via(statement):
    """Metal layers and extent of a via from the DEF's VIAS section."""
    rects = [[int(value) for value in rect]
             for rect in re.findall(r"\+ RECT \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
    metals = re.findall(r"\+ RECT (\S+)", statement)
    generated = re.search(r"\+ CUTSIZE (\d+) (\d+) .*?\+ LAYERS (\S+) \S+ (\S+) .*?\+ CUTSPACING (\d+) (\d+) "
                          r".*?\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)(?: .*?\+ ROWCOL (\d+) (\d+))?", statement)
    if generated:
        cut_x, cut_y, bottom, top, space_x, space_y = generated.groups()[:6]
        enclosures = [int(value) for value in generated.groups()[6:10]]
        rows = int(generated.group(11) or 1)
        columns = int(generated.group(12) or 1)
        width = columns * int(cut_x) + (columns - 1) * int(space_x)
        height = rows * int(cut_y) + (rows - 1) * int(space_y)
        half_x = width // 2 + max(enclosures[0], enclosures[2])
        half_y = height // 2 + max(enclosures[1], enclosures[3])
        rects.append([-half_x, -half_y, half_x, half_y])
        metals += [bottom, top]
    return sorted(set(layer for layer in metals if layer in LAYERS), key=LAYERS.index), bounding(rects)


# ============================================================================
# DEF sections
# ============================================================================

def split_sections(lines):
    sections = {}
    order = []
    current = None
    body = []
    for line in lines:
        word = line.split(" ", 1)[0].strip()
        if current is None and word in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS",
                                         "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS"):
            current = word
            body = [line]
            continue
        if current is not None:
            body.append(line)
            if line.startswith("END " + current):
                sections[current] = body
                order.append(current)
                current = None
            continue
        order.append(line)
    return sections, order


def entries(body):
    """Statements of a section, each from its '-' to its ';'."""
    items = []
    current = []
    for line in body[1:-1]:
        stripped = line.strip()
        if stripped.startswith("- ") and not current:
            current = [line]
        elif current:
            current.append(line)
        else:
            continue
        if stripped.endswith(";"):
            items.append(" ".join(part.strip() for part in current))
            current = []
    if current:
        fail("unterminated statement in a section")
    return items


def placed(box, x, y):
    return (x + box[0], y + box[1], x + box[2], y + box[3])


class Windows:
    """The windows as a set of tiles, so that any box is looked up quickly."""

    def __init__(self, rects):
        self.tiles = set()
        for x1, y1, x2, y2 in rects:
            for tile_x in range(x1 // TILE, x2 // TILE + 1):
                for tile_y in range(y1 // TILE, y2 // TILE + 1):
                    self.tiles.add((tile_x, tile_y))

    def overlaps(self, box):
        x1, y1, x2, y2 = box
        for tile_x in range(x1 // TILE, x2 // TILE + 1):
            for tile_y in range(y1 // TILE, y2 // TILE + 1):
                if (tile_x, tile_y) in self.tiles:
                    return True
        return False


# ============================================================================
# Regular wiring as shapes
# ============================================================================

def wiring_shapes(text, widths, rule_widths, via_layers):
    """Rectangles and vias of a net's regular wiring (ROUTED, FIXED or COVER)."""
    tokens = re.findall(r"\(|\)|[^\s()]+", text)
    rects = []
    vias = []
    index = 0
    layer = None
    tapered = False
    last = None
    previous = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = tokens[index + 1]
            if layer not in LAYERS:
                fail(f"unknown wiring layer {layer}")
            index += 2
            tapered = False
            last = None
            previous = None
            continue
        if token == "TAPER":
            tapered = True
            index += 1
            continue
        if token in ("TAPERRULE", "STYLE", "MASK"):
            fail(f"wiring keyword {token} is not handled")
        if token == "VIRTUAL":
            fail("virtual wiring is not handled")
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            index = end + 1
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            width = widths[layer] if tapered else rule_widths.get(layer, widths[layer])
            extension = int(values[2]) if len(values) > 2 and values[2] != "*" else width // 2
            point = (x, y, extension)
            if previous is not None:
                px, py, pext = previous
                if py == y:
                    rects.append((layer, min(px, x) - (pext if px < x else extension), y - width // 2,
                                  max(px, x) + (extension if px < x else pext), y + width // 2))
                elif px == x:
                    rects.append((layer, x - width // 2, min(py, y) - (pext if py < y else extension),
                                  x + width // 2, max(py, y) + (extension if py < y else pext)))
                else:
                    fail("diagonal wiring segment")
            previous = point
            last = (x, y)
            continue
        if token == "RECT":
            if tokens[index + 1] != "(":
                fail("malformed RECT in wiring")
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
            rects.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
            index += 7
            continue
        if token in ("+", ";"):
            break
        # A via at the last point; the path goes on from its other layer.
        if token not in via_layers:
            fail(f"unknown via {token}")
        vias.append((layer, token, last[0], last[1]))
        metals = via_layers[token]
        layer = metals[1] if layer == metals[0] else metals[0]
        previous = (last[0], last[1], widths[layer] // 2)
        index += 1
    return rects, vias


def rule_of(statement):
    match = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
    return match.group(1) if match else None


def wiring_of(statement):
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) .*?(?= \+ (?!ROUTED|FIXED|COVER|NOSHIELD)[A-Z]| ;$)", statement)
    return match.group(0)[2:] if match else ""


def connections_of(statement):
    head = statement.split(" + ", 1)[0]
    return re.findall(r"\( (\S+) (\S+) \)", head)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Cut the routing problem of the touched nets from a DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--touched", required=True, help="net names, one a line")
    parser.add_argument("--windows", required=True, help="x1 y1 x2 y2 in DEF units, one a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--routed", help="an earlier pass's routed DEF, whose touched nets keep their wires")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.def_file) as handle:
        lines = handle.read().split("\n")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(lines[:40])).group(1))
    sizes, widths, via_layers, via_boxes = read_lefs(arguments.lef, units)
    with open(arguments.touched) as handle:
        touched = {line.strip() for line in handle if line.strip()}
    with open(arguments.windows) as handle:
        windows = Windows([tuple(int(value) for value in line.split()) for line in handle if line.strip()])
    if not touched or not windows.tiles:
        fail("no touched nets or no windows")

    sections, order = split_sections(lines)
    routed = {}
    if arguments.routed:
        with open(arguments.routed) as handle:
            routed_sections, _ = split_sections(handle.read().split("\n"))
        sections["VIAS"] = routed_sections["VIAS"]
        for statement in entries(routed_sections["NETS"]):
            if " + ROUTED " in statement or " + FIXED " in statement:
                routed[statement.split()[1]] = statement
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if name not in sections:
            fail(f"no {name} section")
    die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", "\n".join(order)).groups()]

    # Vias of the DEF's own VIAS section
    for statement in entries(sections.get("VIAS", ["VIAS", "END VIAS"])):
        name = statement.split()[1]
        via_layers[name], via_boxes[name] = def_via(statement)

    # Widths of the non-default rules
    rules = {}
    for statement in entries(sections.get("NONDEFAULTRULES", ["NONDEFAULTRULES", "END NONDEFAULTRULES"])):
        name = statement.split()[1]
        rules[name] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", statement)}

    # Components that reach into a window
    kept_components = set()
    components = []
    for statement in entries(sections["COMPONENTS"]):
        words = statement.split()
        name, master = words[1], words[2]
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not place:
            fail(f"component {name} is not placed")
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place.group(1)), int(place.group(2))
        if windows.overlaps((x, y, x + width, y + height)):
            kept_components.add(name)
            components.append(statement)

    # Pins: those of touched nets stay, the others become shapes of their net
    pins = []
    held_pin_shapes = {}
    pin_of_net = {}
    for statement in entries(sections["PINS"]):
        name = statement.split()[1]
        net = re.search(r"\+ NET (\S+)", statement).group(1)
        if net in touched:
            pins.append(statement)
            pin_of_net.setdefault(net, []).append(name)
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not place or " + SPECIAL" in statement:
            continue
        if place.group(3) != "N":
            fail(f"pin {name} is not placed north")
        x, y = int(place.group(1)), int(place.group(2))
        for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            box = (x + int(x1), y + int(y1), x + int(x2), y + int(y2))
            if windows.overlaps(box):
                held_pin_shapes.setdefault(net, []).append((layer,) + box)

    # Nets: touched nets keep their connections, every other net becomes
    # fixed shapes of a special net
    nets = []
    held = []
    found = set()
    for statement in entries(sections["NETS"]):
        name = statement.split()[1]
        if name in ("VDD", "VSS") or re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        connections = [(component, pin) for component, pin in connections_of(statement)
                       if component == "PIN" or component in kept_components]
        head = " ".join(f"( {component} {pin} )" for component, pin in connections)
        use = re.search(r"\+ USE (\S+)", statement)
        use = f" + USE {use.group(1)}" if use else ""
        if name in touched:
            found.add(name)
            if any(component not in kept_components and component != "PIN" for component, _ in connections_of(statement)):
                fail(f"touched net {name} reaches a cell outside the windows")
            if name in routed:
                nets.append("    " + routed[name])
                continue
            rule = rule_of(statement)
            rule = f" + NONDEFAULTRULE {rule}" if rule else ""
            nets.append(f"    - {name} {head}{use}{rule} ;")
            continue
        rule = rule_of(statement)
        rects, vias = wiring_shapes(wiring_of(statement), widths, rules.get(rule, {}) if rule else {}, via_layers)
        rects = [rect for rect in rects if windows.overlaps(rect[1:])]
        rects += held_pin_shapes.get(name, [])
        vias = [via for via in vias if windows.overlaps(placed(via_boxes[via[1]], via[2], via[3]))]
        if not rects and not vias:
            continue
        connections = [(component, pin) for component, pin in connections if component != "PIN"]
        head = " ".join(f"( {component} {pin} )" for component, pin in connections)
        parts = [f"    - {name} {head}{use}"]
        # The router lengthens a special net's rectangle by half its width at
        # each end unless a shape type is given, and a corner then inside
        # that stretch escapes the corner-spacing check (rev B: 43 corner
        # misses against held wires in sign-off, none in the cut). A shape
        # type keeps each box exact; it holds for the next rectangle only.
        parts += [f"      + SHAPE STRIPE + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )" for layer, x1, y1, x2, y2 in rects]
        for number, (layer, via, x, y) in enumerate(vias):
            parts.append(f"      {'+ ROUTED' if number == 0 else 'NEW'} {layer} 0 ( {x} {y} ) {via}")
        held.append("\n".join(parts) + " ;")
    missing = touched - found
    if missing:
        fail(f"{len(missing)} touched nets not in the DEF, such as {sorted(missing)[:3]}")

    # Supply wiring that reaches into a window
    supplies = []
    for statement in entries(sections["SPECIALNETS"]):
        name = statement.split()[1]
        head, _, wiring = statement.partition(" + ROUTED ")
        # Supply connections name only the cells that stay in the cut
        connections = [(component, pin) for component, pin in connections_of(head)
                       if component in ("PIN", "*") or component in kept_components]
        use = head.split(" + ", 1)[1] if " + " in head else ""
        head = f"- {name} " + " ".join(f"( {component} {pin} )" for component, pin in connections) + (f" + {use}" if use else "")
        if not wiring:
            supplies.append(head + " ;")
            continue
        kept = []
        for element in ("ROUTED " + wiring.rstrip(" ;")).split(" NEW "):
            element = element.replace("ROUTED ", "", 1) if element.startswith("ROUTED ") else element
            words = element.split()
            layer, width = words[0], int(words[1])
            points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", element)]
            if not points:
                fail(f"special wiring element without points in {name}")
            half = width // 2
            box = (min(x for x, _ in points) - half, min(y for _, y in points) - half,
                   max(x for x, _ in points) + half, max(y for _, y in points) + half)
            if not element.rstrip().endswith(")"):
                via = words[-1]
                if via not in via_boxes:
                    fail(f"unknown via {via} in {name}")
                box = placed(via_boxes[via], *points[-1])
            if windows.overlaps(box):
                kept.append(element)
        if kept:
            supplies.append(head + "\n      + ROUTED " + "\n      NEW ".join(kept) + " ;")

    # Routing blockages over every tile that no window reaches
    blockages = []
    for tile_y in range(die[1] // TILE, (die[3] - 1) // TILE + 1):
        run = None
        for tile_x in range(die[0] // TILE, (die[2] - 1) // TILE + 2):
            blocked = tile_x * TILE < die[2] and (tile_x, tile_y) not in windows.tiles
            if blocked and run is None:
                run = tile_x
            elif not blocked and run is not None:
                box = (run * TILE, tile_y * TILE, min(tile_x * TILE, die[2]), min((tile_y + 1) * TILE, die[3]))
                for layer in ROUTING:
                    blockages.append(f"    - LAYER {layer} RECT ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} ) ;")
                run = None

    # ============================================================================
    # Output
    # ============================================================================

    out = []
    for item in order:
        if item in sections:
            if item == "COMPONENTS":
                out.append(f"COMPONENTS {len(components)} ;")
                out += ["    " + statement for statement in components]
                out.append("END COMPONENTS")
            elif item == "PINS":
                out.append(f"PINS {len(pins)} ;")
                out += ["    " + statement for statement in pins]
                out.append("END PINS")
            elif item == "BLOCKAGES":
                continue
            elif item == "SPECIALNETS":
                out.append(f"BLOCKAGES {len(blockages)} ;")
                out += blockages
                out.append("END BLOCKAGES")
                out.append(f"SPECIALNETS {len(supplies) + len(held)} ;")
                out += ["    " + statement for statement in supplies]
                out += held
                out.append("END SPECIALNETS")
            elif item == "NETS":
                out.append(f"NETS {len(nets)} ;")
                out += nets
                out.append("END NETS")
            elif item in ("REGIONS", "GROUPS"):
                continue
            else:
                out += sections[item]
        else:
            out.append(item)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"crop_def: {len(components)} components, {len(pins)} pins, {len(nets)} touched nets, "
          f"{len(held)} held nets as fixed shapes, {len(blockages)} blockages, {len(windows.tiles)} window tiles")


if __name__ == "__main__":
    main()
