"""Layout picture from the shapes that picture.tcl writes."""
import sys

import klayout.db as db
import klayout.lay as lay

shapes_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 480
# An optional window, "x0,y0,x1,y1" in um, for a detail
window = [float(value) for value in sys.argv[4].split(",")] if len(sys.argv) > 4 else None

# Drawing order and colours, last on top
styles = [
    ("die", 0xffffff, 0x404040, False),
    ("core", 0xf4f4f4, 0xa0a0a0, False),
    ("keepout", 0xffffff, 0xffffff, True),
    ("tap", 0xd0d0d0, 0xd0d0d0, True),
    ("logic", 0x5b8fd6, 0x5b8fd6, True),
    ("buffer", 0xe0a030, 0xe0a030, True),
    ("flop", 0x3aa055, 0x3aa055, True),
    ("macro", 0x9a9aa8, 0x404050, True),
    ("M5", 0xc04040, 0xc04040, True),
    ("M6", 0x8040c0, 0x8040c0, True),
    ("pin", 0x000000, 0x000000, True),
    # Router markers (flow/common/drc_census.py), when their file is appended
    ("marker", 0xff2020, 0xa00000, True),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
for number, (kind, _, _, _) in enumerate(styles):
    layers[kind] = layout.layer(number + 1, 0, kind)

with open(shapes_file) as shapes:
    for line in shapes:
        kind, x0, y0, x1, y1 = line.split()
        if kind in layers:
            top.shapes(layers[kind]).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for number, (kind, fill, frame, filled) in enumerate(styles):
    props = lay.LayerPropertiesNode()
    props.source = f"{number + 1}/0@1"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = 0 if filled else 1
    props.transparent = kind in ("M5", "M6")
    if kind in ("M5", "M6"):
        props.dither_pattern = 5
    view.insert_layer(view.end_layers(), props)
view.max_hier()
if window:
    box = db.Box(*[round(value / layout.dbu) for value in window])
    view.zoom_box(db.DBox(*window))
else:
    view.zoom_fit()
    box = layout.top_cell().bbox()
height = int(width * box.height() / max(box.width(), 1))
view.save_image(png_file, width, height)
