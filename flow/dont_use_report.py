#!/usr/bin/env python3
"""Drive and delay of the kit's weak sizes against their x1 twins, for the layout's dont-use list.

For every cell of the kit's RVT Liberty at one corner whose name holds 'xp'
(sizes under x1) or 'x1p' (x1.5), and for the x1 size of the same function,
prints the area, the output's rise resistance (the slope of cell_rise
between the table's two smallest loads, at its smallest input slew, in ps
per fF) and the rise delay at that slew and the smallest load. The hold
buffers are shown beside BUFx2 and BUFx4. Fails on a file it can't read or a
cell without a rise table.
"""

import argparse
import gzip
import os
import re
import sys


def fail(message):
    print(f"dont-use report: FAIL, {message}", flush=True)
    sys.exit(1)


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def read_cells(path):
    if not os.path.isfile(path):
        fail(f"no {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r"\n\s*cell \(([^)]+)\) \{", text):
        name = match.group(1)
        start = match.end()
        following = re.search(r"\n\s*cell \(", text[start:])
        body = text[start:start + following.start()] if following else text[start:]
        area = re.search(r"\barea\s*:\s*([0-9.]+)", body)
        rise = re.search(r"cell_rise \([^)]*\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);"
                         r"\s*values \(([^;]+)\);", body)
        if not area or not rise:
            cells[name] = None
            continue
        slews = numbers(rise.group(1))
        loads = numbers(rise.group(2))
        rows = [numbers(row) for row in re.findall(r"\"([^\"]+)\"", rise.group(3))]
        first = rows[0]
        slope = (first[1] - first[0]) / (loads[1] - loads[0])
        cells[name] = (float(area.group(1)), slope, first[0], slews[0], loads[0])
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", required=True, help="the kit's NLDM folder")
    parser.add_argument("--corner", default="SS")
    arguments = parser.parse_args()

    cells = {}
    for family in ("AO", "OA", "INVBUF", "SIMPLE"):
        names = [name for name in os.listdir(arguments.lib_dir)
                 if name.startswith(f"asap7sc7p5t_{family}_RVT_{arguments.corner}_nldm") and name.endswith(".gz")]
        if len(names) != 1:
            fail(f"{len(names)} {family} RVT {arguments.corner} files in {arguments.lib_dir}")
        cells.update(read_cells(os.path.join(arguments.lib_dir, names[0])))
    if not cells:
        fail("no cells read")

    def row(name):
        figures = cells.get(name)
        if figures is None:
            fail(f"no rise table or area for {name}")
        area, slope, delay, slew, load = figures
        return f"{name:28} {area:8.4f} {slope:9.2f} {delay:9.2f}"

    print(f"Kit RVT Liberty at {arguments.corner}: area in um2, rise resistance in ps/fF, rise delay in ps "
          f"at the tables' smallest slew and load")
    print(f"{'cell':28} {'area':>8} {'ps/fF':>9} {'delay':>9}   x1 twin")
    weak = sorted(name for name in cells if re.search(r"x(p|1p)\d+_ASAP7", name) and not name.startswith(("HB", "FILLER")))
    for name in weak:
        base = re.sub(r"x(p|1p)\d+_ASAP7", "x1_ASAP7", name)
        twin = row(base) if base in cells and cells[base] is not None else "(no x1 twin)"
        print(f"{row(name)}   {twin}")
    print()
    print("Hold buffers and the buffers that the repair used before")
    for name in ("HB1xp67_ASAP7_75t_R", "HB2xp67_ASAP7_75t_R", "HB3xp67_ASAP7_75t_R", "HB4xp67_ASAP7_75t_R",
                 "BUFx2_ASAP7_75t_R", "BUFx4_ASAP7_75t_R"):
        print(row(name))


if __name__ == "__main__":
    main()
