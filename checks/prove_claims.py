#!/usr/bin/env python3
"""Induction proof of claims bound into one module"""

import argparse
import pathlib
import shutil
import subprocess
import sys

SCRIPT = """[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang --top {top} {rtl} {claims}
prep -top {top}

[files]
{rtl_path}
{claims_path}
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--claims", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect-fail", action="store_true")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    # Write the proof script beside its work folder
    rtl = pathlib.Path(args.rtl).resolve()
    claims = pathlib.Path(args.claims).resolve()
    out = pathlib.Path(args.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    script = out.with_suffix(".sby")
    script.write_text(SCRIPT.format(top=args.top, rtl=rtl.name, claims=claims.name, rtl_path=rtl, claims_path=claims))
    print(f"claims: proving {claims.name} on {args.top} by induction", flush=True)

    # Run the proof and read its verdict
    try:
        result = subprocess.run(["sby", "-f", "-d", out.name, str(script)], cwd=out.parent, capture_output=True,
                                text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"claims: FAIL, no answer within {args.timeout} s")
        return 1
    log = result.stdout + result.stderr
    (out.parent / (out.name + ".log")).write_text(log)
    proved = "DONE (PASS, rc=0)" in log and "successful proof by k-induction" in log
    failed = "DONE (FAIL" in log and "failed assertion" in log
    for line in log.splitlines():
        if "failed assertion" in line or "summary: successful" in line:
            print("claims: " + line.split("] ", 1)[-1])

    # Judge the verdict against the expectation
    if args.expect_fail:
        if failed:
            print("claims: PASS, the false claim fails as expected")
            return 0
        print("claims: FAIL, the false claim was not refuted")
        return 1
    if proved:
        print("claims: PASS, the claims hold in every reachable state")
        return 0
    print("claims: FAIL, the proof did not finish with a pass")
    return 1


if __name__ == "__main__":
    sys.exit(main())
