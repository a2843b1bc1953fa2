#!/usr/bin/env python3
"""Floorplan and scan check

Holds a floorplan DEF and a placed DEF, with the flow's settings, to the
floorplan and scan targets: the L outline on the row and site grid, the
utilization of the L, macro keep-outs and orientation, pin sides, the scan
chains and the routing layers.

Usage: floorplan.py FLOORPLAN_DEF PLACED_DEF [--settings flow/settings.tcl]
"""

import argparse
import glob
import os
import re
import sys

GRID_ROW = 0.27
GRID_SITE = 0.054
TOP_SIGNAL_LAYER = 7


def lef_sizes(paths):
    sizes = {}
    classes = {}
    name = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif words[0] == "CLASS" and name:
                    classes[name] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, classes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "die": []}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))
    design["die"] = [(int(x) / units, int(y) / units) for x, y in points]

    # Read components
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for record in section.group(1).split(";"):
        words = record.split()
        if len(words) < 3 or words[0] != "-":
            continue
        entry = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["status"] = word
                entry["x"] = int(words[index + 2]) / units
                entry["y"] = int(words[index + 3]) / units
                entry["orient"] = words[index + 5]
        design["components"][words[1]] = entry

    # Read pins
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for record in section.group(1).split(";"):
        words = record.split()
        if len(words) < 2 or words[0] != "-":
            continue
        entry = {"layers": [], "x": None, "y": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                entry["layers"].append(words[index + 1])
            if word in ("PLACED", "FIXED", "COVER"):
                entry["x"] = int(words[index + 2]) / units
                entry["y"] = int(words[index + 3]) / units
        design["pins"][words[1]] = entry

    # Read net connections
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        for record in section.group(1).split(";"):
            words = record.split()
            if len(words) < 2 or words[0] != "-":
                continue
            body = record.split("+")[0]
            design["nets"][words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    return design


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
            if match:
                try:
                    settings[match.group(1)] = float(match.group(2))
                except ValueError:
                    pass
    return settings


def on_grid(value, grid):
    return abs(value / grid - round(value / grid)) < 1e-3


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        status = "pass" if passed else "FAIL"
        print(f"floorplan: {status} {name}: {detail}")
        if not passed:
            self.failures += 1


def l_geometry(die):
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    if len(die) != 6 or len(xs) != 3 or len(ys) != 3:
        return None
    box_x, box_y = xs[2], ys[2]
    arm_x, arm_y = xs[1], ys[1]
    corners = set(die)
    expected = {(0, 0), (box_x, 0), (box_x, arm_y), (arm_x, arm_y), (arm_x, box_y), (0, box_y)}
    if xs[0] != 0 or ys[0] != 0 or corners != expected:
        return None
    return box_x, box_y, arm_x, arm_y


def check_outline(report, design):
    geometry = l_geometry(design["die"])
    report.check("outline", geometry is not None, f"die points {design['die']}")
    if geometry is None:
        return None
    box_x, box_y, arm_x, arm_y = geometry
    notch_share = (box_x - arm_x) * (box_y - arm_y) / (box_x * box_y)
    report.check("notch", abs(notch_share - 1.0 / 3.0) < 0.02,
                 f"notch is {100 * notch_share:.1f}% of the bounding box (a third wanted)")
    edges = [box_x, box_y, arm_x, arm_y]
    report.check("grid", all(on_grid(edge, GRID_ROW) and on_grid(edge, GRID_SITE) for edge in edges),
                 f"edges {edges} on the {GRID_ROW} um row and {GRID_SITE} um site grid")
    return geometry


def cell_areas(design, sizes, classes):
    cell_area = 0.0
    macro_area = 0.0
    for entry in design["components"].values():
        master = entry["master"]
        if master not in sizes:
            raise SystemExit(f"floorplan: FAIL no LEF size for master {master}")
        width, height = sizes[master]
        kind = classes.get(master, "")
        if kind.startswith("BLOCK"):
            macro_area += width * height
        elif "WELLTAP" in kind or "SPACER" in kind or master.startswith("FILLER") or master.startswith("DECAP"):
            continue
        else:
            cell_area += width * height
    return cell_area, macro_area


def check_utilization(report, design, geometry, sizes, classes, target):
    box_x, box_y, arm_x, arm_y = geometry
    l_area = box_x * box_y - (box_x - arm_x) * (box_y - arm_y)
    cell_area, macro_area = cell_areas(design, sizes, classes)
    utilization = (cell_area + macro_area) / l_area
    report.check("utilization", abs(utilization - target) <= 0.02,
                 f"{100 * utilization:.1f}% of the L ({l_area:.0f} um2), target {100 * target:.0f}%")


def check_macros(report, design, geometry, sizes, halo):
    box_x, box_y, arm_x, arm_y = geometry
    banks = sorted((entry["x"], name, entry) for name, entry in design["components"].items()
                   if entry["master"] == "fakeregfile_128x64")
    queues = [(name, entry) for name, entry in design["components"].items()
              if entry["master"] == "fakeregfile_64x64"]
    report.check("macro count", len(banks) == 8 and len(queues) == 1,
                 f"{len(banks)} banks and {len(queues)} queue macros")
    orients = [entry["orient"] for _, _, entry in banks]
    paired = orients == ["FN", "N"] * 4
    report.check("bank orientation", paired, f"banks west to east {orients} (mirrored pairs FN N wanted)")
    south = all(abs(entry["y"]) < 1e-6 for _, _, entry in banks)
    report.check("bank row", south, "banks stand on the south edge")
    for name, entry in queues:
        report.check("queue orientation", entry["orient"] == "N", f"{name} {entry['orient']}")

    # Collect keep-out boxes
    keepouts = []
    for name, entry in design["components"].items():
        if entry["master"] in ("fakeregfile_128x64", "fakeregfile_64x64"):
            width, height = sizes[entry["master"]]
            keepouts.append((name, entry["x"] - halo, entry["y"] - halo,
                             entry["x"] + width + halo, entry["y"] + height + halo))

    # Find cells in keep-outs or in the notch
    intruders = []
    in_notch = []
    for name, entry in design["components"].items():
        if entry["master"].startswith("fakeregfile") or entry["x"] is None:
            continue
        width, height = sizes[entry["master"]]
        center_x = entry["x"] + width / 2
        center_y = entry["y"] + height / 2
        if center_x > arm_x and center_y > arm_y:
            in_notch.append(name)
        for macro, left, bottom, right, top in keepouts:
            if left < center_x < right and bottom < center_y < top:
                if "TAP" not in entry["master"]:
                    intruders.append(f"{name} in the keep-out of {macro}")
    report.check("keep-outs", not intruders, f"{len(intruders)} cells in macro keep-outs {intruders[:3]}")
    report.check("notch", not in_notch, f"{len(in_notch)} cells in the notch {in_notch[:3]}")


def pin_side(pin, geometry):
    box_x, box_y, arm_x, arm_y = geometry
    x, y = pin["x"], pin["y"]
    tolerance = 1.0
    if abs(y) < tolerance:
        return "south"
    if abs(x) < tolerance:
        return "west"
    if abs(y - box_y) < tolerance and x < arm_x:
        return "arm north"
    if abs(x - arm_x) < tolerance and y > arm_y:
        return "notch west"
    if abs(y - arm_y) < tolerance and x > arm_x:
        return "notch south"
    if abs(x - box_x) < tolerance and y < arm_y:
        return "east"
    return "inside"


PIN_SIDES = [
    (r"^(fill_|req_)", {"south"}),
    (r"^shd_", {"west"}),
    (r"^idx_", {"notch south"}),
    (r"^(ahb_|hclk$|hresetn$)", {"notch west"}),
    (r"^(clk$|rst_n$|scan_)", {"arm north"}),
]


def check_pins(report, design, geometry):
    wrong = []
    high = []
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        side = pin_side(pin, geometry)
        for pattern, sides in PIN_SIDES:
            if re.search(pattern, base):
                if side not in sides:
                    wrong.append(f"{name} on {side}")
                break
        else:
            wrong.append(f"{name} has no planned side")
        for layer in pin["layers"]:
            number = int(re.sub(r"\D", "", layer) or 0)
            if number > TOP_SIGNAL_LAYER:
                high.append(f"{name} on {layer}")
    report.check("pin sides", not wrong, f"{len(design['pins'])} pins, {len(wrong)} off their side {wrong[:4]}")
    report.check("pin layers", not high, f"{len(high)} signal pins above M{TOP_SIGNAL_LAYER} {high[:4]}")


def next_scan_pin(design, loads, net_of, net, end_net):
    # Search through buffers and inverters for the next scan input
    frontier = [net]
    seen = set()
    while frontier:
        current = frontier.pop(0)
        if current in seen:
            continue
        seen.add(current)
        if current == end_net:
            return "end", None
        for instance, pin in loads.get(current, []):
            master = design["components"].get(instance, {}).get("master", "")
            if pin == "SI" and master.startswith("SDF"):
                return "flop", net_of.get((instance, "QN"))
            if pin == "D" and master.startswith("DLL"):
                return "latch", net_of.get((instance, "Q"))
            if pin == "A" and master.startswith(("BUF", "HB", "INV")):
                frontier.append(net_of.get((instance, "Y")))
    return None, None


def trace_chains(design):
    net_of = {}
    loads = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
        loads[net] = [(instance, pin) for instance, pin in connections if instance != "PIN"]
    chains = {}
    for index in range(16):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        end_net = net_of.get(("PIN", f"scan_out[{index}]"))
        count = 0
        latches = 0
        done = False
        last = []
        for _ in range(100000):
            kind, net = next_scan_pin(design, loads, net_of, net, end_net)
            if kind == "end":
                done = True
                break
            if kind is None or net is None:
                break
            if kind == "flop":
                count += 1
                last = [instance for instance, pin in design["nets"].get(net, []) if pin == "QN"]
            else:
                latches += 1
        chains[index] = (count, latches, done, last[0] if last else "")
    return chains


def check_chains(report, design, chain_count):
    chains = trace_chains(design)
    complete = [index for index, (_, _, done, _) in chains.items() if done]
    lengths = [chains[index][0] for index in range(chain_count)]
    report.check("chains", len(complete) == chain_count,
                 f"{len(complete)} of {chain_count} chains run from scan_in to scan_out")
    flops = sum(1 for entry in design["components"].values() if entry["master"].startswith("SDF"))
    plain = sum(1 for entry in design["components"].values() if entry["master"].startswith("DFF"))
    report.check("chain cover", sum(lengths) == flops and plain == 0,
                 f"{sum(lengths)} flops in chains of {flops} scan flops, {plain} flops without scan")
    report.check("chain balance", max(lengths) - min(lengths) <= 1, f"lengths {lengths}")
    endings = [chains[index][3] for index in range(chain_count) if "first_stage" in chains[index][3]]
    report.check("chain ends", not endings, f"{len(endings)} chains end on a synchronizer's first stage {endings[:2]}")


def check_layers(report, flow_dir):
    found = []
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        with open(path) as handle:
            for line in handle:
                match = re.search(r"set_routing_layers.*-signal\s+M(\d+)-M(\d+)", line)
                if match:
                    found.append((path, int(match.group(2))))
    report.check("routing layers", bool(found) and all(top <= TOP_SIGNAL_LAYER for _, top in found),
                 f"signal layer settings {found}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan_def")
    parser.add_argument("placed_def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    settings = read_settings(args.settings)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = args.lef or sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))) + [
        os.path.join(platform, "fakeregfile_128x64.lef"), os.path.join(platform, "fakeregfile_64x64.lef")]
    sizes, classes = lef_sizes(lefs)
    report = Report()

    # Check the floorplan
    print(f"floorplan: reading {args.floorplan_def}")
    floorplan = read_def(args.floorplan_def)
    geometry = check_outline(report, floorplan)
    if geometry:
        check_utilization(report, floorplan, geometry, sizes, classes, settings["utilization"])

    # Check the placed design
    print(f"floorplan: reading {args.placed_def}")
    placed = read_def(args.placed_def)
    if geometry:
        check_macros(report, placed, geometry, sizes, settings["macro_halo"])
        check_pins(report, placed, geometry)
    check_chains(report, placed, int(settings["chain_count"]))
    check_layers(report, os.path.dirname(args.settings))

    if report.failures:
        print(f"floorplan: {report.failures} checks failed")
        return 1
    print("floorplan: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
