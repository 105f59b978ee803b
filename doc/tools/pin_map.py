# ============================================================================
# pin_map.py
# Pin groups per die edge from routed DEF
# ============================================================================

import argparse
import re
import sys
import textwrap

SUPPLY_USES = {"POWER", "GROUND"}
EDGE_ORDER = ["West", "South", "East", "North"]

PIN_START = re.compile(r"^-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
PIN_LAYER = re.compile(r"^\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)$")
PIN_PLACE = re.compile(r"^\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;$")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")


class DefError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
def read_pins(path):
    units = None
    die = None
    declared = None
    pins = []
    pin = None
    in_pins = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            where = f"{path}:{number}"
            if not in_pins:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                    if len(corners) != 2:
                        raise DefError(f"{where}: die area is not a rectangle: {text}")
                    die = [int(value) for corner in corners for value in corner]
                elif re.match(r"^PINS\s+\d+\s*;$", text):
                    declared = int(text.split()[1])
                    in_pins = True
                continue

            if text == "END PINS":
                break
            if not text:
                continue

            start = PIN_START.match(text)
            if start:
                pin = {"name": start.group(1), "use": "SIGNAL", "direction": None,
                       "shapes": [], "origin": None, "orient": None, "line": number}
                pins.append(pin)
                rest = start.group(3)
                use = re.search(r"\+\s+USE\s+(\S+)", rest)
                if use:
                    pin["use"] = use.group(1)
                direction = re.search(r"\+\s+DIRECTION\s+(\S+)", rest)
                if direction:
                    pin["direction"] = direction.group(1)
                continue
            if pin is None:
                raise DefError(f"{where}: text before the first pin: {text}")
            if text == "+ PORT":
                continue
            layer = PIN_LAYER.match(text)
            if layer:
                pin["shapes"].append((layer.group(1), *[int(layer.group(k)) for k in range(2, 6)]))
                continue
            place = PIN_PLACE.match(text)
            if place:
                pin["origin"] = (int(place.group(2)), int(place.group(3)))
                pin["orient"] = place.group(4)
                continue
            raise DefError(f"{where}: unparsed line in PINS: {text}")
        else:
            raise DefError(f"{path}: no complete PINS section")

    if units is None or die is None:
        raise DefError(f"{path}: UNITS or DIEAREA missing")
    if declared != len(pins):
        raise DefError(f"{path}: PINS declares {declared} pins, {len(pins)} read")
    return units, die, pins


# ----------------------------------------------------------------------------
# Edge of each signal pin
# ----------------------------------------------------------------------------
# Only the N orientation is accepted, because the pin shapes are then plain
# offsets from the placement point.
def pin_edge(pin, die, path):
    if pin["origin"] is None or not pin["shapes"]:
        raise DefError(f"{path}:{pin['line']}: pin {pin['name']} is not placed")
    if pin["orient"] != "N":
        raise DefError(f"{path}:{pin['line']}: pin {pin['name']} has orientation {pin['orient']}")
    if len(pin["shapes"]) != 1:
        raise DefError(f"{path}:{pin['line']}: pin {pin['name']} has {len(pin['shapes'])} shapes")
    layer, x1, y1, x2, y2 = pin["shapes"][0]
    x0, y0 = pin["origin"]
    box = (x0 + min(x1, x2), y0 + min(y1, y2), x0 + max(x1, x2), y0 + max(y1, y2))
    left, bottom, right, top = die
    edges = []
    if box[0] == left:
        edges.append("West")
    if box[2] == right:
        edges.append("East")
    if box[1] == bottom:
        edges.append("South")
    if box[3] == top:
        edges.append("North")
    if len(edges) != 1:
        raise DefError(f"{path}:{pin['line']}: pin {pin['name']} at {box} "
                       f"touches {len(edges)} die edges")
    return edges[0], layer, x0, y0


def pin_groups(units, die, pins, path):
    groups = {}
    for pin in pins:
        if pin["use"] in SUPPLY_USES:
            continue
        edge, layer, x, y = pin_edge(pin, die, path)
        bit = BUS_BIT.match(pin["name"])
        name = bit.group(1) if bit else pin["name"]
        index = int(bit.group(2)) if bit else None
        along = y if edge in ("West", "East") else x
        key = (edge, name)
        group = groups.setdefault(key, {"edge": edge, "name": name, "layers": set(),
                                        "indices": [], "positions": []})
        group["layers"].add(layer)
        group["positions"].append(along / units)
        if index is not None:
            group["indices"].append(index)
    names = {}
    for edge, name in groups:
        names.setdefault(name, []).append(edge)
    for name, edges in names.items():
        if len(edges) > 1:
            raise DefError(f"{path}: pin group {name} is split over edges {', '.join(edges)}")
    return list(groups.values())


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def group_label(group):
    if not group["indices"]:
        return f"``{group['name']}``"
    return f"``{group['name']}[{max(group['indices'])}:{min(group['indices'])}]``"


def table(header, rows):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(header[k]).ljust(widths[k]) for k in range(len(header))).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(row[k]).ljust(widths[k]) for k in range(len(row))).rstrip())
    lines.append(rule)
    return lines


