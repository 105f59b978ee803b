#!/usr/bin/env python3
# ============================================================================
# compare_revisions.py
# A0 and B0 outlines, pins and slice layout compared
# ============================================================================

import argparse
import hashlib
import os
import re
import sys
import traceback
import xml.etree.ElementTree as ElementTree
from decimal import Decimal
from itertools import zip_longest

import klayout.db as db

STRIP_SENTENCE = re.compile(r"The strip is (\d+\.\d+) um high")

# B0 leaves a strip of at least 6% of A0's height
B0_HEIGHT_SHARE = Decimal("0.94")
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
SLICE_LINE = re.compile(r"^\s*- (u_slice\d+) (\S+) \+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;$")

# ASAP7 placement boundary layer
BOUNDARY_LAYER = (235, 0)

# DEF orientation of a GDS placement, by mirror and rotation in degrees
PLACEMENT_ORIENTATIONS = {
    (False, 0): "N", (False, 90): "W", (False, 180): "S", (False, 270): "E",
    (True, 0): "FS", (True, 90): "FW", (True, 180): "FN", (True, 270): "FE",
}

# A point of a pin shape turned by the pin's orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),   "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),  "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),   "FE": lambda x, y: (-y, -x),
}


class Unusable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unusable(f"{path}: {error}")


# ----------------------------------------------------------------------------
# Strip height
# ----------------------------------------------------------------------------
def strip_height(plan):
    text = " ".join(read_text(plan).split())
    found = STRIP_SENTENCE.findall(text)
    if len(found) != 1:
        raise Unusable(f"{plan} gives the strip height {len(found)} times, where it must give it once")
    return Decimal(found[0])


