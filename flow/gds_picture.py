# Small picture of a GDS for the documents, drawn by KLayout without a display.
# klayout -zz -r flow/gds_picture.py -rd gds=FILE -rd png=FILE -rd width=PIXELS -rd layers=LYP
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, 0)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()

layout = view.cellview(index).layout()
box = view.cellview(index).cell.dbbox()
pixels = int(width)
height = int(pixels * box.height() / box.width())
view.save_image(png, pixels, height)
print(f"gds_picture: {png} {pixels} x {height}")
