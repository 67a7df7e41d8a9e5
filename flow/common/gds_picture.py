import klayout.db as db
import klayout.lay as lay

# metals only, Metal2 and up, with the macros' outlines
metals = [
    ("Metal2", 10, 0xd62728), ("Metal3", 30, 0x2ca02c), ("Metal4", 50, 0x9467bd),
    ("Metal5", 67, 0xff7f0e), ("TopMetal1", 126, 0x1f77b4), ("TopMetal2", 134, 0x17becf),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, False)
view.clear_layers()
for name, number, colour in metals:
    props = lay.LayerPropertiesNode()
    props.source = "%d/0@%d" % (number, index + 1)
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1
    props.transparent = True
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()

bbox = view.cellview(index).cell.dbbox()
height = max(200, int(int(width) * bbox.height() / bbox.width()))
view.save_image(picture, int(width), height)
print("picture: %s, %d by %d pixels" % (picture, int(width), height))
