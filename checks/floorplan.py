#!/usr/bin/env python3
"""Floorplan and scan check

Holds a floorplan DEF and a placed DEF, with the flow's settings, to the
floorplan and scan targets: the L outline on the row and site grid, the
utilization of the L, macro keep-outs and orientation, pin sides, the scan
chains, the spare cells and the routing layers.

Usage: floorplan.py FLOORPLAN_DEF PLACED_DEF [--settings flow/settings.tcl]
"""

import argparse
import glob
import math
import os
import re
import sys

GRID_ROW = 0.27
GRID_SITE = 0.054
TOP_SIGNAL_LAYER = 7

# Hold a spare group to about its own width, since the regfile and sequencer centres lie 7 um apart
UNIT_SPARE_REACH = 3.0
CONVERTER_SPARE_REACH = 3.0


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


def tcl_words(text):
    words = []
    index = 0
    while True:
        while index < len(text) and text[index].isspace():
            index += 1
        if index == len(text):
            return words

        # Take a braced word as it stands
        if text[index] == "{":
            end = closing_brace(text, index)
            words.append(text[index + 1:end])
            index = end + 1
            if index < len(text) and not text[index].isspace():
                raise ValueError(f"characters after a closing brace in {text[:40]!r}")
            continue

        # Take a bare or quoted word with backslash escapes removed
        quoted = text[index] == '"'
        if quoted:
            index += 1
        word = []
        while index < len(text) and (text[index] != '"' if quoted else not text[index].isspace()):
            if text[index] == "\\" and index + 1 < len(text):
                index += 1
            word.append(text[index])
            index += 1
        if quoted:
            if index == len(text):
                raise ValueError(f"unclosed quote in {text[:40]!r}")
            index += 1
        words.append("".join(word))


def closing_brace(text, start):
    depth = 0
    index = start
    while index < len(text):
        if text[index] == "\\":
            index += 2
            continue
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise ValueError(f"unbalanced braces in {text[start:start + 40]!r}")


def read_settings(path):
    with open(path) as handle:
        text = handle.read()
    settings = {}
    consumed = 0
    for match in re.finditer(r"^[ \t]*set[ \t]+(\w+)[ \t]+(\S+)", text, re.M):
        if match.start() < consumed:
            continue
        name = match.group(1)

        # Read a braced value as a Tcl list
        if match.group(2).startswith("{"):
            try:
                end = closing_brace(text, match.start(2))
                settings[name] = tcl_words(text[match.start(2) + 1:end])
            except ValueError as error:
                raise SystemExit(f"floorplan: FAIL cannot parse set {name} in {path}: {error}")
            consumed = end
            continue

        try:
            settings[name] = float(match.group(2))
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
            return "end", None, None
        for instance, pin in loads.get(current, []):
            master = design["components"].get(instance, {}).get("master", "")
            if pin == "SI" and master.startswith("SDF"):
                return "flop", instance, net_of.get((instance, "QN"))
            if pin == "D" and master.startswith("DLL"):
                return "latch", instance, net_of.get((instance, "Q"))
            if pin == "A" and master.startswith(("BUF", "HB", "INV")):
                frontier.append(net_of.get((instance, "Y")))
    return None, None, None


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
        flops = []
        latches = 0
        done = False
        for _ in range(100000):
            kind, instance, net = next_scan_pin(design, loads, net_of, net, end_net)
            if kind == "end":
                done = True
                break
            if kind is None or net is None:
                break
            if kind == "flop":
                flops.append(instance)
            else:
                latches += 1
        chains[index] = (len(flops), latches, done, flops[-1] if flops else "", flops)
    return chains


