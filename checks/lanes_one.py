#!/usr/bin/env python3
"""Resident latency and throughput at LANES = 1"""

import argparse
import re
import sys

LATENCY = re.compile(r"^latency: index (\d+)(?: on the last lines of 8 KB blocks)?, first attributes at edge (\d+), "
                     r"eighth at edge (\d+)$")
WORKLOAD = re.compile(r"^workload: (\d+) resident attributes( on the last lines of 8 KB blocks)? in (\d+) cycles$")


def read_lines(path, pattern):
    found = []
    with open(path) as log:
        for line in log:
            match = pattern.match(line.strip())
            if match:
                found.append((line.strip(), match))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--latency-log", required=True)
    parser.add_argument("--workload-log", required=True)
    parser.add_argument("--eighth-edge", type=int, default=18)
    parser.add_argument("--rate", type=float, default=1.0)
    args = parser.parse_args()
    failures = []

    # Hold every measured vertex to the eighth attribute's edge
    vertices = read_lines(args.latency_log, LATENCY)
    if not any("last lines" in line for line, _ in vertices) or len(vertices) < 2:
        failures.append(f"{args.latency_log} lacks the resident or the block-end vertex")
    for line, match in vertices:
        print(f"lanes 1: {line}")
        if int(match.group(3)) > args.eighth_edge:
            failures.append(f"index {match.group(1)}: eighth attribute at edge {match.group(3)}, "
                            f"limit {args.eighth_edge}")

    # Hold both resident streams to the rate
    streams = read_lines(args.workload_log, WORKLOAD)
    if len(streams) != 2:
        failures.append(f"{args.workload_log} has {len(streams)} resident streams, not 2")
    for line, match in streams:
        rate = int(match.group(1)) / int(match.group(3))
        print(f"lanes 1: {line}, {rate:.3f} attributes per cycle")
        if rate < args.rate:
            failures.append(f"{rate:.3f} attributes per cycle, below {args.rate}: {line}")

    for failure in failures:
        print(f"lanes 1: FAIL, {failure}")
    if failures:
        sys.exit(1)
    print("lanes 1: PASS")


if __name__ == "__main__":
    main()
