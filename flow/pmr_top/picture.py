# Draws a DEF of the top for the run records, with cell outlines, blockages, the fence,
# the keep-out, the pins and the spare-cell groups (in red). Run by klayout -zz, with
# def, lefs and out given by -rd.
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.produce_cell_outlines = True
config.produce_placement_blockages = True
config.produce_regions = True
config.produce_routing = False
config.produce_special_routing = True
config.produce_obstructions = False
config.macro_resolution_mode = 1
config.instance_property_name = 1

view = pya.LayoutView()
view.load_layout(globals()['def'], options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
layout = view.active_cellview().layout()

# the spare-cell groups, found by their instances' names, on a layer of their own
top = layout.top_cell()
spares = layout.layer(pya.LayerInfo(999, 0, "SPARES"))
for instance in top.each_inst():
    name = instance.property(1)
    if name is not None and str(name).startswith("spare_"):
        top.shapes(spares).insert(instance.bbox())

# layer name, frame, fill, dither pattern, width
styles = [
    ("TopMetal2", 0xd8d8f0, 0xe8e8f8, 1, 0),
    ("PLACEMENT_BLK", 0xb0b0b0, 0xd0d0d0, 5, 1),
    ("OUTLINE", 0x205080, 0x7fa8d0, 1, 1),
    ("Metal1.BLK", 0xc02020, 0xf0a0a0, 9, 2),
    ("REGIONS", 0x108020, 0x108020, 1, 3),
    ("Metal2.PIN", 0xe07000, 0xe07000, 0, 2),
    ("Metal3.PIN", 0xe07000, 0xe07000, 0, 2),
    ("SPARES", 0xd00000, 0xff3030, 0, 3),
]
for name, frame, fill, pattern, width in styles:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name != name:
            continue
        properties = pya.LayerPropertiesNode()
        properties.source_layer_index = index
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(out, 1600, 1000)
