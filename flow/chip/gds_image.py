import os

import klayout.db as db
import klayout.lay as lay

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(os.environ["IN"], True)
view.load_layer_props(os.environ["LAYER_PROPERTIES"])
view.max_hier()
view.zoom_fit()

# fill and the partition's inner cells are drawn as they are; only the size is set here
pixels = int(os.environ["PIXELS"])
box = view.active_cellview().cell.dbbox()
height = int(round(pixels * box.height() / box.width()))
view.save_image(os.environ["OUT"], pixels, height)
print(f"wrote {os.environ['OUT']} ({pixels} x {height})")
