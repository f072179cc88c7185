# klayout -zz -r scripts/layout_picture.py -rd def=IN.def -rd lefs=A.lef,B.lef -rd png=OUT.png [-rd width=800]
import pya

lefs = [path for path in lefs.split(",") if path]
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.read_lef_with_def = True
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(def_path if "def_path" in globals() else globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
pixels = int(globals().get("width", "800"))
box = view.box()
height = int(pixels * box.height() / box.width())
view.save_image(png, pixels, height)
