#!/usr/bin/env python3
"""Compare two grades' abstracts in outline, pins and layers"""

import argparse
import re
import sys


def fail(message):
    print(f"abstract compare: FAIL, {message}", flush=True)
    sys.exit(1)


def read_abstract(path):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        fail(f"can't read {path}: {error}")
    header = {}
    pins = {}
    obstruction_layers = set()
    outline = []
    pin = None
    layer = None
    section = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue

        # Macro header
        if re.match(r"^  (CLASS|FOREIGN|ORIGIN|SIZE|SYMMETRY|SITE) ", line):
            header[words[0]] = " ".join(words[1:])
            continue

        # Pins and their port shapes
        if line.startswith("  PIN "):
            pin = words[1]
            if pin in pins:
                fail(f"{path}:{number}: pin {pin} twice")
            pins[pin] = {"attributes": [], "shapes": []}
            section = "pin"
            continue
        if line.startswith("  OBS"):
            section = "obs"
            continue
        if line.startswith("  END "):
            section = None
            pin = None
            continue
        if words[0] == "LAYER":
            layer = words[1]
            if section == "obs":
                obstruction_layers.add(layer)
            continue
        if words[0] in ("RECT", "POLYGON"):
            if section == "pin":
                pins[pin]["shapes"].append((layer, " ".join(words)))
            elif section == "obs" and layer == "OVERLAP":
                outline.append(" ".join(words))
            elif section is None:
                fail(f"{path}:{number}: a shape outside a pin or obstruction")
            continue
        if section == "pin" and words[0] in ("DIRECTION", "USE", "SHAPE"):
            pins[pin]["attributes"].append(" ".join(words))
    if "SIZE" not in header:
        fail(f"{path}: no SIZE")
    if not pins:
        fail(f"{path}: no pins")
    if not outline:
        fail(f"{path}: no outline on the OVERLAP layer")
    return header, pins, obstruction_layers, outline


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="the abstract that the other must equal")
    parser.add_argument("other")
    arguments = parser.parse_args()

    reference = read_abstract(arguments.reference)
    other = read_abstract(arguments.other)
    problems = []

    # Compare the header and outline
    for key in sorted(set(reference[0]) | set(other[0])):
        if reference[0].get(key) != other[0].get(key):
            problems.append(f"{key} {reference[0].get(key)} against {other[0].get(key)}")
    if reference[3] != other[3]:
        problems.append("the OVERLAP outline differs")

    # Compare every pin's attributes and shapes
    for name in sorted(set(reference[1]) | set(other[1])):
        if name not in other[1]:
            problems.append(f"pin {name} missing from {arguments.other}")
        elif name not in reference[1]:
            problems.append(f"pin {name} not in {arguments.reference}")
        elif reference[1][name] != other[1][name]:
            problems.append(f"pin {name} differs")

    # Compare the layers that the obstructions cover
    if reference[2] != other[2]:
        problems.append(f"obstruction layers {sorted(reference[2])} against {sorted(other[2])}")

    for problem in problems[:20]:
        print(f"abstract compare: {problem}")
    if problems:
        fail(f"{len(problems)} differences between {arguments.reference} and {arguments.other}")
    shapes = sum(len(pin["shapes"]) for pin in reference[1].values())
    print(f"abstract compare: PASS, {arguments.other} equals {arguments.reference} in size "
          f"{reference[0]['SIZE'].rstrip(' ;')}, outline, {len(reference[1])} pins with {shapes} shapes "
          f"and {len(reference[2])} obstruction layers")


if __name__ == "__main__":
    main()
