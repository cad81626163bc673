# ============================================================================
# gds.py
# GDS stream of the finished DEF with kit cell layouts
# ============================================================================

# Run in KLayout batch mode:
#   klayout -zz -r flow/gds.py -rd def_file=... -rd gds_file=... -rd tech_file=...
#           -rd cell_gds="A.gds B.gds" -rd kit_tech=... -rd top=sav -rd black_boxes=REGEX

import re
import sys

import pya

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Layers that the seven-metal stack removes. Their GDS layer numbers are read
# from the kit's own layer map, which still names them, and every datatype on
# those numbers counts.
REMOVED_LAYERS = ("M8", "M9", "V7", "V8", "V9")


def fail(message):
    print(f"[ERROR] gds.py: {message}")
    sys.exit(1)


def removed_layer_numbers(kit_tech):
    text = open(kit_tech).read()
    numbers = set()
    for layer_map in re.findall(r"layer_map\(([^)]*)\)", text):
        for item in layer_map.split(";"):
            match = re.match(r"\s*'?\s*([A-Za-z0-9]+)(?:\.[A-Za-z]+)?\s*:\s*(\d+)\s*/\s*(\d+)", item)
            if match and match.group(1) in REMOVED_LAYERS:
                numbers.add(int(match.group(2)))
    if not numbers:
        fail(f"no removed layer found in the layer map of {kit_tech}")
    return numbers


# ----------------------------------------------------------------------------
# DEF with cell layouts
# ----------------------------------------------------------------------------

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"{def_file} has no cell {top}")

# Cells read from LEF abstracts are emptied and filled from the kit's GDS;
# vias and the design's own fill stay
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index():
        continue
    if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        continue
    cell.clear()

for path in cell_gds.split():
    print(f"[INFO] reading {path}")
    layout.read(path)

# Only the design's tree goes out, its cells kept as instances
stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(top)
stream_top.copy_tree(layout.cell(top))

errors = 0
box_pattern = re.compile(black_boxes) if black_boxes else None
for cell in stream.each_cell():
    if cell.cell_index() != stream_top.cell_index() and cell.is_empty():
        if box_pattern is not None and box_pattern.fullmatch(cell.name):
            print(f"[INFO] {cell.name} has no layout and stays a black box")
        else:
            print(f"[ERROR] {cell.name} has no layout in the cell GDS files")
            errors += 1
    if cell.cell_index() != stream_top.cell_index() and cell.parent_cells() == 0:
        print(f"[ERROR] {cell.name} is not placed under {top}")
        errors += 1
if errors:
    fail(f"{errors} cells without layout or parent")

stream.write(gds_file)

# ----------------------------------------------------------------------------
# Nothing above M7
# ----------------------------------------------------------------------------

removed = removed_layer_numbers(kit_tech)
written = pya.Layout()
written.read(gds_file)
found = []
for index in written.layer_indexes():
    info = written.get_info(index)
    if info.layer not in removed:
        continue
    shapes = sum(cell.shapes(index).size() for cell in written.each_cell())
    if shapes:
        found.append(f"{info.layer}/{info.datatype}: {shapes} shapes")
if found:
    fail(f"shapes above M7 in {gds_file}: {', '.join(found)}")

layers = sorted(f"{written.get_info(index).layer}/{written.get_info(index).datatype}"
                for index in written.layer_indexes())
print(f"[INFO] {gds_file}: {written.cells()} cells, layers {' '.join(layers)}")
print(f"[INFO] no shape on GDS layers {' '.join(str(layer) for layer in sorted(removed))}")
