"""Write a speed grade's design description"""

import argparse
import json
import sys


def fail(message):
    print(f"grade design: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="the design description the grade takes its function from")
    parser.add_argument("output")
    parser.add_argument("--period-ns", type=float, required=True, help="the core clock's period")
    parser.add_argument("--sdc", nargs="+", required=True, help="the grade's functional constraints")
    arguments = parser.parse_args()

    with open(arguments.source) as file:
        design = json.load(file)

    # Set the core clock
    core = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(core) != 1:
        fail(f"{arguments.source} has {len(core)} clocks on clk")
    core[0]["period_ns"] = arguments.period_ns
    core[0]["target_ns"] = arguments.period_ns
    design["flow"]["sdc"] = arguments.sdc

    # Run every bench test at the grade's period, so that power comes from its activity
    runs = design["bench"]["plusargs"]
    if not runs:
        fail("the bench has no runs")
    for index, run in enumerate(runs):
        if "+period_ns=" in run:
            fail(f"bench run '{run}' already sets a period")
        runs[index] = f"{run} +period_ns={arguments.period_ns:g}"

    with open(arguments.output, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    print(f"grade design: {arguments.output} at {arguments.period_ns:g} ns, {len(runs)} bench runs")


if __name__ == "__main__":
    main()
