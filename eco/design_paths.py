"""Point a patched copy's design.json into the copy"""

import argparse
import json
import sys
from pathlib import Path

PATH_KEYS = {"files", "inc", "data", "spec", "model", "config", "sdc", "verilog"}


def repoint(value, copy, counts):
    if isinstance(value, list):
        return [repoint(item, copy, counts) for item in value]
    if value is None:
        return None
    path = Path(value)
    if (copy / path).exists():
        counts["copy"] += 1
        return str(copy / path)
    if not path.exists():
        raise SystemExit(f"design paths: FAIL, {value} is in neither the copy nor the project")
    counts["project"] += 1
    return value


def walk(node, copy, counts):
    for key, value in node.items():
        if isinstance(value, dict):
            walk(value, copy, counts)
        elif key in PATH_KEYS:
            node[key] = repoint(value, copy, counts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", type=Path, help="the copy's folder, relative to the project's root")
    arguments = parser.parse_args()

    # Read the copy's design, run from the project's root
    design_file = arguments.copy / "design.json"
    design = json.loads(design_file.read_text())
    counts = {"copy": 0, "project": 0}
    walk(design, arguments.copy, counts)

    # Refuse RTL left outside the copy
    if not all(name.startswith(f"{arguments.copy}/") for name in design["files"]):
        print("design paths: FAIL, some RTL files are not in the copy")
        return 1

    design_file.write_text(json.dumps(design, indent=2) + "\n")
    print(f"design paths: {counts['copy']} paths point into {arguments.copy}, "
          f"{counts['project']} stay in the project")
    return 0


if __name__ == "__main__":
    sys.exit(main())