# ----------------------------------------------------------------------------
# DEF: outline, slice instances and pins
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.units = None
        self.die = None
        self.slices = {}
        self.pins = {}
        self.supplies = 0
        declared = None
        section = None
        statement = []
        try:
            handle = open(path)
        except OSError as error:
            raise Unusable(f"{path}: {error}")
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "DESIGN":
                        self.name = words[1]
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                        if len(numbers) != 4:
                            raise Unusable(f"{path}:{number}: the die area is no rectangle")
                        self.die = tuple(numbers)
                    elif words[0] in ("COMPONENTS", "PINS"):
                        section = words[0]
                        if section == "PINS":
                            declared = int(words[1])
                elif words[0] == "END" and words[1:2] == [section]:
                    if section == "PINS":
                        break
                    section = None
                elif section == "COMPONENTS" and words[0] == "-" and words[1:2] and words[1] in SLICES:
                    match = SLICE_LINE.match(line)
                    if not match:
                        raise Unusable(f"{path}:{number}: unparsed slice line: {line.strip()}")
                    name, master, status, x, y, orientation = match.groups()
                    if name in self.slices:
                        raise Unusable(f"{path}:{number}: {name} is placed twice")
                    self.slices[name] = (master, status, int(x), int(y), orientation)
                elif section == "PINS":
                    statement.append(line)
                    if line.rstrip().endswith(";"):
                        self.add_pin(" ".join(statement), number)
                        statement = []
            else:
                raise Unusable(f"{path} ends before the end of its PINS section")
        if self.name is None or self.units is None or self.die is None:
            raise Unusable(f"{path} has no DESIGN, UNITS or DIEAREA line")
        if len(self.pins) + self.supplies != declared:
            raise Unusable(f"{path} declares {declared} pins and holds {len(self.pins) + self.supplies}")
        missing = [name for name in SLICES if name not in self.slices]
        if missing:
            raise Unusable(f"{path} places no {', '.join(missing)}")

    # Every keyword of a pin statement must be known, or the statement fails.
    def add_pin(self, text, number):
        words = text.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
        if len(words) < 2 or words[0] != "-":
            raise Unusable(f"{self.path}:{number}: unparsed pin statement: {text.strip()[:80]}")
        name = words[1]
        use = "SIGNAL"
        ports = [{"shapes": [], "origin": None}]
        index = 2
        try:
            while index < len(words):
                keyword = words[index + 1] if words[index] == "+" else None
                if keyword in ("NET", "DIRECTION", "USE"):
                    if keyword == "USE":
                        use = words[index + 2]
                    index += 3
                elif keyword == "SPECIAL":
                    index += 2
                elif keyword == "PORT":
                    if ports[-1]["shapes"]:
                        ports.append({"shapes": [], "origin": None})
                    index += 2
                elif keyword == "LAYER" and words[index + 3] == "(":
                    layer = words[index + 2]
                    x0, y0, x1, y1 = (int(words[index + offset]) for offset in (4, 5, 8, 9))
                    ports[-1]["shapes"].append((layer, x0, y0, x1, y1))
                    index += 11
                elif keyword in ("FIXED", "PLACED", "COVER"):
                    x, y, orientation = int(words[index + 3]), int(words[index + 4]), words[index + 6]
                    if orientation not in ORIENTATIONS:
                        raise ValueError(orientation)
                    ports[-1]["origin"] = (x, y, orientation)
                    index += 7
                else:
                    raise ValueError(words[index:index + 2])
        except (IndexError, ValueError):
            raise Unusable(f"{self.path}:{number}: unparsed pin statement: {text.strip()[:80]}")

        # Supply pins carry the power grid, which each revision draws anew.
        if use in ("POWER", "GROUND"):
            self.supplies += 1
            return
        shapes = []
        for port in ports:
            if port["origin"] is None or not port["shapes"]:
                raise Unusable(f"{self.path}:{number}: pin {name} has a port without a placed shape")
            x, y, orientation = port["origin"]
            turn = ORIENTATIONS[orientation]
            for layer, x0, y0, x1, y1 in port["shapes"]:
                (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
                shapes.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
        self.pins[name] = tuple(sorted(shapes))

    def side(self, shapes):
        left, bottom, right, top = self.die
        touched = set()
        for _, x0, y0, x1, y1 in shapes:
            touched |= {side for side, hit in (("west", x0 <= left), ("east", x1 >= right),
                                               ("south", y0 <= bottom), ("north", y1 >= top)) if hit}
        return touched.pop() if len(touched) == 1 else None

    def microns(self, value):
        return f"{value / self.units:.3f}"

    def describe(self, shapes):
        return ", ".join(f"{layer} ({' '.join(self.microns(v) for v in box)})" for layer, *box in shapes)


# ----------------------------------------------------------------------------
# GDS: slice cell content and placements
# ----------------------------------------------------------------------------
# Digest of a cell's shapes per layer, through its whole tree. Child cells are
# known by their own digest, not their name. Shapes count as a set, because
# the GDS merge reads the kit's cells twice (from the kit's GDS and again
# from the slice's), so every standard cell in a top's GDS holds each shape
# twice.
def layer_digests(layout, cell_index, known):
    if cell_index in known:
        return known[cell_index]
    cell = layout.cell(cell_index)
    lines = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        items = set()
        for shape in cell.shapes(layer).each():
            items.add(f"text {shape.text}" if shape.is_text() else f"shape {shape.polygon}")
        if items:
            lines.setdefault(f"{info.layer}/{info.datatype}", []).extend(sorted(items))
    for instance in cell.each_inst():
        array = instance.cell_inst
        placement = f"{array.cplx_trans} {array.a} {array.b} {array.na} {array.nb}"
        for layer, digest in layer_digests(layout, instance.cell_index, known).items():
            lines.setdefault(layer, []).append(f"cell {digest} {placement}")
    known[cell_index] = {layer: hashlib.sha256("\n".join(sorted(items)).encode()).hexdigest()
                         for layer, items in lines.items()}
    return known[cell_index]


def read_slice_gds(path, slice_name, top_name=None):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unusable(f"{path}: {error}")
    if not layout.has_cell(slice_name):
        raise Unusable(f"{path} holds no cell {slice_name}")
    slice_cell = layout.cell(slice_name)
    digests = layer_digests(layout, slice_cell.cell_index(), {})
    boundary_layer = layout.find_layer(*BOUNDARY_LAYER)
    if boundary_layer is None or slice_cell.shapes(boundary_layer).is_empty():
        raise Unusable(f"{path}: {slice_name} has no placement boundary on layer {BOUNDARY_LAYER[0]}/{BOUNDARY_LAYER[1]}")
    boundary = slice_cell.dbbox_per_layer(boundary_layer)

    # Placements as DEF gives them, the boundary's lower left corner and the
    # orientation
    placements = None
    if top_name is not None:
        if not layout.has_cell(top_name):
            raise Unusable(f"{path} holds no cell {top_name}")
        placements = []
        for instance in layout.cell(top_name).each_inst():
            if instance.cell_index != slice_cell.cell_index():
                continue
            turn = instance.dcplx_trans
            corner = (turn * boundary).p1
            orientation = PLACEMENT_ORIENTATIONS.get((turn.is_mirror(), round(turn.angle) % 360), str(turn))
            placements.append(f"({corner.x:.3f}, {corner.y:.3f}) {orientation}")
        placements.sort()
    return digests, boundary, placements


def combined(digests):
    text = "\n".join(f"{layer} {digest}" for layer, digest in sorted(digests.items()))
    return hashlib.sha256(text.encode()).hexdigest()


# ----------------------------------------------------------------------------
# LEF: the slice macro that each top's GDS merge read
# ----------------------------------------------------------------------------
def macro_text(path, name):
    lines = read_text(path).splitlines()
    starts = [index for index, line in enumerate(lines) if line.split() == ["MACRO", name]]
    ends = [index for index, line in enumerate(lines) if line.split() == ["END", name]]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        return None
    return "\n".join(line.rstrip() for line in lines[starts[0]:ends[0] + 1])


def merged_lef(layer_file, name):
    try:
        root = ElementTree.parse(layer_file).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unusable(f"{layer_file}: {error}")
    # The paths are relative to the layer file's folder, and are resolved by
    # the file system, as the merge resolved them, since they can climb out
    # through a linked build folder.
    folder = os.path.dirname(layer_file)
    found = []
    for entry in root.iter("lef-files"):
        path = os.path.join(folder, entry.text.strip())
        text = macro_text(path, name)
        if text is not None:
            found.append((os.path.realpath(path), text))
    if len(found) != 1:
        raise Unusable(f"{layer_file} names {len(found)} LEF files with a macro {name}, where it must name one")
    return found[0]


def short(text):
    return hashlib.sha256(text.encode()).hexdigest()[:12]


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def compare(args):
    rows = []
    failures = []

    def row(item, a0, b0, faults):
        rows.append((item, a0, b0, "ok" if not faults else "FAIL"))
        failures.extend(faults)

    strip = strip_height(args.plan)
    a0 = Design(args.a0[0])
    b0 = Design(args.b0[0])
    if a0.units != b0.units:
        raise Unusable(f"the DEF units differ: A0 {a0.units}, B0 {b0.units} per um")
    strip_units = strip * a0.units
    if strip_units != int(strip_units):
        raise Unusable(f"the strip height {strip} um is no whole number of DEF units")
    strip_units = int(strip_units)

    # Outline
    a0_width, a0_height = a0.die[2] - a0.die[0], a0.die[3] - a0.die[1]
    b0_width, b0_height = b0.die[2] - b0.die[0], b0.die[3] - b0.die[1]
    faults = [] if b0_width == a0_width else [f"B0 is {b0.microns(b0_width)} um wide, A0 {a0.microns(a0_width)} um"]
    if a0.die[:2] != b0.die[:2]:
        faults.append(f"the die origins differ: A0 {a0.die[:2]}, B0 {b0.die[:2]}")
    row("outline width (um)", a0.microns(a0_width), b0.microns(b0_width), faults)
    row(f"outline height (um), at most {B0_HEIGHT_SHARE} of A0", a0.microns(a0_height), b0.microns(b0_height),
        [] if b0_height <= B0_HEIGHT_SHARE * a0_height else
        [f"B0 is {b0.microns(b0_height)} um high, more than {B0_HEIGHT_SHARE} of A0's "
         f"{a0.microns(a0_height)} um ({a0.microns(B0_HEIGHT_SHARE * a0_height)} um)"])
    row(f"outline height (um), strip {strip}", a0.microns(a0_height), b0.microns(b0_height),
        [] if b0_height == a0_height - strip_units else
        [f"B0 is {b0.microns(b0_height)} um high, where A0's {a0.microns(a0_height)} um less the strip gives "
         f"{a0.microns(a0_height - strip_units)} um"])

    # Signal pins by edge
    sides = {}
    for revision, design in (("A0", a0), ("B0", b0)):
        sides[revision] = {"west": {}, "east": {}, "south": {}, "north": {}, None: {}}
        for name, shapes in design.pins.items():
            sides[revision][design.side(shapes)][name] = shapes

    # West, east and south pins
    def membership(side):
        a0_pins, b0_pins = sides["A0"][side], sides["B0"][side]
        return a0_pins, b0_pins, [
            f"{side} pin {name} of {revision} is not on the {side} edge of {other}"
            for revision, other, names in (("A0", "B0", a0_pins.keys() - b0_pins.keys()),
                                           ("B0", "A0", b0_pins.keys() - a0_pins.keys()))
            for name in sorted(names)]

    for side in ("west", "east", "south"):
        a0_pins, b0_pins, faults = membership(side)
        for name in sorted(a0_pins.keys() & b0_pins.keys()):
            if a0_pins[name] != b0_pins[name]:
                faults.append(f"{side} pin {name} moved: A0 {a0.describe(a0_pins[name])}, "
                              f"B0 {b0.describe(b0_pins[name])}")
        row(f"{side} pins", str(len(a0_pins)), str(len(b0_pins)), faults)

    # North pins, in order along the edge
    def along(pins):
        return sorted(pins, key=lambda name: (min(shape[1] for shape in pins[name]), name))

    a0_north, b0_north, faults = membership("north")
    for position, (a0_name, b0_name) in enumerate(zip_longest(along(a0_north), along(b0_north))):
        if a0_name != b0_name:
            faults.append(f"north pin order differs from position {position}: A0 {a0_name}, B0 {b0_name}")
            break
    for name in sorted(a0_north.keys() & b0_north.keys()):
        lowered = tuple((layer, x0, y0 - strip_units, x1, y1 - strip_units)
                        for layer, x0, y0, x1, y1 in a0_north[name])
        if b0_north[name] != lowered:
            faults.append(f"north pin {name}: B0 {b0.describe(b0_north[name])}, where A0 lowered by the strip "
                          f"gives {b0.describe(lowered)}")
    row("north pins, lowered by the strip", str(len(a0_north)), str(len(b0_north)), faults)

    row("signal pins on no single edge", str(len(sides["A0"][None])), str(len(sides["B0"][None])),
        [f"pin {name} of {revision} lies on no single die edge"
         for revision in ("A0", "B0") for name in sorted(sides[revision][None])])
    row("supply pins (not compared)", str(a0.supplies), str(b0.supplies), [])

    # Slice instances
    def where(design, entry):
        master, status, x, y, orientation = entry
        return f"{master} ({design.microns(x)}, {design.microns(y)}) {orientation}"

    for name in SLICES:
        a0_slice, b0_slice = a0.slices[name], b0.slices[name]
        row(name, where(a0, a0_slice), where(b0, b0_slice),
            [] if a0_slice == b0_slice else
            [f"{name} stands at {where(b0, b0_slice)} {b0_slice[1]} in B0 and "
             f"{where(a0, a0_slice)} {a0_slice[1]} in A0"])
    masters = {entry[0] for design in (a0, b0) for entry in design.slices.values()}
    if len(masters) != 1:
        raise Unusable(f"the slice instances reference {len(masters)} cells: {', '.join(sorted(masters))}")
    master = masters.pop()

    # Slice layout in the GDS
    reference, reference_boundary, _ = read_slice_gds(args.slice_gds, master)
    a0_digests, a0_boundary, a0_placements = read_slice_gds(args.a0[1], master, a0.name)
    b0_digests, b0_boundary, b0_placements = read_slice_gds(args.b0[1], master, b0.name)
    faults = []
    for revision, digests in (("A0", a0_digests), ("B0", b0_digests)):
        layers = reference.keys() | digests.keys()
        changed = sorted(layer for layer in layers if reference.get(layer) != digests.get(layer))
        if changed:
            faults.append(f"slice cell {master} in the {revision} GDS differs from the slice GDS on layers "
                          f"{', '.join(changed)}")
    row(f"slice cell {master}, slice GDS {combined(reference)[:12]}",
        combined(a0_digests)[:12], combined(b0_digests)[:12], faults)
    faults = []
    for revision, design, placements in (("A0", a0, a0_placements), ("B0", b0, b0_placements)):
        placed = sorted(f"({design.microns(x)}, {design.microns(y)}) {orientation}"
                        for _, _, x, y, orientation in design.slices.values())
        if placements != placed:
            faults.append(f"{master} placements in the {revision} GDS, {'; '.join(placements)}, "
                          f"differ from its DEF, {'; '.join(placed)}")
    row(f"{master} placements in GDS, as in DEF", str(len(a0_placements)), str(len(b0_placements)), faults)

    # Slice abstract
    reference_lef = macro_text(args.slice_lef, master)
    if reference_lef is None:
        raise Unusable(f"{args.slice_lef} has no single MACRO {master}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", reference_lef, re.MULTILINE)
    if size is None:
        raise Unusable(f"{args.slice_lef}: MACRO {master} has no SIZE")
    size = f"{float(size[1]):.3f} x {float(size[2]):.3f}"

    def extent(box):
        return f"{box.width():.3f} x {box.height():.3f}"

    row(f"{master} boundary, LEF size {size}", extent(a0_boundary), extent(b0_boundary),
        [f"the {name} boundary of {master} is {extent(box)} um at {box.p1}, where the LEF gives {size} um from the origin"
         for name, box in (("slice GDS", reference_boundary), ("A0 GDS", a0_boundary), ("B0 GDS", b0_boundary))
         if extent(box) != size or box.p1 != db.DPoint(0, 0)])
    merged = {revision: merged_lef(layer_file, master)
              for revision, layer_file in (("A0", args.a0[2]), ("B0", args.b0[2]))}
    row(f"{master} LEF macro, slice LEF {short(reference_lef)}",
        short(merged["A0"][1]), short(merged["B0"][1]),
        [f"the {revision} GDS merge read {path}, whose MACRO {master} differs from {args.slice_lef}"
         for revision, (path, text) in merged.items() if text != reference_lef])
    notes = [f"the {revision} GDS merge read {path}" for revision, (path, _) in merged.items()]

    return rows, failures, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--a0", nargs=3, required=True, metavar=("DEF", "GDS", "LAYER_FILE"))
    parser.add_argument("--b0", nargs=3, required=True, metavar=("DEF", "GDS", "LAYER_FILE"))
    parser.add_argument("--slice-gds", required=True)
    parser.add_argument("--slice-lef", required=True)
    args = parser.parse_args()

    for path in [args.plan, *args.a0, *args.b0, args.slice_gds, args.slice_lef]:
        print(f"input  {path}")
    try:
        rows, failures, notes = compare(args)
    except Unusable as error:
        print(f"FAIL  {error}")
        print("revisions: FAIL")
        return 1

    table = [("item", "A0", "B0", "result")] + rows
    widths = [max(len(entry[column]) for entry in table) for column in range(3)] + [0]
    for entry in table:
        print("  ".join(value.ljust(width) for value, width in zip(entry, widths)).rstrip())
    for note in notes:
        print(f"note  {note}")
    for failure in failures:
        print(f"FAIL  {failure}")
    passed = not failures and all(entry[3] == "ok" for entry in rows)
    print(f"revisions: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


# A crash still ends in the verdict line.
if __name__ == "__main__":
    try:
        status = main()
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print("revisions: FAIL")
        status = 1
    sys.exit(status)
