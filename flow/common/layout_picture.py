import klayout.db as db
import klayout.lay as lay

colours = {
    "u_resample": 0x1f77b4, "u_line": 0x2ca02c, "u_sad": 0x9467bd, "u_profile": 0x8c564b,
    "u_ctrl": 0xe377c2, "u_output": 0x17becf, "top": 0x7f7f7f,
}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
die = None
with open(boxes) as lines:
    for line in lines:
        kind, x0, y0, x1, y1 = line.split()
        box = db.Box(int(x0), int(y0), int(x1), int(y1))
        if kind == "die":
            die = box
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0, kind)
        top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.clear_layers()
order = [kind for kind in layers if kind not in ("die", "macro", "pin")] + ["macro", "pin", "die"]
for kind in order:
    if kind not in layers:
        continue
    node = lay.LayerPropertiesNode()
    node.source = "%d/0@%d" % (layout.get_info(layers[kind]).layer, index + 1)
    node.name = kind
    if kind == "die":
        node.fill_color, node.frame_color, node.dither_pattern = 0xffffff, 0x000000, 1
    elif kind == "macro":
        node.fill_color, node.frame_color, node.dither_pattern = 0xd8d0b8, 0x705010, 0
    elif kind == "pin":
        node.fill_color, node.frame_color, node.dither_pattern = 0xd62728, 0xd62728, 0
    else:
        colour = colours.get(kind, 0xbcbd22)
        node.fill_color, node.frame_color, node.dither_pattern = colour, colour, 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(db.DBox(die.left * 0.001 - 5, die.bottom * 0.001 - 5, die.right * 0.001 + 5, die.top * 0.001 + 5))
pixels = int(width)
view.save_image(picture, pixels, int(pixels * (die.height() + 10000) / (die.width() + 10000)) + 1)
