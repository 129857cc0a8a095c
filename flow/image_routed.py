# ----------------------------------------------------------------------------
# image_routed.py  Layout picture of a routed l3_lco GDS (KLayout batch)
# ----------------------------------------------------------------------------
# klayout -b -r flow/image_routed.py -rd gds=GDS -rd png=PNG

import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

# The fake macros are empty cells, so their outlines come from the
# instances' boxes, on a layer of their own.
macros = layout.layer(1000, 0)
for instance in top.each_inst():
    if instance.cell.name.startswith("fake"):
        top.shapes(macros).insert(instance.bbox())

# name, layer, datatype, colour, stipple (0 solid, 1 hollow)
STYLE = [
    ("M2",      20, 0, 0x6fa8dc, 0),
    ("M3",      30, 0, 0x93c47d, 0),
    ("M4",      40, 0, 0xe69138, 0),
    ("M5",      50, 0, 0xc27ba0, 0),
    ("M6",      60, 0, 0x3d85c6, 0),
    ("M7",      70, 0, 0x38761d, 0),
    ("macros", 1000, 0, 0x000000, 1),
]

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for name, number, datatype, colour, stipple in STYLE:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/{datatype}@1"
    node.name = name
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = stipple
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 2000, 1100)
