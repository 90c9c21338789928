# klayout -zz -r scripts/layout_image.py -rd def=FILE.def -rd lefs="a.lef b.lef" -rd image=OUT.png -rd width=600
import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.produce_cell_outlines = True
lefdef.produce_placement_blockages = True
lefdef.produce_special_routing = False
lefdef.produce_routing = routing == "1" if "routing" in globals() else False

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
box = view.active_cellview().cell.dbbox()
height = int(int(width) * box.height() / box.width())
view.save_image(image, int(width), height)
