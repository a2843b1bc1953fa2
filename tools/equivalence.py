#!/usr/bin/env python3
# Netlist equivalence with eqcheck

import json
import os
import re
import shutil
import subprocess
import sys
import time

GATESYN = os.environ.get("GATESYN", "gatesyn")
EQCHECK = os.environ.get("EQCHECK", "eqcheck")
BUDGET = int(os.environ.get("EQUIVALENCE_WALL", "300"))
THREADS = int(os.environ.get("EQUIVALENCE_THREADS", "4"))
SCAN_PORTS = ["scan_out"]


def say(message):
    print(f"equivalence: {message}", flush=True)


def fail(message):
    say(f"FAIL: {message}")
    sys.exit(1)


def run(command, **options):
    say("running " + " ".join(command[:3]) + (" .." if len(command) > 3 else ""))
    return subprocess.run(command, **options).returncode


def remove_ports(source, target, ports):
    """Copy a flat netlist with the given outputs turned into internal wires."""
    with open(source) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+vaf\s*\(", text)
    if not match:
        fail(f"{source} has no module vaf")
    header_end = text.index(");", match.end())
    header, body = text[match.end():header_end], text[header_end:]
    for port in ports:
        names = [name.strip() for name in header.split(",")]
        if names.count(port) != 1:
            fail(f"{source}: port {port} is not in the port list exactly once")
        names.remove(port)
        header = ", ".join(names)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), re.M)
        body, count = declaration.subn(r"\1wire\2", body)
        if count != 1:
            fail(f"{source}: output {port} is not declared exactly once")
    with open(target, "w") as handle:
        handle.write(text[:match.end()] + header + body)


def liberty_files(build):
    kit = os.path.realpath(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM"))
    files = []
    for threshold in ["RVT", "LVT", "SLVT"]:
        files += [
            f"{kit}/asap7sc7p5t_AO_{threshold}_SS_nldm_211120.lib.gz",
            f"{kit}/asap7sc7p5t_INVBUF_{threshold}_SS_nldm_220122.lib.gz",
            f"{kit}/asap7sc7p5t_OA_{threshold}_SS_nldm_211120.lib.gz",
            f"{kit}/asap7sc7p5t_SIMPLE_{threshold}_SS_nldm_211120.lib.gz",
            f"{kit}/asap7sc7p5t_SEQ_{threshold}_SS_nldm_220123.lib",
        ]
    macros = [f"{build}/lib/fakeregfile_128x64.lib", f"{build}/lib/fakeregfile_64x64.lib"]
    for path in files + macros:
        if not os.path.isfile(path):
            fail(f"missing library {path}")
    return files, macros


def main():
    if len(sys.argv) != 4:
        fail("usage: equivalence.py NAME NETLIST STAGES_DIR")
    name, netlist, stages = sys.argv[1:]
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.chdir(root)
    for path in [netlist, stages]:
        if not os.path.exists(path):
            fail(f"missing {path}")

    # Work in the real build folder, with the inputs one folder below
    # eqcheck refuses paths through the build link and inputs in its own folder.
    build = os.path.realpath("build")
    folder = os.path.join(build, "equivalence", name)
    inputs = os.path.join(folder, "inputs")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(inputs)
    cells, macros = liberty_files(build)

    # Write the reference without the scan outputs
    say(f"writing the reference of the RTL in {folder}")
    with open(os.environ.get("DESIGN", "design.json")) as handle:
        rtl = json.load(handle)["files"]
    reference = [GATESYN, "ref", "--top", "vaf", "--lib", cells[4]]
    for macro in macros:
        reference += ["--lib", macro]
    for port in SCAN_PORTS:
        reference += ["--remove-port", port]
    reference += ["--findings", f"{inputs}/ref.findings", "-o", f"{inputs}/ref.v"] + rtl
    if run(reference) != 0 or not os.path.isfile(f"{inputs}/ref.v"):
        fail("the reference was not written")

    # Report the findings that bear on the claim
    kinds = {}
    with open(f"{inputs}/ref.findings") as handle:
        for line in handle:
            kind = line.split(" ", 1)[0]
            kinds[kind] = kinds.get(kind, 0) + 1
    if "stop" in kinds:
        fail("the reference was refused, see ref.findings")
    for kind in ["x", "undriven", "z", "latch", "full_case", "parallel_case", "init"]:
        if kind in kinds:
            say(f"reference finding {kind}: {kinds[kind]}")

    # Copy the netlist without the scan outputs, and the synthesis stages
    say(f"copying {netlist} without {', '.join(SCAN_PORTS)}")
    remove_ports(netlist, f"{inputs}/netlist.v", SCAN_PORTS)
    shutil.copytree(stages, f"{inputs}/stages")

    # Fill in the job
    with open(os.path.join(root, "tools/equivalence.yaml")) as handle:
        job = handle.read()
    libraries = "[" + ", ".join(f"'{path}'" for path in cells + macros) + "]"
    job = job.replace("@LIBERTY@", libraries).replace("@BUDGET@", str(BUDGET))
    job = job.replace("@THREADS@", str(THREADS))
    with open(f"{folder}/job.yaml", "w") as handle:
        handle.write(job)

    # Prove, counting only exit 0 as a pass
    say(f"proving {netlist} against the RTL, {BUDGET} s budget")
    start = time.monotonic()
    try:
        code = subprocess.run([EQCHECK, "--config", "job.yaml"], cwd=folder,
                              timeout=BUDGET + 120).returncode
    except subprocess.TimeoutExpired:
        fail(f"eqcheck did not end within {BUDGET + 120} s")
    seconds = time.monotonic() - start
    verdict = ""
    if os.path.isfile(f"{folder}/report.json"):
        with open(f"{folder}/report.json") as handle:
            verdict = json.load(handle).get("verdict", "")
    if code != 0:
        fail(f"{netlist}: exit {code} {verdict} after {seconds:.0f} s, see {folder}/eqcheck.log")
    say(f"PASS: {netlist} is equivalent to the RTL ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
