#!/usr/bin/env python3
"""LEF abstract of the L-shaped block"""

import argparse
import re
import sys

import klayout.db as db

ROUTING = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
HORIZONTAL = ("M2", "M4", "M6", "M8")
PIN_ENTRY = re.compile(
    r"^\s*- (\S+) \+ NET \S+(?: \+ SPECIAL)? \+ DIRECTION (\w+) \+ USE (\w+)(.*?);", re.S | re.M)
PORT = re.compile(r"\+ PORT(.*?)(?=\+ PORT|$)", re.S)
PORT_SHAPE = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PORT_PLACE = re.compile(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)")


def fail(message):
    print(f"abstract: FAIL, {message}", flush=True)
    sys.exit(1)


def section(text, name):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not found:
        fail(f"the DEF has no {name} section")
    return found.group(1)


def read_spacing(tech_path):
    """Least spacing of each routing layer"""
    spacing = {}
    text = open(tech_path).read()
    for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", text, re.S | re.M):
        single = re.search(r"^\s*SPACING ([0-9.]+) ;", body, re.M)
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^;]*?WIDTH\s+\S+\s+([0-9.]+)", body)
        if single or table:
            spacing[name] = float((single or table).group(1))
    for name in ROUTING:
        if name not in spacing:
            fail(f"no spacing for {name} in {tech_path}")
    return spacing


def read_def(def_path):
    text = open(def_path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    if not units or not die:
        fail(f"{def_path} has no UNITS or DIEAREA")
    if int(units.group(1)) != 1000:
        fail(f"{def_path} has {units.group(1)} units per micron, expected 1000")
    points = [db.Point(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    if len(points) < 4:
        fail("the die area has fewer than four corners")
    outline = db.Region(db.Polygon(points))

    # Collect each pin's shapes by layer
    pins = []
    for name, direction, use, body in PIN_ENTRY.findall(section(text, "PINS")):
        shapes = []
        for port in PORT.findall(body):
            place = PORT_PLACE.search(port)
            if not place:
                fail(f"pin {name} has a port without a placement")
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient != "N":
                fail(f"pin {name} is placed {orient}, only N is read")
            for layer, x0, y0, x1, y1 in PORT_SHAPE.findall(port):
                shapes.append((layer, db.Box(x + int(x0), y + int(y0), x + int(x1), y + int(y1))))
        if not shapes:
            fail(f"pin {name} has no shape")
        pins.append((name.replace("\\", ""), direction, use, shapes))
    return outline, pins


def corridor(outline, box, layer):
    """The pin drawn out to the nearest outline edge along its layer's direction"""
    reach = 10 ** 7
    if layer in HORIZONTAL:
        west = (db.Region(db.Box(box.left - reach, box.bottom, box.left, box.top)) - outline).bbox()
        east = (db.Region(db.Box(box.right, box.bottom, box.right + reach, box.top)) - outline).bbox()
        lanes = [db.Box(west.right, box.bottom, box.right, box.top), db.Box(box.left, box.bottom, east.left, box.top)]
    else:
        south = (db.Region(db.Box(box.left, box.bottom - reach, box.right, box.bottom)) - outline).bbox()
        north = (db.Region(db.Box(box.left, box.top, box.right, box.top + reach)) - outline).bbox()
        lanes = [db.Box(box.left, south.top, box.right, box.top), db.Box(box.left, box.bottom, box.right, north.bottom)]
    return min(lanes, key=lambda lane: lane.area())


def rectangles(region):
    boxes = []
    for polygon in region.merged().each():
        for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            if not piece.is_box():
                fail("an obstruction piece is not a rectangle")
            boxes.append(piece.bbox())
    return sorted(boxes, key=lambda box: (box.bottom, box.left))


def rect(box):
    return f"RECT {box.left / 1000:.3f} {box.bottom / 1000:.3f} {box.right / 1000:.3f} {box.top / 1000:.3f} ;"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the outline, pins and spacing rules
    spacing = read_spacing(arguments.tech)
    outline, pins = read_def(arguments.def_path)
    frame = outline.bbox()
    if frame.left != 0 or frame.bottom != 0:
        fail("the outline does not start at the origin")
    print(f"abstract: outline of {outline.count()} polygon, {outline.area() / 1e6:.1f} um2, "
          f"{len(pins)} pins", flush=True)

    # Open each pin and its way to the edge on its own layer
    # Power pins are reached from above, so the cut layer over them is open
    # too. The bump layer stays open, because the chip's bumps land there.
    openings = {layer: db.Region() for layer in ROUTING + CUTS}
    for name, direction, use, shapes in pins:
        for layer, box in shapes:
            if not (db.Region(box) - outline).is_empty():
                fail(f"pin {name} on {layer} lies outside the outline")
            keep = round(spacing[layer] * 1000)
            if use in ("POWER", "GROUND"):
                openings[layer] += db.Region(box).sized(keep)
                openings["V9"] += db.Region(box)
            else:
                openings[layer] += db.Region(corridor(outline, box, layer)).sized(keep)

    # Block the L on every routing and cut layer apart from the openings
    obstructions = {}
    for layer in ROUTING + CUTS:
        obstructions[layer] = rectangles(outline - openings[layer])
        print(f"abstract: {layer} obstruction in {len(obstructions[layer])} rectangles", flush=True)

    # Write the abstract
    lines = ["# LEF abstract of vaf, written by flow/abstract.py from the final DEF", "VERSION 5.8 ;",
             'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "", "MACRO vaf", "  CLASS BLOCK ;",
             "  FOREIGN vaf 0 0 ;", "  ORIGIN 0 0 ;",
             f"  SIZE {frame.width() / 1000:.3f} BY {frame.height() / 1000:.3f} ;"]
    for name, direction, use, shapes in sorted(pins, key=lambda pin: pin[0]):
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;"]
        lines.append("    PORT")
        for layer in sorted({layer for layer, _ in shapes}):
            lines.append(f"      LAYER {layer} ;")
            lines += [f"        {rect(box)}" for shape_layer, box in shapes if shape_layer == layer]
        lines += ["    END", f"  END {name}"]
    lines += ["  OBS", "    LAYER OVERLAP ;"]
    lines += [f"      {rect(box)}" for box in rectangles(outline)]
    for layer in ROUTING + CUTS:
        lines.append(f"    LAYER {layer} ;")
        lines += [f"      {rect(box)}" for box in obstructions[layer]]
    lines += ["  END", "END vaf", "", "END LIBRARY", ""]
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines))
    print(f"abstract: {arguments.out} written", flush=True)


if __name__ == "__main__":
    main()