def check_chains(report, design, chain_count):
    chains = trace_chains(design)
    complete = [index for index, chain in chains.items() if chain[2]]
    lengths = [chains[index][0] for index in range(chain_count)]
    report.check("chains", len(complete) == chain_count,
                 f"{len(complete)} of {chain_count} chains run from scan_in to scan_out")

    # Count spare flops apart, because they are placed for later fixes and join no chain
    scan_flops = [name for name, entry in design["components"].items() if entry["master"].startswith("SDF")]
    spare_flops = {name for name in scan_flops if name.startswith("spare_")}
    chained = [name for index in range(chain_count) for name in chains[index][4]]
    chained_spares = sorted(spare_flops.intersection(chained))
    plain = sum(1 for entry in design["components"].values() if entry["master"].startswith("DFF"))
    working = len(scan_flops) - len(spare_flops)
    report.check("chain cover", len(chained) == working and not chained_spares and plain == 0,
                 f"{len(chained) - len(chained_spares)} flops in chains of {working} scan flops, "
                 f"{len(chained_spares)} of {len(spare_flops)} spare flops in chains {chained_spares[:3]}, "
                 f"{plain} flops without scan")
    report.check("chain balance", max(lengths) - min(lengths) <= 1, f"lengths {lengths}")
    endings = [chains[index][3] for index in range(chain_count) if "first_stage" in chains[index][3]]
    report.check("chain ends", not endings, f"{len(endings)} chains end on a synchronizer's first stage {endings[:2]}")


def spare_plan(settings):
    missing = [name for name in ("spare_groups", "spare_units", "spare_converters", "spare_bins",
                                 "spare_density_groups") if name not in settings]
    if missing:
        raise ValueError(f"no {', '.join(missing)} in the settings")
    for name in ("spare_bins", "spare_density_groups"):
        if not isinstance(settings[name], float):
            raise ValueError(f"{name} is not a number: {settings[name]}")

    # Read the cell mix of each group kind
    kinds = {}
    groups_setting = settings["spare_groups"]
    if len(groups_setting) % 2:
        raise ValueError(f"spare_groups is not a list of kinds and mixes: {groups_setting}")
    for kind, mix in zip(groups_setting[0::2], groups_setting[1::2]):
        words = tcl_words(mix)
        if len(words) % 2 or not all(count.isdigit() for count in words[1::2]):
            raise ValueError(f"spare kind {kind} is not a list of cells and counts: {mix}")
        kinds[kind] = {f"{cell}_ASAP7_75t_R": int(count) for cell, count in zip(words[0::2], words[1::2])}
    for kind in ("general", "converter"):
        if kind not in kinds:
            raise ValueError(f"no {kind} kind in spare_groups")

    # Name the groups as the placement names them
    plan = {}
    for setting in ("spare_units", "spare_converters"):
        if len(settings[setting]) % 2:
            raise ValueError(f"{setting} is not a list of pairs: {settings[setting]}")
    for name, prefix in zip(settings["spare_units"][0::2], settings["spare_units"][1::2]):
        plan[name] = {"kind": "general", "unit": prefix}
    for lane, prefix in zip(settings["spare_converters"][0::2], settings["spare_converters"][1::2]):
        for quadrant in range(4):
            plan[f"convert{lane}_{quadrant}"] = {"kind": "converter", "lane": prefix}
    for index in range(int(settings["spare_density_groups"])):
        plan[f"density_{index}"] = {"kind": "general"}

    # Add the two ties of each group
    for group in plan.values():
        group["cells"] = dict(kinds[group["kind"]])
        group["cells"]["TIEHIx1_ASAP7_75t_R"] = 1
        group["cells"]["TIELOx1_ASAP7_75t_R"] = 1
    return plan


def spare_groups(design):
    groups = {}
    odd = []
    for name, entry in design["components"].items():
        if not name.startswith("spare_"):
            continue
        tie = re.match(r"spare_(.+)_tie(hi|lo)$", name)
        cell = re.match(r"spare_(.+)_([a-z0-9]+)_\d+$", name)
        master = entry["master"]
        if tie and master.startswith(f"TIE{tie.group(2).upper()}x1_"):
            group = tie.group(1)
        elif cell and master.split("_")[0].lower() == cell.group(2):
            group = cell.group(1)
        else:
            odd.append(f"{name} ({master})")
            continue
        groups.setdefault(group, []).append(name)
    return groups, odd


def centre(design, sizes, names):
    points = []
    for name in names:
        entry = design["components"][name]
        width, height = sizes[entry["master"]]
        points.append((entry["x"] + width / 2, entry["y"] + height / 2))
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def worst(measures):
    if not measures:
        return "none measured"
    name, distance = max(measures.items(), key=lambda item: item[1])
    if math.isinf(distance):
        return f"worst {name}, which has no placed cells"
    return f"worst {name} at {distance:.1f} um"


