#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# abstract_obstructions.py Abstract obstructions cut back from the pins
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db

DBU = 1000
RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


def fail(message):
    sys.exit(f"abstract_obstructions: {message}")


def box(words):
    x1, y1, x2, y2 = (round(float(word) * DBU) for word in words)
    return db.Box(x1, y1, x2, y2)


def layer_spacings(tech_lef):
    """Widest spacing of each layer, from SPACING or a spacing table"""
    spacings = {}
    layer = None
    table = False
    with open(tech_lef) as lef:
        for line in lef:
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and not line[0].isspace():
                layer, table = words[1], False
            elif words[0] == "END" and words[1:] == [layer]:
                layer = None
            elif layer is None:
                continue
            elif words[0] == "SPACINGTABLE":
                table = True
            elif words[0] == "SPACING" and len(words) == 2:
                spacings[layer] = max(spacings.get(layer, 0.0), float(words[1]))
            elif table and words[0] == "WIDTH":
                values = [float(word) for word in words[2:]]
                spacings[layer] = max([spacings.get(layer, 0.0)] + values)
            elif table:
                table = words[0] in ("PARALLELRUNLENGTH",) or words[0][0].isdigit()
    return spacings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    spacings = layer_spacings(args.tech_lef)
    with open(args.source) as source:
        lines = source.readlines()

    # ------------------------------------------------------------------------
    # Pin shapes by layer, and the obstruction block
    # ------------------------------------------------------------------------
    pins = {}
    obstructions = {}
    obs_start = obs_end = None
    section = None
    layer = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"]:
            section = "pin"
        elif words[:1] == ["OBS"]:
            section = "obs"
            obs_start = number
        elif words[:1] == ["END"] and section == "obs":
            obs_end = number
            section = None
        elif words[:1] == ["END"] and section == "pin" and len(words) == 2:
            section = None
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
        match = RECT.match(line)
        if match and section == "pin":
            pins.setdefault(layer, db.Region()).insert(box(match.groups()))
        elif match and section == "obs":
            obstructions.setdefault(layer, db.Region()).insert(box(match.groups()))

    if obs_start is None or obs_end is None:
        fail(f"no OBS block in {args.source}")
    if not pins:
        fail(f"no pin shapes in {args.source}")

    # ------------------------------------------------------------------------
    # Obstructions less the pins
    # ------------------------------------------------------------------------

    # The abstract blocks each layer in use over the whole die, its own pins
    # too, and a router at the top then sees every pin under an obstruction.
    # That matters most on met5, where the top's grid must lie on the supply
    # straps. Each pin is cut out of its layer's obstruction with the
    # layer's spacing around it.
    block = ["  OBS\n"]
    for name, region in obstructions.items():
        region = region.merged()
        if name in pins:
            if name not in spacings:
                fail(f"no spacing for {name} in {args.tech_lef}")
            clearance = round(spacings[name] * DBU)
            region = region - pins[name].merged().sized(clearance)
            region.merged_semantics = True
        block.append(f"    LAYER {name} ;\n")
        kept = 0
        for piece in region.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
            if not piece.is_box():
                fail(f"{name} obstruction is not made of rectangles")
            shape = piece.bbox()
            block.append("     RECT  {:g} {:g} {:g} {:g} ;\n".format(
                shape.left / DBU, shape.bottom / DBU, shape.right / DBU, shape.top / DBU))
            kept += 1
        cut = len(pins[name]) if name in pins else 0
        print(f"{name:6} {kept:6} obstruction rectangles around {cut} pin shapes")
    block.append("  END\n")

    with open(args.target, "w") as target:
        target.writelines(lines[:obs_start] + block + lines[obs_end + 1:])


if __name__ == "__main__":
    main()
