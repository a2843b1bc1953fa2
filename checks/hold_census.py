#!/usr/bin/env python3
# Hold buffer census from the stage logs

import argparse
import collections
import csv
import json
import os
import re
import statistics
import sys

STAGES = ("place", "cts", "route", "eco")
CENSUS_STAGES = {"cts": "clock_tree", "route": "route", "eco": "eco"}

# Messages whose figures are taken, by identifier
MESSAGES = {
    "RSZ-0032": re.compile(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers\.$"),
    "RSZ-0046": re.compile(r"\[INFO RSZ-0046\] Found (\d+) endpoints with hold violations\.$"),
    "RSZ-0033": re.compile(r"\[INFO RSZ-0033\] No hold violations (found)\.$"),
    "RSZ-0040": re.compile(r"\[INFO RSZ-0040\] Inserted (\d+) buffers\.$"),
    "RSZ-0059": re.compile(r"\[INFO RSZ-0059\] Removed (\d+) buffers\.$"),
    "RSZ-0038": re.compile(r"\[INFO RSZ-0038\] Inserted (\d+) buffers in (\d+) nets\.$"),
    "RSZ-0027": re.compile(r"\[INFO RSZ-0027\] Inserted (\d+) (?:\S+ )?input buffers\.$"),
    "RSZ-0028": re.compile(r"\[INFO RSZ-0028\] Inserted (\d+) (?:\S+ )?output buffers\.$"),
    "CTS-0018": re.compile(r"\[INFO CTS-0018\]\s+Created (\d+) clock buffers\.$"),
    "DPL-0001": re.compile(r"\[INFO DPL-0001\] Placed (\d+) filler instances\.$"),
}

# Stage summary lines of the flow scripts
SUMMARIES = {
    "place_cells": re.compile(r"^place: (\d+) cells, (\d+) of them SLVT"),
    "place_setup": re.compile(r"^place: setup WNS (\S+) ps, TNS (\S+) ps$"),
    "cts_repaired": re.compile(r"^cts: setup WNS (\S+) ps, TNS (\S+) ps; hold WNS (\S+) ps, TNS (\S+) ps$"),
    "cts_before": re.compile(r"^cts: before repair, setup WNS (\S+) ps, hold WNS (\S+) ps$"),
    "cts_macro_clock": re.compile(r"^cts: \S+ clocked by (macro_clock_buffer_\d+) beside"),
    "route_global": re.compile(r"^route: global route setup WNS (\S+) ps, hold WNS (\S+) ps$"),
    "route_repaired": re.compile(r"^route: repaired setup WNS (\S+) ps, TNS (\S+) ps, hold WNS (\S+) ps$"),
    "eco_routed": re.compile(r"^eco: routed setup WNS (\S+) ps, TNS (\S+) ps, hold WNS (\S+) ps, TNS (\S+) ps,"),
    "eco_final": re.compile(r"^eco: final setup WNS (\S+) ps, TNS (\S+) ps, hold WNS (\S+) ps, TNS (\S+) ps$"),
    "eco_scene": re.compile(r"^eco: (\w+)\s+setup WNS\s+(\S+) ps, hold WNS\s+(\S+) ps$"),
    "eco_clean": re.compile(r"^eco: nothing to repair$"),
}

REQUIRED = {
    "place": ("place_cells",),
    # The clock tree stage repairs no hold of its own, so its hold messages are
    # optional: the count check below still fails on any hold buffer that the
    # layout adds there without a message.
    "cts": ("CTS-0018", "cts_before", "cts_repaired", "cts_macro_clock"),
    "route": ("RSZ-0032", "RSZ-0046", "route_global", "route_repaired", "DPL-0001"),
    "eco": ("eco_routed", "eco_final", "eco_scene", "DPL-0001"),
}


def fail(message):
    print(f"hold census: FAIL: {message}", flush=True)
    sys.exit(1)


def parse_log(stage, path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    found = collections.defaultdict(list)
    later_round = None
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")

            # Drop the hold buffers of a high-effort round that the repair took back
            if "RSZ-9938" in line:
                later_round = len(found["RSZ-0032"])
            if "RSZ-9930" in line:
                if later_round is None:
                    fail(f"{path}:{number}: a repair taken back without a later round to drop: {line}")
                dropped = found["RSZ-0032"][later_round:]
                del found["RSZ-0032"][later_round:]
                print(f"hold census: {path}:{number}: {sum(int(groups[0]) for groups in dropped)} hold buffers "
                      f"of a round taken back not counted", flush=True)
                later_round = None
            for key, pattern in MESSAGES.items():
                if key in line:
                    match = pattern.search(line)
                    if not match:
                        fail(f"{path}:{number}: unparsed {key} line: {line}")
                    found[key].append(match.groups())
            if line.startswith(f"{stage}: ") and "WNS" in line:
                if not any(SUMMARIES[key].match(line) for key in SUMMARIES if key.startswith(stage)):
                    fail(f"{path}:{number}: unparsed summary line: {line}")
            for key, pattern in SUMMARIES.items():
                if key.startswith(stage):
                    match = pattern.match(line)
                    if match:
                        found[key].append(match.groups())
    missing = [key for key in REQUIRED[stage] if not found[key]]
    # The ECO stage names its hold buffers, or says that it found no hold to repair
    if stage == "eco" and not found["RSZ-0032"] and not found["RSZ-0033"] and not found["eco_clean"]:
        missing.append("RSZ-0032")
    if missing:
        fail(f"{path}: no {', '.join(missing)}")
    print(f"hold census: read {path}", flush=True)
    return found


def read_table(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"no rows in {path}")
    return rows


def total(found, key, index=0):
    return sum(int(groups[index]) for groups in found[key])


def table(out, title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    out.append(title)
    for row in [header] + rows:
        out.append("  " + "  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))
    out.append("")


def main():
    parser = argparse.ArgumentParser()
    for stage in STAGES:
        parser.add_argument(f"--{stage}-log", required=True)
    parser.add_argument("--census", required=True, help="folder of the layout census tables")
    parser.add_argument("--signoff-figures", required=True, help="figures of a sign-off run, its report.json or runs/signoff.csv")
    parser.add_argument("--power-table", help="per-instance power table of a sign-off run")
    parser.add_argument("--max-hold-buffers", type=int, help="fail when the final layout holds more hold buffers")
    arguments = parser.parse_args()
    out = []

    # Read the stage logs
    logs = {stage: parse_log(stage, getattr(arguments, f"{stage}_log")) for stage in STAGES}

    # Read the census of the final layout
    stage_rows = read_table(os.path.join(arguments.census, "cells_by_stage.tsv"))
    buffers = read_table(os.path.join(arguments.census, "hold_buffers.tsv"))
    endpoints = read_table(os.path.join(arguments.census, "hold_endpoints.tsv"))
    recovery = read_table(os.path.join(arguments.census, "recovery.tsv"))
    removable = read_table(os.path.join(arguments.census, "removable.tsv"))
    power = {row["kind"]: row for row in read_table(os.path.join(arguments.census, "power.tsv"))}
    census = {(row["stage"], row["kind"]): row for row in stage_rows}
    print(f"hold census: read the census in {arguments.census}", flush=True)

    # Hold the census to the logs
    placed = int(logs["place"]["place_cells"][-1][0])
    placed_census = sum(int(census[("placement", kind)]["cells"])
                        for kind in ("clock_buffer", "hold_buffer", "repair_buffer", "port_buffer", "logic", "spare"))
    if placed != placed_census:
        fail(f"place.log gives {placed} cells, the placed DEF {placed_census}")
    for stage, census_stage in CENSUS_STAGES.items():
        logged = total(logs[stage], "RSZ-0032")
        counted = int(census[(census_stage, "hold_buffer")]["added"])
        if logged != counted:
            fail(f"{stage} log inserts {logged} hold buffers, the layout has {counted} new ones")
        print(f"hold census: {stage} inserts {logged} hold buffers, as the layout shows", flush=True)
    clock_logged = total(logs["cts"], "CTS-0018") + len(logs["cts"]["cts_macro_clock"])
    clock_counted = int(census[("clock_tree", "clock_buffer")]["added"])
    if clock_logged != clock_counted:
        fail(f"cts.log creates {clock_logged} clock buffers, the layout has {clock_counted}")

    # Tabulate the cells by stage and kind
    kinds = ("clock_buffer", "hold_buffer", "repair_buffer", "port_buffer", "logic", "spare")
    rows = []
    for kind in kinds + ("fill_tap",):
        row = [kind, census[("placement", kind)]["cells"]]
        for census_stage in ("clock_tree", "route", "eco"):
            entry = census[(census_stage, kind)]
            row.append(f"+{entry['added']} -{entry['removed']}")
        row.append(census[("eco", kind)]["cells"])
        rows.append(row)
    final_cells = sum(int(census[("eco", kind)]["cells"]) for kind in kinds)
    rows.append(["cells", placed, "", "", "", final_cells])
    table(out, "Cells by stage and kind (layout census)",
          ["kind", "placement", "clock tree", "route", "eco", "final"], rows)

    # Tabulate the repair messages of each stage
    rows = []
    for stage in STAGES:
        found = logs[stage]
        hold_runs = [groups[0] for groups in found["RSZ-0032"]]
        endpoint_runs = [groups[0] for groups in found["RSZ-0046"]]
        rows.append([stage, "+".join(hold_runs) or "0", total(found, "RSZ-0032"), "/".join(endpoint_runs) or "-",
                     total(found, "RSZ-0040"), total(found, "RSZ-0059"), total(found, "RSZ-0038"),
                     total(found, "CTS-0018"), total(found, "DPL-0001")])
    table(out, "Repair messages by stage (logs)",
          ["stage", "hold buffers by run", "hold", "hold endpoints by run", "inserted", "removed",
           "design repair", "clock buffers", "fill"], rows)

    # Class the endpoints and the buffers that feed them
    endpoint_count = collections.Counter(row["kind"] for row in endpoints)
    buffer_count = collections.Counter(row["kind"] for row in buffers)
    rows = [[kind, endpoint_count.get(kind, 0), buffer_count.get(kind, 0)]
            for kind in sorted(set(endpoint_count) | set(buffer_count), key=lambda kind: -buffer_count.get(kind, 0))]
    table(out, "Endpoint kinds fed by hold buffers", ["kind", "endpoints", "buffers"], rows)
    endpoint_units = collections.Counter((row["unit"], row["kind"]) for row in endpoints)
    buffer_units = collections.Counter((row["unit"], row["kind"]) for row in buffers)
    rows = [[unit, kind, endpoint_units.get((unit, kind), "-"), count]
            for (unit, kind), count in buffer_units.most_common(16)]
    table(out, "Units and kinds with the most hold buffers", ["unit", "kind", "endpoints", "buffers"], rows)
    registers = collections.Counter((row["register"], row["kind"]) for row in endpoints)
    rows = [[register, kind, count] for (register, kind), count in registers.most_common(12)]
    table(out, "Registers with the most buffered endpoints", ["register", "kind", "endpoints"], rows)
    scan = [row for row in endpoints if row["kind"] == "scan SI" and row["clock_offset_ps"] != "-"]
    if scan:
        offsets = [float(row["clock_offset_ps"]) for row in scan]
        shared = sum(1 for row in scan if row["same_clock_net"] == "yes")
        if len(offsets) >= 2:
            deciles = statistics.quantiles(offsets, n=10)
            spread = (f"{deciles[0]:.1f} to {deciles[-1]:.1f} ps (10th to 90th percentile), "
                      f"median {statistics.median(offsets):.1f} ps")
        else:
            spread = f"{offsets[0]:.1f} ps at the one endpoint"
        out.append(f"Scan SI endpoints fed by a register: {len(scan)}, {shared} on the launching register's clock net; "
                   f"capture less launch clock arrival {spread}")
        out.append("")
    sources = collections.Counter(row["source_kind"] for row in buffers)
    table(out, "What drives the hold buffer chains", ["source", "buffers"], [list(item) for item in sources.most_common()])

    # Compare the flow's hold figures with the sign-off's
    figures = {}
    if not os.path.isfile(arguments.signoff_figures):
        fail(f"missing {arguments.signoff_figures}")
    if arguments.signoff_figures.endswith(".json"):
        with open(arguments.signoff_figures) as handle:
            figures = json.load(handle).get("figures", {})
    else:
        with open(arguments.signoff_figures, newline="") as handle:
            for row in csv.DictReader(handle):
                figures[row["figure"]] = row["value"]
    if "hold_slack_ns" not in figures:
        fail(f"no hold_slack_ns in {arguments.signoff_figures}")
    signoff_hold = 1000.0 * float(figures["hold_slack_ns"])
    scenes = {groups[0]: float(groups[2]) for groups in logs["eco"]["eco_scene"]}
    if "func_fast" not in scenes:
        fail("eco.log has no func_fast line")
    slacks = [float(row["slack_ps"]) for row in endpoints]
    deciles = statistics.quantiles(slacks, n=10)
    rows = [
        ["clock tree, before repair (placement estimate)", logs["cts"]["cts_before"][-1][1]],
        ["clock tree, after repair (placement estimate)", logs["cts"]["cts_repaired"][-1][2]],
        ["global route, before repair", logs["route"]["route_global"][-1][1]],
        ["global route, after repair", logs["route"]["route_repaired"][-1][2]],
        ["routed, extracted", logs["eco"]["eco_routed"][-1][2]],
        ["final, extracted, func_fast", f"{scenes['func_fast']:.1f}"],
        ["sign-off, worst corner", f"{signoff_hold:.2f}"],
        ["buffered endpoints, least", f"{min(slacks):.2f}"],
        ["buffered endpoints, tenth percentile", f"{deciles[0]:.1f}"],
        ["buffered endpoints, median", f"{statistics.median(slacks):.1f}"],
    ]
    table(out, "Hold WNS in ps", ["where", "hold"], rows)
    print(f"hold census: flow {scenes['func_fast']:.2f} ps at func_fast, sign-off {signoff_hold:.2f} ps, "
          f"{scenes['func_fast'] - signoff_hold:+.2f} ps apart", flush=True)

    # Tabulate what a smaller margin would save
    all_buffers = len(buffers)
    rows = [[row["margin_ps"], row["removable"], row["kept"], f"{100.0 * int(row['removable']) / all_buffers:.0f}%",
             row["area_um2"], row["typical_mw"]] for row in recovery]
    table(out, "Hold buffers that the final timing does not need, by margin",
          ["margin ps", "removable", "kept", "share", "area um2", "TT mW (propagated)"], rows)

    # Share of area and power at TT with propagated activity
    total_area = sum(float(power[kind]["area_um2"]) for kind in kinds)
    total_power = sum(float(power[kind]["total_mw"]) for kind in kinds)
    total_leakage = sum(float(power[kind]["leakage_mw"]) for kind in kinds)
    rows = [[kind, power[kind]["cells"], power[kind]["area_um2"], f"{100 * float(power[kind]['area_um2']) / total_area:.1f}%",
             power[kind]["total_mw"], f"{100 * float(power[kind]['total_mw']) / total_power:.1f}%",
             f"{100 * float(power[kind]['leakage_mw']) / total_leakage:.1f}%"] for kind in kinds]
    table(out, "Area and power at TT, propagated activity (macros excluded)",
          ["kind", "cells", "area um2", "area", "total mW", "power", "leakage"], rows)

    # Sum a sign-off power table over the same kinds, where one is given
    if arguments.power_table:
        table_rows = read_table(arguments.power_table)
        for column in ("instance", "total_w"):
            if column not in table_rows[0]:
                fail(f"no {column} column in {arguments.power_table}")
        hold_names = {row["buffer"] for row in buffers}
        watts = {row["instance"]: float(row["total_w"]) for row in table_rows}
        missing = hold_names - set(watts)
        if missing:
            fail(f"{len(missing)} hold buffers not in {arguments.power_table}, first {sorted(missing)[0]}")
        cells_watts = sum(watts.values())
        hold_watts = sum(watts[name] for name in hold_names)
        rows = [["all cells", f"{1e3 * cells_watts:.3f}", "100%"],
                ["hold buffers", f"{1e3 * hold_watts:.3f}", f"{100 * hold_watts / cells_watts:.1f}%"]]
        by_margin = collections.defaultdict(float)
        for row in removable:
            by_margin[row["margin_ps"]] += watts[row["buffer"]]
        for margin, saved in by_margin.items():
            rows.append([f"removable at {margin} ps", f"{1e3 * saved:.3f}", f"{100 * saved / cells_watts:.1f}%"])
        table(out, f"Power from {arguments.power_table} (macros excluded)", ["cells", "mW", "share"], rows)
    else:
        out.append("No sign-off power table was given, so only the propagated activity was read.")

    # Write the summary
    summary = os.path.join(arguments.census, "summary.txt")
    with open(summary, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out), flush=True)
    final_hold = int(census[("eco", "hold_buffer")]["cells"])
    if arguments.max_hold_buffers is not None:
        if final_hold > arguments.max_hold_buffers:
            fail(f"the final layout holds {final_hold} hold buffers, over the release's {arguments.max_hold_buffers}")
        print(f"hold census: {final_hold} hold buffers, within the release's {arguments.max_hold_buffers}", flush=True)
    print(f"hold census: PASS, summary in {summary}", flush=True)


if __name__ == "__main__":
    main()
