#!/usr/bin/env python3
"""Cone of the FLOAT16 NaN change"""

import sys

EXPECTED = {f"g_lane_back[{lane}].u_convert.stage_payload[{32 * component + 22}]"
            for lane in (0, 1) for component in range(4)}


def main():
    if len(sys.argv) != 2:
        sys.exit("cone: usage: cone.py POINTS_TXT")
    path = sys.argv[1]
    try:
        with open(path) as handle:
            lines = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        sys.exit(f"cone: FAIL, {error}")
    print(f"cone: reading {len(lines)} points that the base's netlist does not share with the patched synthesis")

    # Sort the points into differing registers and scan cells of the layout
    differing = set()
    unexpected = []
    for line in lines:
        if line.startswith("differs registers "):
            differing.add(line[len("differs registers "):])
        elif line.startswith("only in the final netlist: scan_lockup_"):
            continue
        else:
            unexpected.append(line)
    for line in unexpected:
        print(f"cone: unexpected point: {line}")
    missing = sorted(EXPECTED - differing)
    extra = sorted(differing - EXPECTED)
    for name in missing:
        print(f"cone: register {name} does not differ")
    for name in extra:
        print(f"cone: register {name} differs outside the change")
    if unexpected or missing or extra:
        sys.exit("cone: FAIL")
    print(f"cone: PASS, exactly the {len(EXPECTED)} payload registers of mantissa bit 22 differ")


if __name__ == "__main__":
    main()
