# Picture of a GDS with the default layer colours: klayout -zz -r gds_image.py -rd gds=FILE -rd out=FILE.png
import pya

width_px = int(globals().get("width", "1600"))

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
box = view.cellview(0).cell.dbbox()
view.zoom_box(box)
view.save_image(out, width_px, max(1, int(width_px * box.height() / box.width())))
print("wrote", out)
