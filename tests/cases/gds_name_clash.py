# ============================================================================
# gds_name_clash.py
# Merged GDS with a top via clashing with the slice's
# ============================================================================

# merge:     the top's via cell is merged into the slice's cell of the same
#            name, as a merge without the prefix would leave it
# duplicate: the top's via structure is renamed in the stream itself, so that
#            two structures carry one name

import struct
import sys

import klayout.db as db

mode, source, target, prefix = sys.argv[1:5]

layout = db.Layout()
layout.read(source)
names = {cell.name for cell in layout.each_cell()}
own = next((cell for cell in layout.each_cell()
            if cell.name.startswith(prefix) and cell.name[len(prefix):] in names
            and cell.parent_cells() > 0), None)
if own is None:
    sys.exit(f"{source} has no via cell named with {prefix}")
old_name = own.name
clash = old_name[len(prefix):]

if mode == "merge":
    shared = layout.cell(clash)
    shared.copy_shapes(own)
    parents = [instance.child_inst() for instance in own.each_parent_inst()]
    for instance in parents:
        instance.cell_index = shared.cell_index()
    layout.delete_cell(own.cell_index())
    layout.write(target)

elif mode == "duplicate":
    def record(name):
        text = name.encode() + (b"\0" if len(name) % 2 else b"")
        return struct.pack(">HBB", 4 + len(text), 0x06, 0x06) + text

    with open(source, "rb") as stream:
        data = stream.read()
    if data.count(record(old_name)) != 1:
        sys.exit(f"{source}: no single structure record for {old_name}")
    with open(target, "wb") as stream:
        stream.write(data.replace(record(old_name), record(clash), 1))

else:
    sys.exit(f"unknown mode {mode}")

print(f"{target}: {old_name} now named {clash} ({mode})")
