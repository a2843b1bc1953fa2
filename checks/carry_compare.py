#!/usr/bin/env python3
"""Proof of the coalescer's carry compare"""

import argparse
import concurrent.futures
import pathlib
import subprocess
import sys

SCRIPT = """read_slang --top vaf_coalescer {defines} {files}
prep -top vaf_coalescer
flatten
async2sync
chformal -lower
delete t:$assert a:src=*vaf_coalescer.sv* %i
expose -evert-dff
opt_clean
select -assert-min 1 t:$assert
sat -prove-asserts -verify
"""


def prove(job, files, out, timeout):
    name, defines = job
    script = out / f"{name}.ys"
    log = out / f"{name}.log"
    script.write_text(SCRIPT.format(defines=" ".join(f"-D {define}" for define in defines), files=" ".join(files)))
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), str(script)], capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        return name, "no answer"
    text = log.read_text() if log.exists() else ""
    if result.returncode == 0 and "no model found: SUCCESS!" in text:
        return name, "proved"
    if "model found: FAIL!" in text:
        return name, "refuted"
    return name, "error"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, nargs="+")
    parser.add_argument("--claims", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect-fail", action="store_true")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    files = [str(pathlib.Path(path).resolve()) for path in args.rtl + [args.claims]]

    # Prove the entry and entry-ahead compares together, the tag compares one at a time
    jobs = [("lines", [])]
    jobs += [(f"lane{lane}_tag{tag}", [f"CLAIM_LANE={lane}", f"CLAIM_TAG={tag}"]) for lane in range(2) for tag in range(16)]
    print(f"carry compare: {len(jobs)} proofs of {args.claims}", flush=True)
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda job: prove(job, files, out, args.timeout), jobs))
    verdicts = {}
    for name, verdict in results:
        verdicts.setdefault(verdict, []).append(name)
    for verdict, names in sorted(verdicts.items()):
        print(f"carry compare: {verdict}: {len(names)} ({', '.join(names[:4])}{', ...' if len(names) > 4 else ''})")

    # Judge against the expectation
    if args.expect_fail:
        if verdicts.get("refuted") and not verdicts.get("error") and not verdicts.get("no answer"):
            print("carry compare: PASS, the false claim is refuted as expected")
            return 0
        print("carry compare: FAIL, the false claim was not refuted")
        return 1
    if len(verdicts.get("proved", [])) == len(jobs):
        print("carry compare: PASS, every claim holds for every state and input")
        return 0
    print("carry compare: FAIL, not every claim was proved")
    return 1


if __name__ == "__main__":
    sys.exit(main())
