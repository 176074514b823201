# Layout picture of a placed fbc
import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1:3]
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"], *os.environ["MACRO_LEFS"].split()]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("draw-cell-frames", "true")
view.load_layout(definition, options, True)
view.load_layer_props(os.path.join(os.environ["PLATFORM_DIR"], "sg13g2.lyp"))
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1200, 1800)
print(f"Wrote {picture}")
