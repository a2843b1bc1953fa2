#!/usr/bin/env python3
"""Abstract and layout against the L outline"""

import argparse
import re
import sys

import klayout.db as db

ROUTING = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
HORIZONTAL = ("M2", "M4", "M6", "M8")
MACRO = re.compile(r"^MACRO (\S+)\n(.*?)^END \1", re.S | re.M)
LEF_PIN = re.compile(r"^  PIN (\S+)\n(.*?)^  END \1", re.S | re.M)
LEF_OBS = re.compile(r"^  OBS\n(.*?)^  END", re.S | re.M)
LAYER_BLOCK = re.compile(r"LAYER (\S+) ;\n((?:\s*(?:RECT|POLYGON)[^;]*;\n)*)")
NUMBERS = re.compile(r"-?[0-9.]+")


def to_dbu(value):
    return round(float(value) * 1000)


def shapes(text):
    """Rectangles and polygons of each layer in a LEF PORT or OBS body"""
    found = {}
    for layer, body in LAYER_BLOCK.findall(text):
        region = found.setdefault(layer, db.Region())
        for kind, values in re.findall(r"(RECT|POLYGON)([^;]*);", body):
            numbers = [to_dbu(value) for value in NUMBERS.findall(values)]
            if kind == "RECT":
                region.insert(db.Box(*numbers))
            else:
                region.insert(db.Polygon([db.Point(x, y) for x, y in zip(numbers[::2], numbers[1::2])]))
    return found


def read_outline(def_path):
    text = open(def_path).read()
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    if not die:
        print(f"abstract check: FAIL, {def_path} has no DIEAREA", flush=True)
        sys.exit(1)
    points = [db.Point(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    return db.Region(db.Polygon(points))


def lane(outline, box, layer):
    """Both ways from the pin along its layer, as far as the outline reaches"""
    reach = 10 ** 7
    if layer in HORIZONTAL:
        rays = [db.Box(box.left - reach, box.bottom, box.right, box.top),
                db.Box(box.left, box.bottom, box.right + reach, box.top)]
    else:
        rays = [db.Box(box.left, box.bottom - reach, box.right, box.top),
                db.Box(box.left, box.bottom, box.right, box.top + reach)]
    lanes = []
    for ray in rays:
        inside = (db.Region(ray) & outline).merged()
        lanes += [db.Region(piece) for piece in inside.each() if piece.touches(box)]
    return lanes


def outside_in_gds(gds_path, outline):
    """Shapes of the layout that lie outside the outline, by layer"""
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    scale = round(0.001 / layout.dbu)
    outline = outline.transformed(db.ICplxTrans(scale))
    frame = outline.bbox()
    edge = [instance for instance in top.each_inst() if not (db.Region(instance.bbox()) - outline).is_empty()]
    print(f"abstract check: {len(edge)} instances of the layout reach past the outline's interior", flush=True)
    found = {}
    for index in layout.layer_indexes():
        name = str(layout.get_info(index))
        outside = db.Region(top.shapes(index)) - outline
        for instance in edge:
            cell = layout.cell(instance.cell_index)
            local = db.Region(cell.begin_shapes_rec(index)).transformed(instance.cplx_trans)
            outside += local - outline
        if not outside.is_empty():
            found[name] = outside.bbox().to_dtype(layout.dbu)
    if top.bbox() != frame:
        found.setdefault("bounding box", top.bbox().to_dtype(layout.dbu))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds")
    arguments = parser.parse_args()

    # Read the outline and the abstract
    outline = read_outline(arguments.def_path)
    frame = outline.bbox()
    print(f"abstract check: outline {outline.area() / 1e6:.1f} um2 in a {frame.width() / 1000} um box", flush=True)
    macros = MACRO.findall(open(arguments.lef).read())
    if len(macros) != 1 or macros[0][0] != "vaf":
        print(f"abstract check: FAIL, {arguments.lef} must hold the one macro vaf", flush=True)
        sys.exit(1)
    body = macros[0][1]
    problems = []
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", body)
    if not size or (to_dbu(size.group(1)), to_dbu(size.group(2))) != (frame.width(), frame.height()):
        problems.append("the size is not the outline's bounding box")
    pins = {name: shapes(pin_body) for name, pin_body in LEF_PIN.findall(body)}
    obstruction_bodies = LEF_OBS.findall(body)
    obstructions = shapes(obstruction_bodies[0]) if obstruction_bodies else {}
    print(f"abstract check: {len(pins)} pins, obstructions on {len(obstructions)} layers", flush=True)

    # Compare the overlap layer with the outline
    overlap = obstructions.pop("OVERLAP", db.Region())
    if overlap.is_empty():
        problems.append("no OVERLAP layer gives the outline")
    elif not (overlap ^ outline).is_empty():
        problems.append(f"the OVERLAP layer differs from the outline by {(overlap ^ outline).area() / 1e6:.3f} um2")

    # Keep every shape inside the outline
    for layer, region in obstructions.items():
        if not (region - outline).is_empty():
            problems.append(f"{layer} obstruction reaches outside the outline to {(region - outline).bbox()}")
    for name, layers in pins.items():
        for layer, region in layers.items():
            if not (region - outline).is_empty():
                problems.append(f"pin {name} on {layer} lies outside the outline")

    # Leave each pin reachable from the edge on its own layer
    unreachable = []
    for name, layers in pins.items():
        for layer, region in layers.items():
            blocked = obstructions.get(layer, db.Region())
            if not (blocked & region).is_empty():
                unreachable.append(f"{name} on {layer} lies under an obstruction")
            elif name not in ("VDD", "VSS"):
                box = region.bbox()
                if not any((blocked & way).is_empty() for way in lane(outline, box, layer)):
                    unreachable.append(f"{name} on {layer} has no free way to the outline")
    if unreachable:
        problems.append(f"{len(unreachable)} pin shapes can't be reached, first {unreachable[:3]}")

    # Block the rest of the L on every routing layer
    for layer in ROUTING:
        blocked = obstructions.get(layer, db.Region())
        pin_shapes = db.Region()
        for layers in pins.values():
            pin_shapes += layers.get(layer, db.Region())
        free = (outline - blocked).merged()
        stray = [piece for piece in free.each() if not db.Region(piece).interacting(pin_shapes).count()]
        if blocked.is_empty():
            problems.append(f"{layer} has no obstruction")
        elif stray:
            problems.append(f"{layer} leaves {len(stray)} pieces of the L open without a pin, first at {stray[0].bbox()}")
        else:
            share = 100.0 * (blocked & outline).area() / outline.area()
            print(f"abstract check: {layer} blocks {share:.1f}% of the L", flush=True)

    # Keep the layout itself inside the outline
    if arguments.gds:
        print(f"abstract check: reading {arguments.gds}", flush=True)
        for layer, box in outside_in_gds(arguments.gds, outline).items():
            problems.append(f"the layout has {layer} shapes outside the outline, within {box}")

    for problem in problems:
        print(f"abstract check: {problem}", flush=True)
    if problems:
        print(f"abstract check: FAIL, {len(problems)} problems in {arguments.lef}", flush=True)
        sys.exit(1)
    print(f"abstract check: PASS, {arguments.lef} follows the L", flush=True)


if __name__ == "__main__":
    main()
