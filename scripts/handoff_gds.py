#!/usr/bin/env python3
# ==========================================================================
# handoff_gds.py
# GDS outline and pin labels against the LEF abstract
# ==========================================================================

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db

from lef_pins import lef_pins

# Shapes may stand this far past the outline, as the cells' own layers do
# at the row ends.
OVERHANG_UM = 0.05


def read_lef(path):
    """Macro name, size and, per pin, its use and rectangles by layer."""
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)", text, flags=re.M)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, flags=re.M)
    if not macro or not size:
        raise ValueError(f"{path}: no MACRO or SIZE")
    pins = lef_pins(text)
    return macro.group(1), float(size.group(1)), float(size.group(2)), pins


def label_layers(lyt):
    """GDS layer of each metal's labels, from the kit's layer map."""
    text = Path(lyt).read_text()
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'(M\d+)\.LABEL : (\d+)/(\d+)'", text)}


def main():
    parser = argparse.ArgumentParser(description="Check a GDS's outline and pin labels against its LEF abstract.")
    parser.add_argument("gds")
    parser.add_argument("lef")
    args = parser.parse_args()

    lyt = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "KLayout" / "asap7.lyt"
    try:
        name, width, height, pins = read_lef(args.lef)
        labels_of = label_layers(lyt)
        layout = db.Layout()
        layout.read(args.gds)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL  GDS read-back: cannot run, {error}")
        return 1
    top = layout.cell(name)
    if top is None or not labels_of:
        print(f"FAIL  GDS read-back: no cell {name} in {args.gds}, or no label layers in {lyt}")
        return 1

    # Outline, from the shapes alone
    shapes = db.Region()
    for index in layout.layer_indexes():
        shapes += db.Region(top.begin_shapes_rec(index))
    box = shapes.bbox().to_dtype(layout.dbu)
    overhang = max(-box.left, -box.bottom, box.right - width, box.top - height)
    print(f"      outline: LEF {width:.3f} x {height:.3f} um, GDS shapes "
          f"({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}), overhang {overhang * 1000:.0f} nm")

    # Labels by metal
    found = {}
    for metal, (layer, datatype) in labels_of.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            found.setdefault(text.string, []).append((metal, text.x * layout.dbu, text.y * layout.dbu))

    misses = []
    signal = 0
    for pin, (use, rectangles) in pins.items():
        if use == "SIGNAL":
            signal += 1
        inside = [label for label in found.get(pin, [])
                  if any(label[0] == layer and x1 - 0.001 <= label[1] <= x2 + 0.001 and y1 - 0.001 <= label[2] <= y2 + 0.001
                         for layer, x1, y1, x2, y2 in rectangles)]
        if not inside:
            misses.append(pin)
    extra = sorted(set(found) - set(pins))
    print(f"      pins: {len(pins)} in the LEF ({signal} signal), {len(found)} label names in the GDS, "
          f"{len(misses)} LEF pins without a label on their shape, {len(extra)} labels without a LEF pin")

    if overhang > OVERHANG_UM or misses or extra:
        print(f"FAIL  GDS read-back: overhang {overhang * 1000:.0f} nm (limit {OVERHANG_UM * 1000:.0f}), "
              f"unlabelled pins {misses[:5]}, stray labels {extra[:5]}")
        return 1
    print(f"PASS  GDS read-back: {name} outline within {OVERHANG_UM * 1000:.0f} nm of the LEF, every pin labelled on its shape")
    return 0


if __name__ == "__main__":
    sys.exit(main())
