# ============================================================================
# layout_image.py
# Picture of the final GDS for the README
# ============================================================================

# Run in KLayout batch mode:
#   klayout -zz -r flow/layout_image.py -rd gds_file=... -rd tech_file=...
#           -rd layer_file=... -rd image_file=... -rd width=800

import re

import pya

# Colours of the metals on a black background. M6 and M7 carry the supply
# mesh, so they are drawn as outlines over the routing below them.
COLOURS = {
    "M2": (0x3060ff, True),
    "M3": (0x30c030, True),
    "M4": (0xe0e030, True),
    "M5": (0xff9020, True),
    "M6": (0xff3030, False),
    "M7": (0xd040ff, False),
}

width = int(width)

# GDS numbers of the metals, from the stack's own layer map
shown = {}
for layer_map in re.findall(r"layer_map\(([^)]*)\)", open(tech_file).read()):
    for item in layer_map.split(";"):
        match = re.match(r"\s*'?\s*([A-Za-z0-9]+)\s*:\s*(\d+)\s*/\s*(\d+)", item)
        if match and match.group(1) in COLOURS:
            shown[(int(match.group(2)), int(match.group(3)))] = match.group(1)

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.load_layout(gds_file, False)
view.load_layer_props(layer_file)
view.max_hier()

# Metals only; implants, wells and outlines would cover the picture
properties = view.begin_layers()
while not properties.at_end():
    node = properties.current()
    name = shown.get((node.source_layer, node.source_datatype))
    node.visible = name is not None
    if name is not None:
        colour, filled = COLOURS[name]
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0 if filled else 1
        node.width = 1
    properties.next()

layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
height = max(1, int(round(width * box.height() / box.width())))

view.zoom_fit()
view.save_image_with_options(image_file, width, height, 0, 0, 0, box, False)
print(f"[INFO] {image_file}: {width} x {height} pixels, {' '.join(sorted(shown.values()))}")
