#!/usr/bin/env python3
# ============================================================================
# context_shapes.py
# Other level's metal, placed as context shapes
# ============================================================================

import argparse
import itertools
import os
import re
import sys

PREFIX = "context_"
ROUTING_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SPECIAL_STATUS = {"ROUTED", "FIXED", "COVER", "SHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# Shapes of a net that come within this distance (DEF units) of the pin
# where it meets the other level's net are left out. The two nets are one
# conductor there, and that coupling is no load.
PIN_CLEARANCE = 50

# The slice's abstract draws its own M6 as it is, so the extraction session
# checks that every context shape that lands on M6 at the top lies on it.
CHECKED_LAYER = "M6"


class Unusable(Exception):
    pass


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------
def read_tech_lef(path, dbu):
    """Routing layers with their default width, and the metal of each via."""
    widths = {}
    vias = {}
    layer = None
    routing = False
    via = None
    try:
        handle = open(path)
    except OSError as error:
        raise Unusable(f"{path}: {error}")
    with handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if via is None and words[0] == "LAYER" and len(words) == 2:
                layer, routing = words[1], False
            elif via is None and words[:2] == ["TYPE", "ROUTING"]:
                routing = True
            elif via is None and routing and words[0] == "WIDTH" and words[2:] == [";"] and layer not in widths:
                widths[layer] = round(float(words[1]) * dbu)
            elif words[0] == "VIA" and len(words) >= 2:
                via, layer = words[1], None
                vias[via] = []
            elif via is not None and words[0] == "LAYER":
                layer = words[1]
            elif via is not None and words[0] == "RECT":
                box = [round(float(value) * dbu) for value in words[1:5]]
                vias[via].append((layer, *box))
            elif via is not None and words[0] == "END" and words[1:2] == [via]:
                via, layer = None, None
            elif via is None and words[0] == "END" and words[1:2] == [layer]:
                layer, routing = None, False
    if not widths or not vias:
        raise Unusable(f"{path}: no routing layers or vias found")
    return widths, {name: [rect for rect in rects if rect[0] in widths] for name, rects in vias.items()}


# ----------------------------------------------------------------------------
# DEF sections and statements
# ----------------------------------------------------------------------------
def read_lines(path):
    try:
        with open(path) as handle:
            return handle.readlines()
    except OSError as error:
        raise Unusable(f"{path}: {error}")


def statements(lines, name):
    """Each '- ... ;' statement of a section, as one list of tokens."""
    start = None
    for index, line in enumerate(lines):
        if line.startswith(name + " "):
            start = index
            break
    if start is None:
        return
    tokens = []
    for line in itertools.islice(lines, start + 1, None):
        if line.startswith("END " + name):
            break
        words = line.split()
        if not words:
            continue
        tokens.extend(words)
        if words[-1] == ";":
            if tokens[0] != "-":
                raise Unusable(f"{name}: a statement does not start with '-': {' '.join(tokens[:6])}")
            yield tokens
            tokens = []
    else:
        raise Unusable(f"section {name} has no end")
    if tokens:
        raise Unusable(f"{name}: a statement has no ';': {' '.join(tokens[:6])}")


def header_numbers(lines, keyword):
    for line in lines:
        if line.startswith(keyword + " "):
            return [int(value) for value in re.findall(r"-?\d+", line)]
    raise Unusable(f"no {keyword}")


def def_vias(lines, widths):
    """Metal boxes of each via that the DEF defines, around its origin."""
    vias = {}
    for tokens in statements(lines, "VIAS"):
        name = tokens[1]
        fields = {}
        rects = []
        index = 2
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise Unusable(f"via {name}: unexpected '{tokens[index]}'")
            keyword = tokens[index + 1]
            if keyword == "RECT":
                numbers = [int(value) for value in tokens[index + 3:index + 11] if value not in ("(", ")")]
                rects.append((tokens[index + 2], *numbers[:4]))
                index += 11
            elif keyword in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"):
                end = index + 2
                while tokens[end] not in ("+", ";"):
                    end += 1
                fields[keyword] = tokens[index + 2:end]
                index = end
            else:
                raise Unusable(f"via {name}: + {keyword} is not supported")
        if "VIARULE" in fields:
            cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
            space_x, space_y = (int(value) for value in fields["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
            rows, columns = (int(value) for value in fields["ROWCOL"])
            bottom, _, top = fields["LAYERS"]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            rects = [(bottom, -half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y),
                     (top, -half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y)]
            rects = [(layer, *(round(value) for value in box)) for layer, *box in rects]
        vias[name] = [rect for rect in rects if rect[0] in widths]
    return vias


def rule_widths(lines):
    """Width and wire extension of each layer of each non-default rule."""
    rules = {}
    for tokens in statements(lines, "NONDEFAULTRULES"):
        layers = {}
        for index, token in enumerate(tokens):
            if token == "LAYER" and tokens[index - 1] == "+":
                width, extension = None, None
                step = index + 2
                while tokens[step] not in ("+", ";"):
                    if tokens[step] == "WIDTH":
                        width = int(tokens[step + 1])
                    elif tokens[step] == "WIREEXT":
                        extension = int(tokens[step + 1])
                    step += 1
                layers[tokens[index + 1]] = (width, extension)
        rules[tokens[1]] = layers
    return rules


def point(tokens, index, last):
    """A DEF point at tokens[index] == '(', with '*' taken from the last one."""
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3) or "*" in values[:2] and last is None:
        raise Unusable(f"bad point: {' '.join(tokens[index:close + 1])}")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 else None
    return (x, y, extension), close + 1


def skip_attribute(tokens, index):
    """From a '+', past one attribute that carries no wiring."""
    index += 2
    while tokens[index] not in ("+", ";"):
        if tokens[index] == "(":
            index = tokens.index(")", index)
        index += 1
    return index


# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------
# Wiring is read into elements, in the DEF's coordinates:
#   ("wire", layer, width, extension, start, end)  a centre line; each end
#       is (x, y, extension or None), and the element's extension is the
#       one that an end without its own gets
#   ("via", name, x, y)
#   ("rect", layer, x0, y0, x1, y1)
def regular_wiring(tokens, index, elements, net, layer_rule):
    while True:
        layer = tokens[index]
        index += 1
        tapered = tokens[index] == "TAPER"
        if tapered:
            index += 1
        width, extension = layer_rule(layer, tapered)
        last = None
        via_seen = False
        while True:
            token = tokens[index]
            if token == "(":
                if via_seen:
                    raise Unusable(f"net {net}: a path goes on after a via")
                here, index = point(tokens, index, last)
                if last is not None:
                    elements.append(("wire", layer, width, extension, last, here))
                last = here
            elif token == "RECT":
                if last is None:
                    raise Unusable(f"net {net}: RECT without a point")
                close = tokens.index(")", index + 1)
                dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:close])
                elements.append(("rect", layer, last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
                index = close + 1
            elif token == "NEW":
                index += 1
                break
            elif token in ("+", ";"):
                return index
            elif token in ("MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"):
                raise Unusable(f"net {net}: {token} in its wiring is not supported")
            else:
                if last is None:
                    raise Unusable(f"net {net}: via {token} without a point")
                elements.append(("via", token, last[0], last[1]))
                via_seen = True
                index += 1
                if tokens[index] in ORIENTS:
                    raise Unusable(f"net {net}: via {token} with an orientation is not supported")


def special_wiring(tokens, index, elements, net):
    while True:
        layer = tokens[index]
        width = int(tokens[index + 1])
        index += 2
        while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
            if tokens[index + 1] != "SHAPE":
                raise Unusable(f"special net {net}: {tokens[index + 1]} is not supported")
            index += 3
        last = None
        while True:
            token = tokens[index]
            if token == "(":
                here, index = point(tokens, index, last)
                if last is not None:
                    elements.append(("wire", layer, width, 0, last, here))
                last = here
            elif token == "NEW":
                index += 1
                break
            elif token in ("+", ";"):
                return index
            elif token == "MASK":
                raise Unusable(f"special net {net}: MASK is not supported")
            else:
                if last is None:
                    raise Unusable(f"special net {net}: via {token} without a point")
                name = token
                index += 1
                if tokens[index] in ORIENTS:
                    raise Unusable(f"special net {net}: via {name} with an orientation is not supported")
                columns, rows, step_x, step_y = 1, 1, 0, 0
                if tokens[index] == "DO":
                    columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
                    step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                    index += 7
                for column in range(columns):
                    for row in range(rows):
                        elements.append(("via", name, last[0] + column * step_x, last[1] + row * step_y))


def read_nets(lines, widths, rules):
    """Regular nets: connections and wiring elements."""
    nets = {}
    for tokens in statements(lines, "NETS"):
        name = tokens[1]
        index = 2
        connections = []
        while tokens[index] == "(":
            close = tokens.index(")", index)
            connections.append(tuple(tokens[index + 1:close]))
            index = close + 1
        rule = None
        for position, token in enumerate(tokens):
            if token == "NONDEFAULTRULE" and tokens[position - 1] == "+":
                rule = tokens[position + 1]
                if rule not in rules:
                    raise Unusable(f"net {name}: rule {rule} is not defined")

        # A tapered segment, and any segment of a net without a rule, has
        # the layer's default width and half of it as extension.
        def layer_rule(layer, tapered):
            if layer not in widths:
                return None, None
            width, extension = widths[layer], None
            if rule is not None and not tapered and layer in rules[rule]:
                width, extension = rules[rule][layer]
                width = width or widths[layer]
            return width, width // 2 if extension is None else extension

        elements = []
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise Unusable(f"net {name}: unexpected '{tokens[index]}'")
            keyword = tokens[index + 1]
            if keyword in ROUTING_STATUS:
                index = regular_wiring(tokens, index + 2, elements, name, layer_rule)
            elif keyword in ("SUBNET", "VPIN", "SHIELDNET"):
                raise Unusable(f"net {name}: {keyword} is not supported")
            else:
                index = skip_attribute(tokens, index)
        nets[name] = {"connections": connections, "elements": elements}
    return nets


def read_special_nets(lines):
    nets = {}
    for tokens in statements(lines, "SPECIALNETS"):
        name = tokens[1]
        index = 2
        while tokens[index] == "(":
            index = tokens.index(")", index) + 1
        use = None
        elements = []
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise Unusable(f"special net {name}: unexpected '{tokens[index]}'")
            keyword = tokens[index + 1]
            if keyword in SPECIAL_STATUS:
                index += 3 if keyword == "SHIELD" else 2
                index = special_wiring(tokens, index, elements, name)
            elif keyword == "USE":
                use = tokens[index + 2]
                index += 3
            elif keyword in ("RECT", "POLYGON", "VIA"):
                raise Unusable(f"special net {name}: + {keyword} is not supported")
            else:
                index = skip_attribute(tokens, index)
        nets[name] = {"use": use, "elements": elements}
    return nets


def placements(lines, names):
    found = {}
    for tokens in statements(lines, "COMPONENTS"):
        if tokens[1] not in names:
            continue
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED") and tokens[index - 1] == "+":
                found[tokens[1]] = (tokens[2], int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
    missing = [name for name in names if name not in found]
    if missing:
        raise Unusable(f"instances not placed in the top DEF: {' '.join(missing)}")
    return found


def pin_rects(lines):
    """Pin shapes by pin name, in the DEF's coordinates."""
    pins = {}
    for tokens in statements(lines, "PINS"):
        name = tokens[1]
        shapes = []
        rects = []
        for index, token in enumerate(tokens):
            if tokens[index - 1] != "+":
                continue
            if token == "LAYER":
                numbers = []
                step = index + 2
                while len(numbers) < 4:
                    if re.fullmatch(r"-?\d+", tokens[step]) and tokens[step - 1] not in ("MASK", "SPACING",
                                                                                         "DESIGNRULEWIDTH"):
                        numbers.append(int(tokens[step]))
                    step += 1
                shapes.append(numbers)
            elif token == "POLYGON":
                raise Unusable(f"pin {name}: POLYGON is not supported")
            elif token in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
                if orient != "N":
                    raise Unusable(f"pin {name}: orientation {orient} is not supported")
                rects.extend((x + x0, y + y0, x + x1, y + y1) for x0, y0, x1, y1 in shapes)
                shapes = []
        if shapes:
            raise Unusable(f"pin {name}: shapes without a placement")
        pins[name] = rects
    return pins


# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------
# Each element becomes shapes: ("path", layer, x0, y0, x1, y1) for a wire of
# the layer's default width and extension, which the database draws as the
# layout does, or ("box", layer, x0, y0, x1, y1) for any other metal.
def shapes_of(element, vias, widths):
    kind = element[0]
    if kind == "rect":
        return [("box", element[1], *ordered(*element[2:6]))]
    if kind == "via":
        name, x, y = element[1:]
        if name not in vias:
            raise Unusable(f"via {name} is defined neither in the DEF nor in the LEF")
        return [("box", layer, x + x0, y + y0, x + x1, y + y1) for layer, x0, y0, x1, y1 in vias[name]]
    _, layer, width, extension, start, end = element
    if layer not in widths:
        return []
    if width == widths[layer] and extension == width // 2 and start[2] is None and end[2] is None:
        return [("path", layer, start[0], start[1], end[0], end[1])]
    (ax, ay, ae), (bx, by, be) = start, end
    ae = extension if ae is None else ae
    be = extension if be is None else be
    half = width // 2
    if ay == by:
        if ax > bx:
            (ax, ae), (bx, be) = (bx, be), (ax, ae)
        return [("box", layer, ax - ae, ay - half, bx + be, ay + width - half)]
    if ax == bx:
        if ay > by:
            (ay, ae), (by, be) = (by, be), (ay, ae)
        return [("box", layer, ax - half, ay - ae, ax + width - half, by + be)]
    raise Unusable(f"a diagonal wire on {layer} at ({ax} {ay})")


def ordered(x0, y0, x1, y1):
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def extent(shape, widths):
    """The metal of a shape as a box."""
    kind, layer, x0, y0, x1, y1 = shape
    if kind == "box":
        return x0, y0, x1, y1
    half = widths[layer] // 2
    x0, y0, x1, y1 = ordered(x0, y0, x1, y1)
    return x0 - half, y0 - half, x1 + half, y1 + half


def clipped(shape, region, widths):
    """The part of a shape inside the region, or None."""
    rx0, ry0, rx1, ry1 = region
    x0, y0, x1, y1 = extent(shape, widths)
    if x1 <= rx0 or x0 >= rx1 or y1 <= ry0 or y0 >= ry1:
        return None
    if rx0 <= x0 and x1 <= rx1 and ry0 <= y0 and y1 <= ry1:
        return shape
    return ("box", shape[1], max(x0, rx0), max(y0, ry0), min(x1, rx1), min(y1, ry1))


def touches(box, rect, margin):
    return (box[0] <= rect[2] + margin and rect[0] - margin <= box[2] and
            box[1] <= rect[3] + margin and rect[1] - margin <= box[3])


class Placement:
    """An instance of a cell whose outline is `die`, at its DEF location."""

    def __init__(self, die, x, y, orient):
        if orient not in ("N", "FS", "S", "FN"):
            raise Unusable(f"orientation {orient} is not supported")
        self.x0, self.y0, self.x1, self.y1 = die
        self.x, self.y = x, y
        self.flip_x = orient in ("S", "FN")
        self.flip_y = orient in ("S", "FS")

    def outward(self, x, y):
        return (self.x + (self.x1 - x if self.flip_x else x - self.x0),
                self.y + (self.y1 - y if self.flip_y else y - self.y0))

    def inward(self, x, y):
        return (self.x1 - (x - self.x) if self.flip_x else x - self.x + self.x0,
                self.y1 - (y - self.y) if self.flip_y else y - self.y + self.y0)

    def outline(self):
        return self.x, self.y, self.x + self.x1 - self.x0, self.y + self.y1 - self.y0


def moved(shape, move):
    kind, layer, x0, y0, x1, y1 = shape
    ax, ay = move(x0, y0)
    bx, by = move(x1, y1)
    if kind == "path":
        return (kind, layer, ax, ay, bx, by)
    return (kind, layer, *ordered(ax, ay, bx, by))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Write the other level's metal as context shapes.")
    parser.add_argument("mode", choices=["top", "slice"],
                        help="top: the slices' metal for the top; slice: the top's metal over one slice")
    parser.add_argument("--top", required=True, help="top DEF")
    parser.add_argument("--slice", required=True, help="slice DEF")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--instances", nargs="+", required=True, help="slice instances")
    parser.add_argument("--layers", nargs="+", required=True, help="metal layers taken as context")
    parser.add_argument("--halo", type=float, default=0.0, help="um around the slice outline, slice mode")
    parser.add_argument("--out", required=True, help="shape list for the extraction session")
    parser.add_argument("--map", required=True, help="table of the context nets")
    args = parser.parse_args()

    if args.mode == "slice" and len(args.instances) != 1:
        raise Unusable("slice mode takes one instance")
    top_lines = read_lines(args.top)
    slice_lines = read_lines(args.slice)
    dbu = header_numbers(top_lines, "UNITS DISTANCE MICRONS")[0]
    if header_numbers(slice_lines, "UNITS DISTANCE MICRONS")[0] != dbu:
        raise Unusable("the two DEFs have different units")
    widths, tech_vias = read_tech_lef(args.lef, dbu)
    layers = set(args.layers)
    if not layers <= set(widths):
        raise Unusable(f"not routing layers: {' '.join(sorted(layers - set(widths)))}")

    top_nets = read_nets(top_lines, widths, rule_widths(top_lines))
    slice_nets = read_nets(slice_lines, widths, rule_widths(slice_lines))
    if args.mode == "top":
        source_lines, source_nets, target_nets = slice_lines, slice_nets, top_nets
    else:
        source_lines, source_nets, target_nets = top_lines, top_nets, slice_nets
    taken = [name for name in target_nets if name.startswith(PREFIX)]
    if taken:
        raise Unusable(f"the layout already has nets named {PREFIX}*, such as {taken[0]}")
    source_special = read_special_nets(source_lines)
    vias = dict(tech_vias)
    vias.update(def_vias(source_lines, widths))

    # Slice pins, and the top net on each pin of each instance
    slice_die = header_numbers(slice_lines, "DIEAREA")
    if len(slice_die) != 4:
        raise Unusable("the slice outline is not a rectangle")
    slice_pins = pin_rects(slice_lines)
    placed = placements(top_lines, args.instances)
    pin_slice_net = {}
    for net, data in slice_nets.items():
        for connection in data["connections"]:
            if connection[0] == "PIN":
                pin_slice_net[connection[1]] = net
    pin_top_net = {}
    for net, data in top_nets.items():
        for connection in data["connections"]:
            if len(connection) == 2 and connection[0] in args.instances:
                pin_top_net[connection] = net

    counts = {"nets": 0, "shapes": 0, "supply shapes": 0, "left out at pins": 0}
    pins_met = set()
    halo = round(args.halo * dbu)
    design = next((line.split()[1] for line in slice_lines if line.startswith("DESIGN ")), None)
    out = open(args.out + ".new", "w")
    table = open(args.map, "w")
    table.write("context\tinstance\tsource\tjoined\n")
    out.write("widths " + " ".join(f"{layer} {widths[layer]}" for layer in sorted(layers)) + "\n")
    if args.mode == "top" and CHECKED_LAYER in layers:
        out.write(f"check {CHECKED_LAYER}\n")
    for instance in args.instances:
        cell, x, y, orient = placed[instance]
        if cell != design:
            raise Unusable(f"{instance} is a {cell}, and the slice DEF holds {design}")
        placement = Placement(slice_die, x, y, orient)
        if args.mode == "top":
            move, region = placement.outward, None
            out.write(f"instance {instance}\n")
        else:
            x0, y0, x1, y1 = placement.outline()
            move, region = placement.inward, (x0 - halo, y0 - halo, x1 + halo, y1 + halo)
            out.write(f"outline {slice_die[0] - halo} {slice_die[1] - halo} "
                      f"{slice_die[2] + halo} {slice_die[3] + halo}\n")

        # Pins of this instance by source net, with the net met there
        meets = {}
        for (member, pin), top_net in pin_top_net.items():
            if member == instance and pin in pin_slice_net:
                slice_net = pin_slice_net[pin]
                if args.mode == "top":
                    meets.setdefault(slice_net, []).append((pin, top_net))
                else:
                    meets.setdefault(top_net, []).append((pin, slice_net))

        def placed_shapes(elements, keep_out):
            kept = []
            for element in elements:
                for shape in shapes_of(element, vias, widths):
                    if shape[1] not in layers:
                        continue
                    if region is not None:
                        shape = clipped(shape, region, widths)
                        if shape is None:
                            continue
                    local = shape if args.mode == "top" else moved(shape, move)
                    met = [pin for pin, rect in keep_out if touches(extent(local, widths), rect, PIN_CLEARANCE)]
                    if met:
                        pins_met.update((instance, pin) for pin in met)
                        counts["left out at pins"] += 1
                        continue
                    kept.append(moved(shape, move) if args.mode == "top" else local)
            return kept

        number = 0
        for net in sorted(source_nets):
            keep_out = [(pin, rect) for pin, _ in meets.get(net, []) for rect in slice_pins.get(pin, [])]
            shapes = placed_shapes(source_nets[net]["elements"], keep_out)
            if not shapes:
                continue
            number += 1
            name = f"{PREFIX}{instance}_{number}"
            out.write(f"net {name}\n")
            for shape in shapes:
                out.write(" ".join(str(value) for value in shape) + "\n")
            partners = sorted({other for _, other in meets.get(net, [])})
            table.write(f"{name}\t{instance}\t{net}\t{' '.join(partners) or '-'}\n")
            counts["nets"] += 1
            counts["shapes"] += len(shapes)

        for net, data in sorted(source_special.items()):
            if data["use"] not in ("POWER", "GROUND"):
                continue
            shapes = placed_shapes(data["elements"], [])
            if shapes:
                out.write(f"supply {net}\n")
                for shape in shapes:
                    out.write(" ".join(["box", shape[1], *(str(value) for value in extent(shape, widths))]) + "\n")
                counts["supply shapes"] += len(shapes)
    out.write("end\n")
    out.close()
    table.close()

    if counts["nets"] == 0:
        raise Unusable(f"no signal metal on {' '.join(sorted(layers))} lies at {' '.join(args.instances)}")

    # The two levels' wires meet at the pins, or the placement is wrong.
    joined = sum(1 for (member, pin) in pin_top_net if pin in pin_slice_net)
    if not pins_met:
        raise Unusable(f"no shape meets the other level at any of the {joined} joined pins")
    counts["pins met"] = len(pins_met)
    os.replace(args.out + ".new", args.out)
    summary = ", ".join(f"{value} {name}" for name, value in counts.items())
    print(f"context shapes {args.out}: {summary}")


if __name__ == "__main__":
    try:
        main()
    except Unusable as error:
        print(f"FAIL  {error}")
        sys.exit(1)
