#!/usr/bin/env python3
"""Frozen floorplan of a final DEF"""

import argparse
import re
import sys

FROZEN_LAYERS = {"M8", "M9"}
FROZEN_VIAS = ("via7_8", "via8_9")
MACRO_PREFIX = "fakeregfile_"
HEADER_KEYS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW")
SEGMENT = re.compile(r"^\s*(\+ ROUTED|NEW) (\S+) (.*?)\s*(;)?\s*$")


def fail(message):
    sys.exit(f"frozen floorplan: FAIL, {message}")


def frozen_segment(layer, rest):
    via = rest.split()[-1] if not rest.endswith(")") else ""
    return layer in FROZEN_LAYERS or via.startswith(FROZEN_VIAS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--source", required=True, help="the layout and commit named in the file's first line")
    args = parser.parse_args()
    with open(args.def_file) as handle:
        lines = handle.read().splitlines()

    # Keep the outline, rows and pins as they are
    out = [f"# Frozen floorplan of {args.source}: outline, rows, pins, macros, and the power grid on M8, M9, V7 and V8",
           f"# Written by flow/frozen_floorplan.py from that layout's final DEF"]
    section = None
    vias = []
    macros = []
    nets = []
    counts = {"ROW": 0, "PINS": 0, "segments": 0}
    for line in lines:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in HEADER_KEYS:
                out.append(line)
                counts["ROW"] += words[0] == "ROW"
            elif words[0] in ("VIAS", "PINS", "SPECIALNETS", "COMPONENTS"):
                section = words[0]
                if section == "PINS":
                    out.append(line)
                    counts["PINS"] = int(words[1])
            elif words[0] in ("BLOCKAGES", "NETS", "TRACKS", "GCELLGRID", "END", "PROPERTYDEFINITIONS"):
                section = None if words[0] in ("TRACKS", "GCELLGRID", "END") else words[0]
            continue
        if words[:2] == ["END", section]:
            if section == "PINS":
                out.append(line)
            section = None
            continue
        if section == "PINS":
            out.append(line)
        elif section == "COMPONENTS":
            if words[0] == "-" and words[2].startswith(MACRO_PREFIX):
                if not line.rstrip().endswith(";"):
                    fail(f"macro placement on more than one line: {line.strip()}")
                macros.append(line)
        elif section == "VIAS":
            if words[0] == "-" and words[1].startswith(FROZEN_VIAS):
                vias.append(line)
        elif section == "SPECIALNETS":
            if words[0] == "-":
                nets.append([line, []])
                continue
            match = SEGMENT.match(line)
            if not match:
                fail(f"unread special net line: {line.strip()}")
            if frozen_segment(match.group(2), match.group(3)):
                nets[-1][1].append(f"{match.group(2)} {match.group(3)}")

    # Write the grid's vias and the special nets' M8 and M9 segments
    position = next(index for index, line in enumerate(out) if line.startswith("PINS"))
    grid = [f"VIAS {len(vias)} ;"] + vias + ["END VIAS", f"COMPONENTS {len(macros)} ;"] + macros + ["END COMPONENTS"]
    special = [f"SPECIALNETS {len(nets)} ;"]
    for header, segments in nets:
        if not segments:
            fail(f"{header.split()[1]} has nothing on M8, M9, V7 or V8")
        special.append(header)
        for index, segment in enumerate(segments):
            lead = "      + ROUTED " if index == 0 else "      NEW "
            special.append(lead + segment + (" ;" if index == len(segments) - 1 else ""))
            counts["segments"] += 1
    special.append("END SPECIALNETS")
    out = out[:position] + grid + out[position:] + special + ["END DESIGN"]
    if counts["ROW"] == 0 or counts["PINS"] == 0 or not vias or not macros:
        fail(f"missing rows, pins, macros or grid vias in {args.def_file}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"frozen floorplan: {counts['ROW']} rows, {counts['PINS']} pins, {len(macros)} macros, {len(vias)} grid vias, "
          f"{counts['segments']} grid segments written to {args.out}")


if __name__ == "__main__":
    main()
