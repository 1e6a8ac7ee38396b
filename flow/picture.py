# Usage: klayout -zz -r flow/picture.py -rd design=PLACED.def -rd lefs=TECH.lef,CELLS.lef,... -rd out=PICTURE.png
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False

view = pya.LayoutView()
view.load_layout(design, options, True)
view.max_hier()
view.add_missing_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out, 1000, 640)
