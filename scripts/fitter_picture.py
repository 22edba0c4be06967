# Picture of the top with the fitter's cells in colour, from the boxes of scripts/fitter_picture.tcl
import pya

# group, fill colour, frame colour, stipple (0 solid), from the bottom up
styles = [
    ("die", 0xffffff, 0x000000, 0),
    ("keepout", 0xfff4e0, 0x808080, 0),
    ("macro", 0xf0f0f0, 0x808080, 0),
    ("cell", 0xd0d0d0, 0xd0d0d0, 0),
    ("report_fifo", 0x40c0c0, 0x208080, 0),
    ("logic", 0xf4b8b8, 0xf4b8b8, 0),
    ("fitter", 0x2040d0, 0x2040d0, 0),
    ("init", 0x20a020, 0x20a020, 0),
    ("em", 0xf09020, 0xf09020, 0),
    ("pipeline", 0xd01010, 0xd01010, 0),
    ("window_pin", 0xd000d0, 0xd000d0, 0),
]

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("lrx_top")
layers = {}
for number, (group, fill, frame, stipple) in enumerate(styles):
    layers[group] = layout.layer(number + 1, 0)

# Pins are widened to 8 um so that they show at this scale.
with open(marks) as lines:
    for line in lines:
        group, x0, y0, x1, y1 = line.split()
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        if group == "window_pin":
            box = pya.DBox(box.center(), box.center()).enlarged(4.0, 4.0)
        top.shapes(layers[group]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for group, fill, frame, stipple in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{styles.index((group, fill, frame, stipple)) + 1}/0@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = stipple
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.select_cell(top.cell_index(), index)
view.max_hier()
view.zoom_fit()
view.save_image(out, 900, 1100)
