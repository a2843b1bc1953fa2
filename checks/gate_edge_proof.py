#!/usr/bin/env python3
"""Equivalence of the register file with one gate clock inverted"""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

SCRIPT = """read_slang {cell_model} {sync} {clock_gate} {regfile} {copy}
read_verilog -sv -formal {miter}
prep -top vaf_regfile_edge_miter
flatten
clk2fflogic
setundef -zero -init
opt -fast
techmap
opt -fast
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -zinit -map miter.aim miter.aig
"""

ABC_COMMANDS = "read_aiger miter.aig; fold; strash; print_stats; scorr; print_stats; pdr"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="folder with the register file, clock gate and synchronizer")
    parser.add_argument("--cell-model", required=True)
    parser.add_argument("--miter", required=True)
    parser.add_argument("--gate", required=True, help="clock gate instance of one descriptor")
    parser.add_argument("--descriptor", type=int, default=0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect-fail", action="store_true")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    rtl = pathlib.Path(args.rtl).resolve()
    out = pathlib.Path(args.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # Invert the clock of one gate in a renamed copy
    source = (rtl / "vaf_regfile.sv").read_text()
    pattern = re.compile(r"(vaf_clock_gate " + re.escape(args.gate) + r" \(\s*\.clk\()clk(\),)")
    found = pattern.findall(source)
    if len(found) != 1:
        print(f"gate edge: FAIL, {args.gate} with a plain clock connection found {len(found)} times, not once")
        return 1
    copy = pattern.sub(r"\g<1>(d == " + str(args.descriptor) + r") ? !clk : clk\g<2>", source)
    copy = copy.replace("module vaf_regfile #(", "module vaf_regfile_copy #(", 1)
    if "module vaf_regfile_copy #(" not in copy:
        print("gate edge: FAIL, the register file's module header was not found")
        return 1
    (out / "vaf_regfile_copy.sv").write_text(copy)
    print(f"gate edge: copy with the clock of g_descriptor[{args.descriptor}].{args.gate} inverted", flush=True)

    # Build the miter as an AIGER model, every flip-flop starting at zero
    script = SCRIPT.format(cell_model=pathlib.Path(args.cell_model).resolve(), sync=rtl / "vaf_sync.sv",
                           clock_gate=rtl / "vaf_clock_gate.sv", regfile=rtl / "vaf_regfile.sv",
                           copy=out / "vaf_regfile_copy.sv", miter=pathlib.Path(args.miter).resolve())
    (out / "miter.ys").write_text(script)
    print("gate edge: building the miter", flush=True)
    try:
        build = subprocess.run(["yosys", "-q", "-l", "miter.log", "miter.ys"], cwd=out, capture_output=True,
                               text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"gate edge: FAIL, the miter was not built within {args.timeout} s")
        return 1
    if build.returncode != 0 or not (out / "miter.aig").exists():
        print(f"gate edge: FAIL, the miter build stopped (rc {build.returncode}), see {out / 'miter.log'}")
        return 1

    # Check that no flip-flop starts from a free value
    header = (out / "miter.aig").read_bytes().split(b"\n", 1)[0].decode().split()
    inputs = int(header[2])
    named_inputs = sum(1 for line in (out / "miter.aim").read_text().splitlines() if line.startswith("input "))
    if header[0] != "aig" or inputs != named_inputs:
        print(f"gate edge: FAIL, the model has {inputs} inputs but {named_inputs} ports, so some state starts free")
        return 1
    print(f"gate edge: model with {inputs} inputs, {header[3]} latches and {header[6]} properties", flush=True)

    # Merge the equal registers, then prove the outputs equal
    print("gate edge: signal correspondence and property-directed reachability", flush=True)
    try:
        result = subprocess.run(["yosys-abc", "-c", ABC_COMMANDS], cwd=out, capture_output=True, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"gate edge: FAIL, no answer within {args.timeout} s")
        return 1
    log = result.stdout + result.stderr
    (out / "abc.log").write_text(log)
    proved = "Property proved" in log
    refuted = re.search(r"Output \d+ of miter \S+ was asserted in frame \d+", log)
    for line in log.splitlines():
        if "Property proved" in line or "was asserted in frame" in line or "i/o =" in line:
            print("gate edge: " + re.sub(r"\x1b\[[0-9;]*m", "", line).strip())

    # Judge the verdict against the expectation
    if proved and refuted:
        print("gate edge: FAIL, the log holds both a proof and a counterexample")
        return 1
    if args.expect_fail:
        if refuted:
            print("gate edge: PASS, the copy differs at the ports as expected")
            return 0
        print("gate edge: FAIL, no difference was found")
        return 1
    if proved:
        print("gate edge: PASS, every output equals the register file's in every state reached from zero")
        return 0
    print("gate edge: FAIL, the proof did not finish")
    return 1


if __name__ == "__main__":
    sys.exit(main())
