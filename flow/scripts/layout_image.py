# Layout picture from a rectangle dump (layout_dump.tcl):
#   klayout -zz -r layout_image.py -rd dump=FILE -rd out=FILE.png [-rd width=1600]
import pya

width_px = int(globals().get("width", "1600"))

# drawing order, colour and fill of each kind
styles = [
    ("die", 0x000000, False), ("core", 0x808080, False), ("blockage", 0xe0a040, True),
    ("cell", 0x8cb4e6, True), ("flop", 0x3060b0, True), ("clock", 0xe02080, True),
    ("macro", 0xa0a0a0, True), ("macro_pins", 0xd02020, True), ("strap", 0x40a040, False),
    ("pin", 0xd02020, True),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
for index, (kind, colour, filled) in enumerate(styles):
    layers[kind] = layout.layer(index + 1, 0, kind)

with open(dump) as source:
    for line in source:
        kind, x0, y0, x1, y1 = line.split()
        if kind in layers:
            top.shapes(layers[kind]).insert(pya.DBox(float(x0), float(y0), float(x1), float(y1)))

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.max_hier()
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
for kind, colour, filled in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (layout.layer_infos()[layers[kind]].layer, index + 1)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if filled else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

box = top.dbbox()
margin = box.width() * 0.01
box = box.enlarged(margin, margin)
height_px = max(1, int(width_px * box.height() / box.width()))
view.zoom_box(box)
view.save_image(out, width_px, height_px)
print("wrote", out, width_px, height_px)