def revision_section(label, path):
    units, die, pins = read_pins(path)
    groups = pin_groups(units, die, pins, path)
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    signal_count = sum(len(group["positions"]) for group in groups)
    supplies = sorted(pin["name"] for pin in pins if pin["use"] in SUPPLY_USES)
    supply_layers = sorted({shape[0] for pin in pins if pin["use"] in SUPPLY_USES
                            for shape in pin["shapes"]}, key=lambda layer: (len(layer), layer))
    edge_counts = {edge: 0 for edge in EDGE_ORDER}
    for group in groups:
        edge_counts[group["edge"]] += len(group["positions"])

    groups.sort(key=lambda group: (EDGE_ORDER.index(group["edge"]), min(group["positions"])))
    rows = []
    for group in groups:
        axis = "y" if group["edge"] in ("West", "East") else "x"
        rows.append([group["edge"], group_label(group), len(group["positions"]),
                     ", ".join(sorted(group["layers"])), axis,
                     f"{min(group['positions']):.3f}", f"{max(group['positions']):.3f}"])

    title = f"{label}, {width:.3f} x {height:.3f} um"
    lines = [title, "-" * len(title), ""]
    per_edge = ", ".join(f"{edge} {edge_counts[edge]}" for edge in EDGE_ORDER)
    supply_text = ", ".join(f"``{name}``" for name in supplies) or "none"
    lines += textwrap.wrap(
        f"The die of {label} holds {signal_count} signal pins ({per_edge}), listed by "
        f"group in the table below. The range is the span of the pin centres along "
        f"the edge, in um from the die origin. The supply pins ({supply_text}) have "
        f"shapes on {', '.join(supply_layers)} over the die and are not listed.", 78)
    lines.append("")
    lines += table(["Edge", "Group", "Pins", "Layer", "Axis", "From", "To"], rows)
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Pin groups per die edge")
    parser.add_argument("--revision", nargs=2, action="append", metavar=("LABEL", "DEF"),
                        required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sources = ", ".join(f"``{path}``" for _, path in args.revision)
    lines = [
        ".. Generated by doc/tools/pin_map.py (make pin-map). Do not edit by hand.",
        "",
        "=======",
        "Pin map",
        "=======",
        "",
    ]
    lines += textwrap.wrap(f"This file is generated by ``doc/tools/pin_map.py`` from the "
                           f"routed DEF of each revision ({sources}).", 78)
    lines.append("")
    try:
        for label, path in args.revision:
            lines += revision_section(label, path)
    except (DefError, OSError, ValueError) as error:
        print(f"pin_map: {error}", file=sys.stderr)
        return 1

    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
