# Layout picture of a DEF for the README (make picture), with the spare cells marked in red
import re

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(layout_def, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Spare cells are too small to see at this scale, so each gets a 16 um square on a layer of its own.
with open(layout_def) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
spares = re.findall(r"^\s*-\s+spare_\d+_\w+\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
if spares:
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    layer = layout.layer(pya.LayerInfo(999, 0, "spares"))
    half = 8.0
    for x, y in spares:
        center_x = int(x) / units
        center_y = int(y) / units + 1.89
        top.shapes(layer).insert(pya.DBox(center_x - half, center_y - half, center_x + half, center_y + half))
    marker = pya.LayerPropertiesNode()
    marker.source = "999/0"
    marker.fill_color = 0xE00000
    marker.frame_color = 0xE00000
    marker.dither_pattern = 0
    view.insert_layer(view.end_layers(), marker)
print(f"spare cells marked: {len(spares)}")

view.zoom_fit()
view.save_image(out, 900, 1100)
