# ==========================================================================
# layout_png.py : small layout picture from a DEF, for runs/
# ==========================================================================
# Run as: klayout -zz -r scripts/layout_png.py -rd layout=FILE -rd png=FILE -rd lefs="A.lef B.lef"

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_placement_blockages = False

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.add_missing_layers()
view.zoom_fit()
view.save_image(png, 900, 570)
