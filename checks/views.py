#!/usr/bin/env python3
"""Hand-off timing views"""

import argparse
import re
import sys

CORNERS = ("FF", "TT", "SS")
SCAN_CORNERS = ("FF", "SS")
LABELS = ("project", "hand-off", "plain")
TIMING = re.compile(r"^views timing: (\w+) (\w+) (\S+) constraints setup (-?[0-9.]+) ps hold (-?[0-9.]+) ps$", re.M)
HAND_OFF_TOLERANCE = 0.5
INTERFACE = re.compile(r"^(idx|req|fill|shd|ahb)_")
UNREAD_INPUTS = {"ahb_htrans[0]"}
PIN = re.compile(r'^    pin\("([^"]+)"\) \{\n(.*?)\n    \}', re.S | re.M)
LEF_PIN = re.compile(r"^\s*PIN (\S+)", re.M)


def fail(message):
    print(f"views: FAIL, {message}", flush=True)
    sys.exit(1)


def first_value(body, timing_type, table):
    for arc in re.split(r"\n      timing\(\) \{", body)[1:]:
        if f"timing_type : {timing_type};" not in arc:
            continue
        found = re.search(table + r"\(\w+\) \{\s*values\(\"([-0-9.eE]+)", arc)
        if found:
            return float(found.group(1))
    return None


def read_view(path, corner):
    print(f"views: reading {path}", flush=True)
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not re.search(r"^library \(vaf_" + corner + r"\) \{", text, re.M):
        fail(f"{path} does not name the library vaf_{corner}")
    pins = {}
    for name, body in PIN.findall(text):
        direction = re.search(r"direction : (\w+);", body)
        if not direction:
            fail(f"{path}: pin {name} has no direction")
        pins[name] = (direction.group(1), body)
    if not pins:
        fail(f"no pins read from {path}")
    return pins


def compare_timing(paths):
    """Worst slack of the hand-off constraints against the project's own

    The hand-off constraints name the reference register that the timer chose
    with SS and FF loaded together, the one nearest the mean at both. At each
    corner alone the project's constraints choose the register nearest that
    corner's mean, which may differ by a fraction of a picosecond, hence the
    tolerance.
    The plain timer's figures are listed beside them and not compared, because
    its delay calculation differs from the layout timer's.
    """
    figures = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        found = TIMING.findall(text)
        if len(found) != 1:
            fail(f"{path} holds {len(found)} timing lines, expected one")
        mode, corner, label, setup, hold = found[0]
        figures[(mode, corner, label)] = (float(setup), float(hold))
    problems = []
    for mode, corner in sorted({key[:2] for key in figures}):
        missing = [label for label in LABELS if (mode, corner, label) not in figures]
        if missing:
            problems.append(f"{mode} {corner}: no {', '.join(missing)} figures")
            continue
        project, hand_off, plain = (figures[(mode, corner, label)] for label in LABELS)
        print(f"views: {mode:10} {corner}  setup {project[0]:8.2f} {hand_off[0]:8.2f} {plain[0]:8.2f}  "
              f"hold {project[1]:8.2f} {hand_off[1]:8.2f} {plain[1]:8.2f} ps", flush=True)
        if max(abs(project[index] - hand_off[index]) for index in (0, 1)) > HAND_OFF_TOLERANCE:
            problems.append(f"{mode} {corner}: the hand-off constraints move the layout timer's figures "
                            f"by more than {HAND_OFF_TOLERANCE} ps")
    for problem in problems:
        print(f"views: {problem}", flush=True)
    if problems:
        fail(f"{len(problems)} problems in the hand-off constraints")
    print(f"views: PASS, the hand-off constraints give the project's figures in the layout timer within "
          f"{HAND_OFF_TOLERANCE} ps, and read into the plain timer at every corner", flush=True)


