#!/usr/bin/env python3
# ============================================================================
# check_top_layer.py
# No shape above M7 in layouts and abstracts
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

# Layers of the nine-metal kit that the seven-metal stack drops
REMOVED = ["V7", "M8", "V8", "M9", "V9"]


def kit_layer_numbers():
    """GDS layer numbers of the removed layers, from the kit's KLayout layer map."""
    if "FLOW_HOME" not in os.environ:
        sys.exit("check_top_layer: FAIL: FLOW_HOME is not set")
    technology = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "KLayout" / "asap7.lyt"
    text = technology.read_text()
    entries = re.findall(r"'(\w+)(?:\.\w+)?\s*:\s*(\d+)/(\d+)'", text)
    numbers = {}
    for name, layer, datatype in entries:
        if name in REMOVED:
            numbers.setdefault(int(layer), name)
    missing = set(REMOVED) - set(numbers.values())
    if missing:
        sys.exit(f"check_top_layer: FAIL: the kit's layer map has no {sorted(missing)}")
    return numbers


def check_layout(path, numbers):
    """Shapes on removed layers anywhere below the top cells."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    findings = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        for top in layout.top_cells():
            shapes = top.begin_shapes_rec(index)
            count, cells, box = 0, set(), db.Box()
            while not shapes.at_end():
                count += 1
                cells.add(layout.cell(shapes.cell_index()).name)
                box += shapes.shape().bbox().transformed(shapes.trans())
                shapes.next()
            if count:
                shown = ", ".join(sorted(cells)[:5])
                findings.append(f"{path}: {count} shapes on {numbers[info.layer]} ({info.layer}/{info.datatype}) "
                                f"in {shown}, within {box.to_dtype(layout.dbu)} um")
    return findings


def check_abstract(path):
    """LAYER statements that name a removed layer, with their line."""
    findings = []
    macro = None
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        if len(words) >= 2 and words[0] == "LAYER" and words[1] in REMOVED:
            where = f"macro {macro}" if macro else "technology section"
            findings.append(f"{path}:{number}: layer {words[1]} in {where}")
    return findings


def main():
    parser = argparse.ArgumentParser(description="Fail on any shape above M7.")
    parser.add_argument("files", nargs="+", help="GDS, OASIS or GDS2 text layouts, and LEF abstracts")
    args = parser.parse_args()

    numbers  = kit_layer_numbers()
    findings = []
    for name in args.files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"check_top_layer: FAIL: {path} does not exist")
        if path.suffix.lower() == ".lef":
            found = check_abstract(path)
        else:
            found = check_layout(path, numbers)
        print(f"{path}: {len(found)} findings")
        findings += found

    for finding in findings:
        print(f"FAIL {finding}")
    layers = ", ".join(f"{name} ({layer})" for layer, name in sorted(numbers.items()))
    print(f"layers checked: {layers}")
    print("check_top_layer: " + ("FAIL" if findings else "PASS"))
    sys.exit(1 if findings else 0)


if __name__ == "__main__":
    main()
