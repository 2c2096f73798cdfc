# =============================================================================
# layout_picture.py : small PNG of a placed or routed DEF
# =============================================================================
# Run as: klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd png=FILE
#         -rd lefs="A.lef B.lef ..." [-rd width=1600]

import os
import sys

import klayout.db as db
import klayout.lay as lay

names = globals()
def_path = names.get("def")
png_path = names.get("png")
lef_paths = (names.get("lefs") or "").split()
width = int(names.get("width") or 1600)

if not def_path or not png_path or not lef_paths:
    print("layout_picture: def, png and lefs are required")
    sys.exit(1)
for path in [def_path] + lef_paths:
    if not os.path.isfile(path):
        print(f"layout_picture: missing {path}")
        sys.exit(1)

# read LEF and DEF
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
layout = db.Layout()
layout.read(def_path, options)

# draw
view = lay.LayoutView()
index = view.load_layout(def_path, options, True)
view.max_hier()
box = layout.top_cell().dbbox()
view.zoom_box(box.enlarged(box.width() * 0.01, box.width() * 0.01))
height = max(100, int(width * box.height() / box.width() * 1.02))
view.save_image(png_path, width, height)
print(f"layout_picture: wrote {png_path} ({width} x {height})")
