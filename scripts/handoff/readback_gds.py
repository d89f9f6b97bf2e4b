# ----------------------------------------------------------------------------
# readback_gds.py          Hand-off GDS read back in KLayout
# ----------------------------------------------------------------------------

import re
import sys

import pya

# sky130 layer numbers of met1 to met5, and their datatypes
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING, PIN, LABEL, FILL = 20, 16, 5, 28


def refuse(reason):
    print(f"{check}: FAIL {reason}")
    sys.stdout.flush()
    sys.exit(1)


def shape_count(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return 0
    shapes = cell.begin_shapes_rec(index)
    count = 0
    while not shapes.at_end():
        count += 1
        shapes.next()
    return count


check = globals().get("check", "readback-gds")
for variable in ("gds", "lef", "pins", "top"):
    if variable not in globals():
        refuse(f"no -rd {variable}")

# ----------------------------------------------------------------------------
# Top cell and outline
# ----------------------------------------------------------------------------
layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    refuse(f"the GDS does not read: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    refuse(f"top cells {tops}, expected {top} alone")
cell = layout.top_cell()

with open(lef) as abstract:
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", abstract.read(), re.M)
if not size:
    refuse(f"no SIZE in {lef}")
outline = pya.DBox(0, 0, float(size.group(1)), float(size.group(2)))
if cell.dbbox() != outline:
    refuse(f"{top} spans {cell.dbbox()}, the abstract {outline}")

# ----------------------------------------------------------------------------
# Pins: a label on the label datatype, over a shape on the pin datatype that
# the drawing datatype of the same metal covers whole
# ----------------------------------------------------------------------------
labels = {}
for name, number in METALS.items():
    index = layout.find_layer(number, LABEL)
    if index is None:
        continue
    for shape in cell.shapes(index).each():
        if shape.is_text():
            labels.setdefault(shape.text_string, []).append((name, shape.text.trans.disp))

missing = []
misplaced = []
with open(pins) as listing:
    for line in listing:
        name, direction, use, edge, metal = line.split()
        found = [point for layer, point in labels.get(name, []) if layer == metal]
        if not found:
            missing.append(name)
            continue
        pin_layer = layout.find_layer(METALS[metal], PIN)
        drawing_layer = layout.find_layer(METALS[metal], DRAWING)
        probe = pya.Box(found[0], found[0])
        pin_shapes = pya.Region()
        if pin_layer is not None:
            for shape in cell.shapes(pin_layer).each_touching(probe):
                pin_shapes.insert(shape.polygon)
        if pin_shapes.is_empty():
            misplaced.append(f"{name} has no {metal} pin shape")
            continue
        drawn = pya.Region()
        if drawing_layer is not None:
            for shape in cell.shapes(drawing_layer).each_touching(pin_shapes.bbox()):
                if shape.polygon is not None:
                    drawn.insert(shape.polygon)
        if not (pin_shapes - drawn).is_empty():
            misplaced.append(f"{name} is not drawn on {metal}/{DRAWING}")
if missing:
    refuse(f"{len(missing)} pins without a label: {' '.join(missing[:10])}")
if misplaced:
    refuse(f"{len(misplaced)} pins not drawn: {'; '.join(misplaced[:5])}")

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
fills = {name: shape_count(layout, cell, (number, FILL)) for name, number in METALS.items()}
empty = [name for name, count in fills.items() if count == 0]
if empty:
    refuse(f"no fill on {' '.join(empty)}")

print(f"{check}: PASS top {top}, {outline.width():.2f} x {outline.height():.2f} um, "
      f"{sum(1 for _ in open(pins))} pins labelled and drawn, fill shapes "
      + " ".join(f"{name} {count}" for name, count in fills.items()))
