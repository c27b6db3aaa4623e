"""Whole-layout picture from LEF and DEF: metal layers drawn filled, one
colour per layer (M1 grey, M2 blue, M3 red, M4 orange, M5 green, M6 purple,
M7 cyan), supply straps included; cell frames, texts, vias and pin shapes
left out, so the memories and engines show as the background.

    $PYTHON_EXE flow/common/layout_picture.py OUT.png WIDTH DESIGN.def LEF...
"""
import sys
import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 5:
    sys.exit(__doc__)
out, width, deffile = sys.argv[1], int(sys.argv[2]), sys.argv[3]
lefs = sys.argv[4:]
opt = db.LoadLayoutOptions()
cfg = opt.lefdef_config
cfg.lef_files = lefs
cfg.read_lef_with_def = False
cfg.produce_labels = False
cfg.produce_pin_names = False
cfg.produce_net_names = False
layout = db.Layout()
layout.read(deffile, opt)
view = lay.LayoutView()
view.show_layout(layout, True)
view.set_config("background-color", "#ffffff")
view.set_config("bitmap-oversampling", "2")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.add_missing_layers()
colours = {"M1": 0xbbbbbb, "M2": 0x3366cc, "M3": 0xdc3912, "M4": 0xff9900, "M5": 0x109618,
           "M6": 0x990099, "M7": 0x0099c6, "M8": 0xdd4477, "M9": 0x66aa00, "OUTLINE": 0x000000}
it = view.begin_layers()
shown = []
while not it.at_end():
    node = it.current()
    name = node.source.split("@")[0].split()[0]
    props = node.dup()
    if name in colours:
        props.fill_color = colours[name]
        props.frame_color = colours[name]
        props.dither_pattern = 0 if name != "OUTLINE" else 1
        props.visible = True
        shown.append(name)
    else:
        props.visible = False
    view.set_layer_properties(it, props)
    it.next()
print("layers drawn:", " ".join(shown))
if not any(name.startswith("M") for name in shown):
    sys.exit(f"{deffile}: no metal layer to draw")
box = layout.top_cell().dbbox()
view.zoom_box(box)
height = int(width * box.height() / box.width())
view.save_image(out, width, height)
print("saved", out, width, height)
