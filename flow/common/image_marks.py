# Top layout picture with the ECO's cells marked
# Run as: klayout -zz -r image_eco.py -rd gds=GDS -rd cells=CELL_BOXES -rd out=PNG -rd width=PIXELS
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

# Mark every cell that the ECO added, by its box in um, widened to be seen
count = 0
with open(cells) as boxes:
    for line in boxes:
        fields = line.split()
        if len(fields) != 5:
            continue
        x0, y0, x1, y1 = (float(value) for value in fields[1:])
        frame(db.DBox(x0 - 4.0, y0 - 4.0, x1 + 4.0, y1 + 4.0), 0xFF3030, 1, True)
        count += 1
print(f"image: {count} cells of the ECO marked")

box = top.dbbox()
view.zoom_box(box.enlarged(20.0, 20.0))
pixels = int(width)
view.save_image(out, pixels, int(pixels * (box.height() + 40.0) / (box.width() + 40.0)))
print(f"image: wrote {out}")
