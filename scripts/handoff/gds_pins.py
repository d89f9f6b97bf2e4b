#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_pins.py              Pin shapes of the block's GDS on drawing layers
# ----------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db

# sky130 layer numbers of the routing layers, li1 to met5
ROUTING_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_pins: no cell {args.top} in {args.source}")

    # The flow draws the block's pins on the pin datatype alone, so a wire
    # of the top that ends on such a pin does not touch metal. Each pin of
    # the top cell is drawn again on the drawing datatype of its layer.
    copied = 0
    for name, number in ROUTING_LAYERS.items():
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(number, DRAWING_DATATYPE)
        shapes = top.shapes(pin_layer)
        top.shapes(drawing_layer).insert(shapes)
        print(f"{name:6} {shapes.size():8} pin shapes")
        copied += shapes.size()

    if copied == 0:
        sys.exit(f"gds_pins: no pin shapes on datatype {PIN_DATATYPE} in {args.top}")

    layout.write(args.target)


if __name__ == "__main__":
    main()
