import os
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["LEFS"].split()
options.lefdef_config.macro_resolution_mode = 1
# The supply mesh would hide the macros and partitions, so special nets are left out.
options.lefdef_config.produce_special_routing = False

view = lay.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PNG"], 720, 720)
