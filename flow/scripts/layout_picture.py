# Renders a DEF with its LEFs to a PNG: klayout -zz -r layout_picture.py, with DEF, LEFS and PNG set.
import os
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["LEFS"].split()
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PNG"], 720, 720)
