#!/usr/bin/env python3
"""Hold-repair margins from the correlation of each stage's parasitics with the sign-off's.

Reads the tables of flow/hold_correlation.tcl (one line an endpoint: worst hold
slack over the modes under placement estimates, global routes and extracted
wires) and a sign-off run's per-endpoint hold slacks of the same layout
(timing/MODE/CORNER/sta.tsv), and reports, at each corner, how far each
stage's figure lies above the sign-off's at the endpoints near the margin.
Two sets of endpoints are shown: those whose sign-off slack lies within the
window above the corner's worst, and those whose slack under the stage's own
parasitics lies within the near band above the stage's worst. The second are
the endpoints that a repair leaves at its margin, so a stage's margin is the
largest optimism among them at either corner, rounded up to a whole ps. Any
missing file, unparsed line or empty comparison fails.
"""

import argparse
import math
import os
import sys

STAGES = ("placement", "global_route", "extracted")
MODES = ("func", "mbist", "scan_shift")


def fail(message):
    print(f"hold correlation: FAIL, {message}", flush=True)
    sys.exit(1)


def read_stage_table(path):
    if not os.path.isfile(path):
        fail(f"no {path}")
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["endpoint", "placement_ps", "global_route_ps", "extracted_ps"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != 4:
                fail(f"{path}:{number}: unparsed line")
            if words[0].endswith("/CLK") or "" in words[1:]:
                continue
            try:
                table[words[0]] = tuple(float(word) for word in words[1:])
            except ValueError:
                fail(f"{path}:{number}: unparsed slack")
    if not table:
        fail(f"{path}: no endpoint with figures")
    return table


def read_signoff(folder, corner):
    worst = {}
    for mode in MODES:
        path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
        if not os.path.isfile(path):
            fail(f"no {path}")
        count = 0
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.rstrip("\n").split("\t")
                if words[0] != "slack" or words[1] != "min":
                    continue
                if len(words) < 6:
                    fail(f"{path}:{number}: unparsed slack line")
                try:
                    slack = float(words[4]) * 1000.0
                except ValueError:
                    fail(f"{path}:{number}: unparsed slack")
                end = words[5]
                worst[end] = min(slack, worst.get(end, math.inf))
                count += 1
        if count == 0:
            fail(f"{path}: no hold slack lines")
    return worst


def percentile(values, share):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, math.ceil(share * len(ordered)) - 1))
    return ordered[index]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", required=True, help="folder with SS.tsv and FF.tsv")
    parser.add_argument("--signoff", required=True, help="a sign-off run's folder of the same layout")
    parser.add_argument("--window", type=float, default=40.0, help="sign-off slack window above the worst, ps")
    parser.add_argument("--near", type=float, default=10.0, help="stage slack band above the stage's worst, ps")
    parser.add_argument("--out", help="margins as Tcl, for the record")
    arguments = parser.parse_args()

    margins = {}
    print(f"hold correlation: optimism = stage slack - sign-off slack, ps, at endpoints whose sign-off "
          f"hold slack is within {arguments.window:g} ps of the corner's worst")
    print(f"{'corner':6} {'stage':13} {'ends':>6} {'median':>7} {'p90':>7} {'p99':>7} {'p99.9':>7} {'max':>7} "
          f"{'min':>7}  worst optimism at")
    for corner in ("SS", "FF"):
        stages = read_stage_table(os.path.join(arguments.tables, f"{corner}.tsv"))
        signoff = read_signoff(arguments.signoff, corner)
        floor = min(signoff[end] for end in stages if end in signoff)
        common = [end for end in stages if end in signoff and signoff[end] < floor + arguments.window]
        if len(common) < 100:
            fail(f"{corner}: only {len(common)} endpoints in both tables within the window")
        both = [end for end in stages if end in signoff]
        for index, stage in enumerate(STAGES):
            stage_floor = min(stages[end][index] for end in both)
            near = [end for end in both if stages[end][index] < stage_floor + arguments.near]
            for label, ends in (("sign-off window", common), (f"near {stage_floor + arguments.near:.1f}", near)):
                if len(ends) < 20:
                    fail(f"{corner} {stage}: only {len(ends)} endpoints in the {label}")
                optimism = [(stages[end][index] - signoff[end], end) for end in ends]
                values = [value for value, _ in optimism]
                top_value, top_end = max(optimism)
                print(f"{corner:6} {stage:13} {len(values):6d} {percentile(values, 0.5):7.2f} "
                      f"{percentile(values, 0.9):7.2f} {percentile(values, 0.99):7.2f} {percentile(values, 0.999):7.2f} "
                      f"{top_value:7.2f} {min(values):7.2f}  {label}: {top_end}")
            margin = max(0.0, float(math.ceil(top_value)))
            margins[stage] = max(margins.get(stage, 0.0), margin)
    print("hold correlation: margins (largest optimism near each stage's worst, either corner, up to a whole ps): "
          + ", ".join(f"{stage} {margins[stage]:.1f} ps" for stage in STAGES))
    if arguments.out:
        with open(arguments.out, "w") as out:
            for stage in STAGES:
                out.write(f"set measured_margin({stage}) {margins[stage]:.1f}\n")


if __name__ == "__main__":
    main()
