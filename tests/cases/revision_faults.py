#!/usr/bin/env python3
# ============================================================================
# revision_faults.py
# Faulty B0 layouts for the revision comparison
# ============================================================================

# Usage: revision_faults.py FAULT GOOD BAD
#   south_pin   B0 DEF with gw_valid moved 0.432 um east along the south edge
#   north_swap  B0 DEF with hr_tdata[0] and hr_tdata[1] in each other's place
#   slice_site  B0 DEF with u_slice1 moved east by one site (0.054 um)
#   slice_shape B0 GDS with one M2 shape of the slice cell moved by 0.054 um
#   strip_short B0 DEF one row (0.27 um) taller, north pins raised with the
#               edge, as a strip rounded to the nearest row would give
#   strip_plan  the plan with its strip one row shorter, to go with strip_short

import re
import sys
from decimal import Decimal

import klayout.db as db


def pin_origin(name):
    return re.compile(r"(- " + re.escape(name) + r" \+ NET [^;]*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))")


def edit_def(fault, text):
    if fault == "south_pin":
        pattern = pin_origin("gw_valid")
        return pattern.subn(lambda m: f"{m[1]}{int(m[2]) + 432} {m[3]}{m[4]}", text, count=1)

    if fault == "north_swap":
        first, second = pin_origin("hr_tdata[0]"), pin_origin("hr_tdata[1]")
        first_match, second_match = first.search(text), second.search(text)
        if not first_match or not second_match:
            return text, 0
        text = first.sub(lambda m: f"{m[1]}{second_match[2]} {second_match[3]}{m[4]}", text, count=1)
        return second.subn(lambda m: f"{m[1]}{first_match[2]} {first_match[3]}{m[4]}", text, count=1)

    if fault == "slice_site":
        pattern = re.compile(r"(- u_slice1 \S+ \+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \))")
        return pattern.subn(lambda m: f"{m[1]}{int(m[2]) + 54}{m[3]}", text, count=1)

    if fault == "strip_short":
        die = re.compile(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
        found = die.search(text)
        if not found:
            return text, 0
        top = int(found[4])
        text = die.sub(lambda m: f"DIEAREA ( {m[1]} {m[2]} ) ( {m[3]} {top + 270} ) ;", text, count=1)
        placed = re.compile(r"(- \S+ \+ NET [^;]*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))")
        raised = 0

        def raise_north(match):
            nonlocal raised
            if int(match[3]) < top - 1000:
                return match[0]
            raised += 1
            return f"{match[1]}{match[2]} {int(match[3]) + 270}{match[4]}"

        text = placed.sub(raise_north, text)
        return text, 1 if raised > 0 else 0

    raise SystemExit(f"unknown fault {fault}")


def edit_gds(good, bad):
    layout = db.Layout()
    layout.read(good)
    cell = layout.cell("hda_slice")
    layer = layout.find_layer(20, 0)
    if cell is None or layer is None:
        raise SystemExit(f"{good} has no hda_slice cell or no M2 layer (20/0)")
    shape = next(iter(cell.shapes(layer).each()), None)
    if shape is None:
        raise SystemExit(f"hda_slice has no M2 shape of its own in {good}")
    before = str(shape)
    shape.transform(db.DTrans(0.054, 0.0))
    layout.write(bad)
    print(f"hda_slice in {bad}: {before} moved to {shape}")


def edit_plan(text):
    pattern = re.compile(r"(The strip is\s+)(\d+\.\d+)(\s+um high)")
    return pattern.subn(lambda m: f"{m[1]}{Decimal(m[2]) - Decimal('0.270')}{m[3]}", text, count=1)


def main(fault, good, bad):
    if fault == "slice_shape":
        edit_gds(good, bad)
        return
    with open(good) as handle:
        text = handle.read()
    text, count = edit_plan(text) if fault == "strip_plan" else edit_def(fault, text)
    if count != 1:
        raise SystemExit(f"{good}: the {fault} fault found nothing to change")
    with open(bad, "w") as handle:
        handle.write(text)
    print(f"{bad}: {fault}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit("usage: revision_faults.py FAULT GOOD BAD")
    main(*sys.argv[1:])
