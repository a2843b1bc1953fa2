#!/usr/bin/env python3
# SLVT share of the final cells

import argparse
import os
import re
import sys

LIMIT_PCT = 35.0
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def fail(message):
    print(f"slvt share: FAIL: {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.def_file):
        fail(f"missing {arguments.def_file}")

    # Count the masters of the COMPONENTS section
    print(f"slvt share: reading {arguments.def_file}", flush=True)
    counts = {"R": 0, "L": 0, "SL": 0}
    skipped = 0
    declared = None
    seen = 0
    in_components = False
    with open(arguments.def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components or not line.lstrip().startswith("- "):
                continue
            words = line.split()
            if len(words) < 3:
                fail(f"unparsed component line '{line.rstrip()}'")
            seen += 1
            master = words[2]
            found = STANDARD_CELL.search(master)
            if not found or PHYSICAL_ONLY.match(master):
                skipped += 1
                continue
            counts[found.group(1)] += 1
    if declared is None or seen != declared:
        fail(f"read {seen} components, the section declares {declared}")
    total = sum(counts.values())
    if total == 0:
        fail("no standard cells")

    share = 100.0 * counts["SL"] / total
    print(f"slvt share: {total} standard cells without fill, decap and taps ({skipped} other components left out)", flush=True)
    for flavour in ("R", "L", "SL"):
        print(f"slvt share: {flavour:2s} {counts[flavour]:7d} {100.0 * counts[flavour] / total:6.2f}%", flush=True)
    if share > LIMIT_PCT:
        fail(f"SLVT share {share:.2f}% is above the limit of {LIMIT_PCT:.0f}%")
    print(f"slvt share: PASS, {share:.2f}% SLVT, limit {LIMIT_PCT:.0f}%", flush=True)


if __name__ == "__main__":
    main()
