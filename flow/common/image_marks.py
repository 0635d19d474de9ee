# Layout picture with listed cells marked
# Run as: klayout -zz -r image_marks.py -rd gds=GDS -rd cells=CELL_BOXES -rd out=PNG -rd width=PIXELS
# Each line of CELL_BOXES is "NAME X0 Y0 X1 Y1 [KIND]", a cell's box in um; a
# cell of kind flop is marked blue, one of kind buffer green, any other red.
# Blocks and SRAMs are drawn as frames.
import klayout.db as db
import klayout.lay as lay

view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
layout = view.cellview(0).layout()
top = layout.top_cell()

# Show the outline, the blocks and the macros as frames only, so that the
# marks stand out
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = False
    view.set_layer_properties(layer, node)
    layer.next()
markers = []


def frame(box, color, width, fill):
    marker = lay.Marker(view)
    marker.set(box)
    marker.color = color
    marker.frame_color = color
    marker.line_width = width
    marker.dither_pattern = 0 if fill else 1
    markers.append(marker)


frame(top.dbbox(), 0xC0C0C0, 1, False)
for instance in top.each_inst():
    name = instance.cell.name
    if name == "strip_group" or name.startswith("sky130_sram"):
        frame(instance.dbbox(), 0x909090, 1, False)

# Mark every listed cell by its box in um, widened to be seen; flops first and
# buffers last, so that they lie over the gates that drive them
colours = {"flop": 0x3070FF, "buffer": 0x30E030}
layers = {"flop": 0, "buffer": 2}
grows = {"flop": 1.0, "buffer": 3.0}
listed = []
with open(cells) as boxes:
    for line in boxes:
        fields = line.split()
        if len(fields) not in (5, 6):
            raise SystemExit(f"image: cannot read line {line!r} of {cells}")
        kind = fields[5] if len(fields) == 6 else "cell"
        listed.append((layers.get(kind, 1), kind, [float(value) for value in fields[1:5]]))
counts = {}
for _, kind, (x0, y0, x1, y1) in sorted(listed, key=lambda entry: entry[0]):
    grow = grows.get(kind, 4.0)
    frame(db.DBox(x0 - grow, y0 - grow, x1 + grow, y1 + grow), colours.get(kind, 0xFF3030), 1, True)
    counts[kind] = counts.get(kind, 0) + 1
print("image: marked " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))

box = top.dbbox()
view.zoom_box(box.enlarged(20.0, 20.0))
pixels = int(width)
view.save_image(out, pixels, int(pixels * (box.height() + 40.0) / (box.width() + 40.0)))
print(f"image: wrote {out}")