def check_spares(report, design, settings, sizes, classes):
    try:
        plan = spare_plan(settings)
    except ValueError as error:
        report.check("spare plan", False, str(error))
        return
    groups, odd = spare_groups(design)

    # Count spares by group and cell against the plan
    off_plan = []
    for group in sorted(set(plan) | set(groups)):
        found = {}
        for name in groups.get(group, []):
            master = design["components"][name]["master"]
            found[master] = found.get(master, 0) + 1
        wanted = plan.get(group, {}).get("cells", {})
        if found != wanted:
            difference = {master: f"{found.get(master, 0)} of {wanted.get(master, 0)}"
                          for master in sorted(set(found) | set(wanted)) if found.get(master) != wanted.get(master)}
            off_plan.append(f"{group} {difference}")
    ties = sum(1 for names in groups.values() for name in names if "_tie" in name)
    spares = sum(len(names) for names in groups.values()) - ties
    planned = sum(sum(group["cells"].values()) for group in plan.values()) - 2 * len(plan)
    report.check("spare count", not off_plan and not odd,
                 f"{spares} spares of {planned} planned and {ties} ties in {len(groups)} of {len(plan)} groups, "
                 f"{len(off_plan)} off the plan {off_plan[:3]}, {len(odd)} misnamed {odd[:3]}")
    placed = {group: centre(design, sizes, names) for group, names in groups.items()
              if group in plan and all(design["components"][name]["x"] is not None for name in names)}

    # Measure unit groups from the centre of their unit's cells
    unit_distances = {}
    for group, entry in plan.items():
        if "unit" not in entry:
            continue
        members = [name for name, component in design["components"].items()
                   if name.startswith(entry["unit"] + ".") and component["x"] is not None
                   and not classes.get(component["master"], "").startswith("BLOCK")]
        if group not in placed or not members:
            unit_distances[group] = float("inf")
            continue
        unit_x, unit_y = centre(design, sizes, members)
        unit_distances[group] = math.hypot(placed[group][0] - unit_x, placed[group][1] - unit_y)
    report.check("unit spares", max(unit_distances.values(), default=0.0) <= UNIT_SPARE_REACH,
                 f"{len(unit_distances)} groups held to {UNIT_SPARE_REACH} um from their unit's centre, "
                 f"{worst(unit_distances)}")

    # Measure converter groups from their lane converter's box
    lane_distances = {}
    for group, entry in plan.items():
        if "lane" not in entry:
            continue
        boxes = []
        for name, component in design["components"].items():
            if name.startswith(entry["lane"] + ".") and component["x"] is not None:
                width, height = sizes[component["master"]]
                boxes.append((component["x"], component["y"], component["x"] + width, component["y"] + height))
        if group not in placed or not boxes:
            lane_distances[group] = float("inf")
            continue
        x, y = placed[group]
        outside_x = max(min(box[0] for box in boxes) - x, 0.0, x - max(box[2] for box in boxes))
        outside_y = max(min(box[1] for box in boxes) - y, 0.0, y - max(box[3] for box in boxes))
        lane_distances[group] = math.hypot(outside_x, outside_y)
    report.check("converter spares", max(lane_distances.values(), default=0.0) <= CONVERTER_SPARE_REACH,
                 f"{len(lane_distances)} groups held to {CONVERTER_SPARE_REACH} um from their converter's box, "
                 f"{worst(lane_distances)}")

    # Measure the gap between density groups
    # Groups in different bins lie about a bin apart, so two within half a bin share one.
    span = max(x for x, _ in design["die"]) - min(x for x, _ in design["die"])
    least_gap = round(span / settings["spare_bins"] / 2, 1)
    density = [group for group, entry in plan.items() if "unit" not in entry and "lane" not in entry]
    gaps = {}
    for index, first in enumerate(density):
        for second in density[index + 1:]:
            if first in placed and second in placed:
                gap = math.hypot(placed[first][0] - placed[second][0], placed[first][1] - placed[second][1])
            else:
                gap = 0.0
            gaps[f"{first} and {second}"] = gap
    closest = min(gaps.items(), key=lambda item: item[1]) if gaps else ("none", float("inf"))
    report.check("density spares", closest[1] >= least_gap,
                 f"{len(density)} groups held {least_gap} um apart, "
                 f"closest {closest[0]} at {closest[1]:.1f} um")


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
    check_spares(report, placed, settings, sizes, classes)
    check_layers(report, os.path.dirname(args.settings))

    if report.failures:
        print(f"floorplan: {report.failures} checks failed")
        return 1
    print("floorplan: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