def check_scan_views(views, lef_pins):
    """Scan shift models at the slow and fast corner"""
    problems = []
    for corner, pins in views.items():
        if set(pins) != lef_pins:
            problems.append(f"scan shift {corner} pins differ from the abstract")
    for name, (direction, body) in sorted(views["SS"].items()):
        if name.startswith("scan_in"):
            for corner in SCAN_CORNERS:
                for kind in ("setup_rising", "hold_rising"):
                    if f"timing_type : {kind};" not in views[corner][name][1]:
                        problems.append(f"{name}: no {kind} arc in scan shift at {corner}")
        elif name.startswith("scan_out"):
            delays = [first_value(views[corner][name][1], "rising_edge", "cell_rise") for corner in SCAN_CORNERS]
            if None in delays:
                problems.append(f"{name}: no clock-to-output arc in scan shift")
            elif not delays[0] < delays[1]:
                problems.append(f"{name}: scan shift clock-to-output FF {delays[0]}, SS {delays[1]} ps out of order")
    chains = sum(name.startswith("scan_in") for name in views["SS"])
    if chains != 16:
        problems.append(f"{chains} scan inputs in the scan shift model, expected 16")
    for problem in problems[:20]:
        print(f"views: {problem}", flush=True)
    if problems:
        fail(f"{len(problems)} problems in the scan shift models")
    print(f"views: scan shift models with arcs on all {chains} chains, ordered FF < SS", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef")
    parser.add_argument("--view", nargs=2, action="append", metavar=("CORNER", "LIBERTY"))
    parser.add_argument("--scan-view", nargs=2, action="append", metavar=("CORNER", "LIBERTY"))
    parser.add_argument("--timing", nargs="+", metavar="LOG")
    arguments = parser.parse_args()
    if arguments.timing:
        compare_timing(arguments.timing)
        return
    if not arguments.lef or not arguments.view:
        fail("give --lef and --view, or --timing")

    # Read the abstract's pins and each corner's view
    lef_pins = {name for name in LEF_PIN.findall(open(arguments.lef).read()) if name not in ("VDD", "VSS")}
    print(f"views: {len(lef_pins)} signal pins in {arguments.lef}", flush=True)
    given = dict(arguments.view)
    if sorted(given) != sorted(CORNERS):
        fail(f"views given for {sorted(given)}, expected {list(CORNERS)}")
    views = {corner: read_view(given[corner], corner) for corner in CORNERS}

    # Match the pins of every view to the abstract
    for corner, pins in views.items():
        if set(pins) != lef_pins:
            missing = sorted(lef_pins - set(pins))[:5]
            extra = sorted(set(pins) - lef_pins)[:5]
            fail(f"{corner} pins differ from the abstract (missing {missing}, extra {extra})")
    print(f"views: every view has the abstract's {len(lef_pins)} pins", flush=True)

    # Require the interface arcs at every corner
    problems = []
    outputs = 0
    inputs = 0
    for name, (direction, _) in sorted(views["SS"].items()):
        if not INTERFACE.match(name) or name in UNREAD_INPUTS:
            continue
        if direction == "output":
            outputs += 1
            delays = [first_value(views[corner][name][1], "rising_edge", "cell_rise") for corner in CORNERS]
            if None in delays:
                problems.append(f"{name}: no clock-to-output arc at {CORNERS[delays.index(None)]}")
            elif not delays[0] < delays[1] < delays[2]:
                problems.append(f"{name}: clock-to-output FF {delays[0]}, TT {delays[1]}, SS {delays[2]} ps "
                                "not in the corners' order")
        elif direction == "input":
            inputs += 1
            for corner in CORNERS:
                body = views[corner][name][1]
                for kind in ("setup_rising", "hold_rising"):
                    if f"timing_type : {kind};" not in body:
                        problems.append(f"{name}: no {kind} arc at {corner}")

    # Require both arcs on the fabric reset, which the bus releases on an hclk edge
    for corner in CORNERS:
        body = views[corner]["hresetn"][1]
        for kind in ("setup_rising", "hold_rising"):
            if f"timing_type : {kind};" not in body:
                problems.append(f"hresetn: no {kind} arc at {corner}")

    # Order the clock insertion delays by corner
    for clock in ("clk", "hclk"):
        latencies = [first_value(views[corner][clock][1], "max_clock_tree_path", "cell_rise") for corner in CORNERS]
        if None in latencies:
            problems.append(f"{clock}: no clock tree path at {CORNERS[latencies.index(None)]}")
        elif not latencies[0] < latencies[1] < latencies[2]:
            problems.append(f"{clock}: insertion FF {latencies[0]}, TT {latencies[1]}, SS {latencies[2]} ps "
                            "not in the corners' order")
        else:
            print(f"views: {clock} insertion FF {latencies[0]}, TT {latencies[1]}, SS {latencies[2]} ps", flush=True)

    for problem in problems[:20]:
        print(f"views: {problem}", flush=True)
    if problems:
        fail(f"{len(problems)} problems in {inputs} inputs and {outputs} outputs")
    if arguments.scan_view:
        scan_given = dict(arguments.scan_view)
        if sorted(scan_given) != sorted(SCAN_CORNERS):
            fail(f"scan shift views given for {sorted(scan_given)}, expected {list(SCAN_CORNERS)}")
        check_scan_views({corner: read_view(scan_given[corner], f"scan_shift_{corner}") for corner in SCAN_CORNERS},
                         lef_pins)
    print(f"views: PASS, {inputs} inputs and hresetn with setup and hold arcs, and {outputs} outputs with "
          "clock-to-output ordered FF < TT < SS", flush=True)


if __name__ == "__main__":
    main()
