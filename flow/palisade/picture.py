import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image_file = os.path.abspath(sys.argv[1]), sys.argv[2]
lef_files = [os.path.abspath(path) for path in sys.argv[3:]]

# LAYOUT
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_lef_pins = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"

view = lay.LayoutView(True)
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.add_missing_layers()
view.max_hier()

# Filler, decap and tap cells would cover the core, so only logic cells are drawn
layout = view.cellview(0).layout()
top = layout.top_cell()
for instance in list(top.each_inst()):
    if instance.cell.name.startswith(("FILLER", "DECAP", "TAPCELL")):
        instance.delete()

# LAYERS
# Cells, partitions, the keep-out and the pins, without the supply straps that would hide them
shown = ("OUTLINE", "PLACEMENT_BLK", "M4.PIN", "M5.PIN", "M6.PIN", "M7.PIN")
for layer in view.each_layer():
    name = layer.source
    layer.visible = any(name.startswith(prefix) for prefix in shown)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

view.zoom_fit()
view.save_image(image_file, 640, 640)
