# ============================================================================
# check_gds.py
# Cell names and content across a merged GDS
# ============================================================================

import argparse
import hashlib
import re
import struct
import sys

import klayout.db as db

BGNSTR = 0x05
STRNAME = 0x06


def structure_names(path):
    """Every structure name in the stream, in order, duplicates kept."""
    names = []
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    size = len(data)
    expect_name = False
    while position + 4 <= size:
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4:
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        if kind == BGNSTR:
            expect_name = True
        elif kind == STRNAME and expect_name:
            names.append(data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace"))
            expect_name = False
        position += length
    if position != size and data[position:].strip(b"\0"):
        raise ValueError(f"{path}: stream ends inside a record")
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def signature(layout, cell):
    """Digest of a cell's own shapes and instances, in microns."""
    dbu = layout.dbu
    items = []
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        layer = layout.get_info(index).to_s()
        for shape in shapes.each():
            if shape.is_text():
                items.append(f"{layer} text {shape.text.to_dtype(dbu)}")
            else:
                items.append(f"{layer} {shape.polygon.to_dtype(dbu)}")
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index).name
        array = (f" {instance.a} {instance.b} {instance.na} {instance.nb}"
                 if instance.is_regular_array() else "")
        items.append(f"inst {child} {instance.dcplx_trans}{array}")
    items.sort()
    return hashlib.sha256("\n".join(items).encode()).hexdigest()


def own_cells(layout, top, stop):
    """Cells reached from the top without entering the named blocks."""
    reached = set()
    pending = [top.cell_index()]
    while pending:
        index = pending.pop()
        for child in layout.cell(index).each_child_cell():
            name = layout.cell(child).name
            if name in stop or name in reached:
                continue
            reached.add(name)
            pending.append(child)
    return reached


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--library-gds", nargs="+", required=True)
    parser.add_argument("--block", action="append", default=[], help="NAME=GDS of a hardened block")
    parser.add_argument("--allow-empty", default="")
    args = parser.parse_args()
    title = f"gds {args.level}"
    faults = []

    def fault(text):
        faults.append(text)

    # One structure a name, read from the stream itself, since a reader
    # would merge or refuse two structures of one name
    try:
        names = structure_names(args.gds)
        block_streams = {}
        for entry in args.block:
            name, path = entry.split("=", 1)
            block_streams[name] = (path, structure_names(path))
    except (OSError, ValueError) as error:
        print(f"FAIL  {title}: {error}")
        print(f"{title}: FAIL")
        return 1
    seen = set()
    for name in names:
        if name in seen:
            fault(f"two structures are named {name}")
        seen.add(name)
    for block, (_, block_names) in block_streams.items():
        if len(set(block_names)) != len(block_names):
            fault(f"the GDS of {block} names a structure twice")

    try:
        layout = read(args.gds)
        libraries = [read(path) for path in args.library_gds]
        blocks = {block: read(path) for block, (path, _) in block_streams.items()}
    except (OSError, RuntimeError) as error:
        fault(f"the layouts do not read: {error}")
        report(title, names, 0, faults)
        return 1

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fault(f"the top cells are {tops}, not {args.top} alone")
        top = layout.cell(args.top)
    else:
        top = layout.top_cell()
    if top is None:
        fault(f"no cell {args.top}")
        report(title, names, 0, faults)
        return 1

    # Library cells as the kit draws them
    library_cells = {}
    for library in libraries:
        for cell in library.each_cell():
            library_cells[cell.name] = (library, cell)
    checked = 0
    for cell in layout.each_cell():
        if cell.name in library_cells:
            library, reference = library_cells[cell.name]
            if signature(layout, cell) != signature(library, reference):
                fault(f"{cell.name} differs from the kit's cell of that name")
            checked += 1

    # Hardened blocks kept whole
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for block, block_layout in blocks.items():
        if layout.cell(block) is None:
            fault(f"the block {block} is missing")
            continue
        for reference in block_layout.each_cell():
            cell = layout.cell(reference.name)
            if cell is None:
                fault(f"{reference.name} of {block} is missing")
            elif signature(layout, cell) != signature(block_layout, reference):
                fault(f"{reference.name} differs from the cell of that name in {block}")

        # The top's own cells take no block cell's name, except shared kit
        # cells and the SRAMs' empty stand-ins.
        block_names = {cell.name for cell in block_layout.each_cell()}
        for name in sorted(own_cells(layout, top, set(blocks)) & block_names):
            if name in library_cells:
                continue
            if allowed and allowed.match(name) and layout.cell(name).is_empty():
                continue
            fault(f"the top's cell {name} takes the name of a cell of {block}")

    report(title, names, checked, faults, sorted(blocks))
    return 1 if faults else 0


def report(title, names, checked, faults, blocks=()):
    print(f"{title}: {len(names)} structures, {checked} kit cells compared, "
          f"hardened blocks compared: {', '.join(blocks) or 'none'}")
    for text in faults[:20]:
        print(f"FAIL  {title}: {text}")
    if len(faults) > 20:
        print(f"FAIL  {title}: {len(faults) - 20} more")
    print(f"{title}: {'FAIL' if faults else 'PASS'}")


if __name__ == "__main__":
    sys.exit(main())
