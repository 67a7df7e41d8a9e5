import re

import klayout.db as db
import klayout.lay as lay

# metals only, Metal2 and up, with the macros' outlines
metals = [
    ("Metal2", 10, 0xd62728), ("Metal3", 30, 0x2ca02c), ("Metal4", 50, 0x9467bd),
    ("Metal5", 67, 0xff7f0e), ("TopMetal1", 126, 0x1f77b4), ("TopMetal2", 134, 0x17becf),
]
spare_colour = 0xff0000
used_colour = 0xffff00


def spare_groups(def_path):
    """Spare cells in a DEF by group, as (instance, master, x, y) in DEF units."""
    units = 1000
    groups = {}
    inside = False
    statement = ""
    with open(def_path) as stream:
        for line in stream:
            if not inside:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                inside = line.startswith("COMPONENTS")
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            match = re.match(r"\s*-\s+(spare_(\d+)_\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
            statement = ""
            if match:
                name, group, master = match.group(1), match.group(2), match.group(3)
                groups.setdefault(group, []).append((name, master, int(match.group(4)), int(match.group(5))))
    return units, groups


view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, False)
layout = view.cellview(index).layout()

# Spare groups from each level's DEF, drawn into that level's cell, so that a
# partition's groups show in every placed copy of it. Spares are given as CELL=DEF, and
# the spare cells that a change put to use as a file of instance names in one level's
# cell (used=CELL=FILE), since both levels name their groups alike.
marked = 0
spare_layer = layout.layer(db.LayerInfo(999, 0))
used_layer = layout.layer(db.LayerInfo(998, 0))
used_names = set()
used_cell = None
if globals().get("used"):
    used_cell, used_path = used.split("=", 1)
    with open(used_path) as stream:
        used_names = set(word for line in stream for word in line.split() if word.startswith("spare_"))
found = set()
for item in globals().get("spares", "").split():
    cell_name, def_path = item.split("=", 1)
    cell = layout.cell(cell_name)
    if cell is None:
        raise SystemExit("picture: no cell %s in %s" % (cell_name, gds))
    units, groups = spare_groups(def_path)
    if not groups:
        raise SystemExit("picture: no spare cells in %s" % def_path)
    scale = 1.0 / (units * layout.dbu)
    for cells in groups.values():
        box = db.Box()
        for name, master, x, y in cells:
            master_cell = layout.cell(master)
            if master_cell is None:
                raise SystemExit("picture: no cell %s in %s" % (master, gds))
            size = master_cell.bbox()
            left, bottom = int(round(x * scale)), int(round(y * scale))
            box += db.Box(left, bottom, left + size.width(), bottom + size.height())
            if cell_name == used_cell and name in used_names:
                # enlarged likewise, over the group's red
                cell.shapes(used_layer).insert(db.Box(left, bottom, left + size.width(), bottom + size.height())
                                               .enlarged(int(2.0 / layout.dbu)))
                found.add(name)
        # enlarged so that a group a few sites wide stays visible at the picture's scale
        cell.shapes(spare_layer).insert(box.enlarged(int(4.0 / layout.dbu)))
    marked += len(groups)
    print("picture: %d spare groups of %s from %s" % (len(groups), cell_name, def_path))

if used_names - found:
    raise SystemExit("picture: used spares not in any DEF: %s" % " ".join(sorted(used_names - found)))
if used_names:
    print("picture: %d used spare cells" % len(found))

view.clear_layers()
layers = list(metals)
if marked:
    layers.append(("spares", 999, spare_colour))
if found:
    layers.append(("used spares", 998, used_colour))
for name, number, colour in layers:
    props = lay.LayerPropertiesNode()
    props.source = "%d/0@%d" % (number, index + 1)
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0 if number in (998, 999) else 1
    props.transparent = number not in (998, 999)
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()

bbox = view.cellview(index).cell.dbbox()
height = max(200, int(int(width) * bbox.height() / bbox.width()))
view.save_image(picture, int(width), height)
print("picture: %s, %d by %d pixels" % (picture, int(width), height))
