# GDS stream of a routed block

import sys

import pya


def say(text):
    print(f"stream: {text}", flush=True)


def fail(text):
    say(f"ERROR {text}")
    sys.exit(1)


# Metal layers of the kit, whose pins lie on datatype 16 and drawing on 20
METALS = (67, 68, 69, 70, 71, 72)


def copy_pins(layout, cell):
    copied = 0
    for layer_number in METALS:
        pin = layout.find_layer(layer_number, 16)
        if pin is None:
            continue
        drawing = layout.layer(layer_number, 20)
        for shape in cell.shapes(pin).each():
            if not shape.is_text():
                cell.shapes(drawing).insert(shape)
                copied += 1
    return copied


# Read the DEF with the technology's layer map
# The LEF files are given by their full paths, since the technology file names
# them relative to the DEF's folder and a miss only drops the vias with a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
say(f"reading {design}")
layout.read(design, options)
top = layout.top_cell()
say(f"top cell {top.name}, {layout.cells()} cells")

# Note the DEF's database unit and library name
database_unit = layout.dbu
library_names = [info.value for info in layout.each_meta_info() if info.name == "libname"]

# Replace each cell's abstract by its layout: the kit's cells and macros, then
# the hardened blocks' own streams. Each stream is read into the layout, where
# its cells take the place of those of the same name, children included.
block_streams = globals().get("blocks", "").split()
via_boxes = {}
needed = set()
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name.startswith("VIA_"):
        via_boxes[cell.name] = cell.bbox()
    else:
        needed.add(cell.name)
found = set()
block_names = []
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in gds.split() + block_streams:
    say(f"reading {path}")
    names = pya.Layout()
    names.read(path)
    found.update(cell.name for cell in names.each_cell())
    if path in block_streams:
        block_names.append(names.top_cell().name)
    layout.read(path, merge)

# A stream that brings a via cell of the same name but another shape would
# change the block's vias
changed = [name for name, box in via_boxes.items() if layout.cell(name).bbox() != box]
if changed:
    fail(f"{len(changed)} via cells changed shape in the merge: {' '.join(sorted(changed)[:10])}")
missing = sorted(needed - found)
if missing:
    fail(f"{len(missing)} cells have no layout: {' '.join(missing[:10])}")
say(f"{len(needed)} cells taken from their layouts")

# Copy the pin shapes of the block and of each hardened block inside it from
# datatype 16 to the drawing datatype 20, so that wires of the level above that
# end on a pin meet metal
for name in [top.name] + block_names:
    cell = layout.cell(name)
    if cell is None:
        fail(f"no cell {name} in the layout")
    copied = copy_pins(layout, cell)
    say(f"{copied} pin shapes of {name} copied to the drawing layers")
    if copied == 0:
        fail(f"{name} has no pin shapes on datatype 16")

# Restore the DEF's database unit and library name, which each stream read
# into the layout replaces with its own
layout.dbu = database_unit
layout.remove_meta_info("libname")
for name in library_names:
    layout.add_meta_info(pya.LayoutMetaInfo("libname", name))

# Write the block and what it calls, without the streams' unused cells
save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(out, save)
say(f"wrote {out}")
