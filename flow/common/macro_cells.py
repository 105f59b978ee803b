# ============================================================================
# macro_cells.py
# LEF pin shapes drawn into empty macro cells
# ============================================================================

import argparse
import re
import sys

import klayout.db as db


# Layer map of the DEF reader, such as 'M4 : 40/0'
def layer_map(tech_path):
    with open(tech_path) as handle:
        text = handle.read()
    layers = {}
    for name, layer, datatype in re.findall(r"'(\w+) : (\d+)/(\d+)'", text):
        layers[name] = (int(layer), int(datatype))
    return layers


# LEF pins
# Only the statements below may stand inside a PORT. Any other one (a POLYGON,
# a VIA or a MASK) stops the script, because its shape would go missing.
def lef_pins(path):
    macros = {}
    macro = None
    pin = None
    layer = None
    in_port = False
    in_definitions = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "PROPERTYDEFINITIONS":
                in_definitions = True
            elif in_definitions:
                in_definitions = words != ["END", "PROPERTYDEFINITIONS"]
            elif keyword == "MACRO":
                macro = words[1]
                macros[macro] = []
            elif macro and keyword in ("FOREIGN", "ORIGIN") and any(float(value) for value in words[-2:]):
                raise ValueError(f"{path}:{number}: {macro} has an offset origin, which the cell would not follow")
            elif macro and keyword == "PIN":
                pin = words[1]
            elif pin and keyword == "PORT":
                in_port = True
                layer = None
            elif in_port and keyword == "END":
                in_port = False
            elif in_port and keyword == "LAYER":
                layer = words[1]
            elif in_port and keyword == "RECT" and layer:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                macros[macro].append((pin, layer, x1, y1, x2, y2))
            elif in_port:
                raise ValueError(f"{path}:{number}: unread statement in a PORT of {pin}: {line.strip()}")
            elif pin and keyword == "END" and words[1:] == [pin]:
                pin = None
            elif macro and keyword == "END" and words[1:] == [macro]:
                macro = None
    return macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    layers = layer_map(args.tech)
    layout = db.Layout()
    layout.read(args.gds)

    errors = 0
    for path in args.lef:
        try:
            macros = lef_pins(path)
        except ValueError as error:
            print(f"error: {error}")
            errors += 1
            continue
        for name, shapes in macros.items():
            cell = layout.cell(name)
            if cell is None:
                print(f"error: {args.gds} holds no cell {name}")
                errors += 1
                continue
            if not cell.is_empty():
                print(f"error: {name} already has layout in {args.gds}")
                errors += 1
                continue
            if not shapes:
                print(f"error: {path} gives {name} no pin shapes")
                errors += 1
                continue

            # Pins alone, on the drawing datatype. The obstructions cover the
            # whole macro on M1 to M4, and drawn as metal they would short
            # every pin and every slice wire over the macro.
            drawn = {}
            for pin, layer_name, x1, y1, x2, y2 in shapes:
                if layer_name not in layers:
                    print(f"error: {layer_name} of {name}/{pin} is not in the layer map of {args.tech}")
                    errors += 1
                    continue
                index = layout.layer(*layers[layer_name])
                cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))
                drawn[layer_name] = drawn.get(layer_name, 0) + 1
            placed = sum(1 for _ in cell.each_parent_inst())
            summary = ", ".join(f"{count} on {layer_name}" for layer_name, count in sorted(drawn.items()))
            print(f"{name}: {summary}, {placed} instances")

    if errors:
        sys.exit(1)
    layout.write(args.gds)


if __name__ == "__main__":
    main()
