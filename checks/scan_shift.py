#!/usr/bin/env python3
# Scan shift preparation and report

import argparse
import os
import re
import sys

CHAIN_COUNT = 16
SUFFIXES = ("_R", "_L", "_SL")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def fail(message):
    print(f"scan shift: FAIL: {message}", flush=True)
    sys.exit(1)


def read_netlist(path):
    print(f"scan shift: reading {path}", flush=True)
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";", text.index("module ")):]
    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        connections = {}
        for pin, net in PIN.findall(pins):
            connections[pin] = net.strip() if net else ""
        cells[name.strip()] = (master, connections)
    if not cells:
        fail(f"no instances read from {path}")
    return text, cells


def read_chain_report(path):
    members = {chain: [] for chain in range(CHAIN_COUNT)}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 3 or not words[0].isdigit() or int(words[0]) not in members:
                fail(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            members[int(words[0])].append((words[1], words[2]))
    return members


def trace_chains(cells):
    loads = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin in ("A", "SI", "D") and net:
                loads.setdefault(net, []).append((name, pin))

    # Follow each chain from its scan input through buffers, inverters, latches and flip-flops
    traced = {}
    for chain in range(CHAIN_COUNT):
        net = f"scan_in[{chain}]"
        target = f"scan_out[{chain}]"
        order = []
        inverters = 0
        while True:
            frontier = [(net, 0)]
            ends = []
            while frontier:
                current, parity = frontier.pop()
                if current == target:
                    ends.append(("port", current, parity))
                for name, pin in loads.get(current, []):
                    master = cells[name][0]
                    if pin == "SI" and master.startswith("SDFH"):
                        ends.append(("flop", name, parity))
                    elif pin == "D" and master.startswith("DLL"):
                        ends.append(("latch", name, parity))
                    elif pin == "A" and re.match(r"(BUF|HB|INV)", master):
                        output = cells[name][1].get("Y", "")
                        frontier.append((output, parity ^ master.startswith("INV")))
            if len(ends) != 1:
                fail(f"chain {chain}: after {len(order)} cells the net {net} reaches {len(ends)} scan endpoints")
            kind, name, parity = ends[0]
            inverters += parity
            if kind == "port":
                break
            order.append((kind, name))
            master, connections = cells[name]
            if kind == "flop":
                net = connections.get("QN", "")
                inverters += 1
            else:
                net = connections.get("Q", "")
            if not net:
                fail(f"chain {chain}: {name} has no output net")
            if len(order) > 100000:
                fail(f"chain {chain}: no end found")
        traced[chain] = (order, inverters)
    return traced


def write_cell_library(path, kit_dir, masters):
    print(f"scan shift: writing cell models for {len(masters)} masters to {path}", flush=True)
    modules = {}
    primitives = {}
    names = sorted(os.listdir(kit_dir))
    for file_name in names:
        if not file_name.endswith(".v") or file_name == "dff.v":
            continue
        with open(os.path.join(kit_dir, file_name)) as handle:
            text = handle.read()
        for block in re.findall(r"^primitive\s.*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(block.split()[1], block)
        for block in re.findall(r"^module\s.*?^endmodule", text, re.S | re.M):
            name = re.match(r"module\s+([A-Za-z0-9_]+)", block).group(1)
            modules.setdefault(name, block)
    with open(path, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for block in primitives.values():
            out.write(block + "\n")
        for master in sorted(masters):
            base = re.sub(r"_(R|L|SL)$", "_R", master)
            if base not in modules:
                fail(f"no cell model for {master} in {kit_dir}")
            out.write("`celldefine\n")
            out.write(modules[base].replace(base, master, 1) + "\n")
            out.write("`endcelldefine\n")


def prepare(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    for path in (arguments.netlist, arguments.chains):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    text, cells = read_netlist(arguments.netlist)
    members = read_chain_report(arguments.chains)
    traced = trace_chains(cells)

    # Compare the traced chains with the report
    table = []
    for chain in range(CHAIN_COUNT):
        order, inverters = traced[chain]
        listed_flops = [name for kind, name in members[chain] if kind != "lockup"]
        listed_latches = [name for kind, name in members[chain] if kind == "lockup"]
        flops = [name for kind, name in order if kind == "flop"]
        latches = [name for kind, name in order if kind == "latch"]
        if not listed_flops:
            fail(f"chain {chain}: no registers in {arguments.chains}")
        if [name.replace("\\", "") for name in flops] != [name.replace("\\", "") for name in listed_flops]:
            fail(f"chain {chain}: traced order of {len(flops)} registers differs from the {len(listed_flops)} listed")
        if len(latches) != len(listed_latches):
            fail(f"chain {chain}: {len(latches)} lockup latches traced, {len(listed_latches)} listed")
        table.append((chain, len(listed_flops), inverters % 2, len(latches), inverters))
        print(f"scan shift: chain {chain:2d}: {len(listed_flops)} registers, {len(latches)} lockup latches, "
              f"{inverters} inversions", flush=True)

    # Write the chain table, the cell models and the file list
    with open(os.path.join(arguments.out, "chains.mem"), "w") as out:
        for chain, length, parity, _, _ in table:
            out.write(f"{length:08x} {parity:x}\n")
    used = {master for master, _ in cells.values() if not PHYSICAL_ONLY.match(master)}
    used -= {"fakeregfile_128x64", "fakeregfile_64x64"}
    netlist = os.path.join(arguments.out, "netlist.v")
    with open(netlist, "w") as out:
        kept = INSTANCE.sub(lambda match: "" if PHYSICAL_ONLY.match(match.group(1)) else match.group(0), text)
        out.write(kept)
    write_cell_library(os.path.join(arguments.out, "cells.v"), arguments.kit, used)
    with open(os.path.join(arguments.out, "files.f"), "w") as out:
        for path in (os.path.join(arguments.out, "cells.v"), *arguments.models, netlist, arguments.bench):
            out.write(os.path.abspath(path) + "\n")
    print(f"scan shift: prepared {arguments.out}", flush=True)


def report(arguments):
    if not os.path.isfile(arguments.log):
        fail(f"missing {arguments.log}")
    passed = {}
    failed = 0
    finished = False
    with open(arguments.log) as handle:
        for line in handle:
            found = re.search(r"scan shift: chain\s+(\d+) length (\d+) (PASS|FAIL)", line)
            if found:
                passed[int(found.group(1))] = found.group(3) == "PASS"
            if "scan shift: done" in line:
                finished = True
            if re.search(r"\b(Error|ERROR|FATAL|Fatal)\b", line):
                failed += 1
    missing = [chain for chain in range(CHAIN_COUNT) if chain not in passed]
    if not finished or missing:
        fail(f"simulation did not finish or reported no result for chains {missing}")
    bad = [chain for chain, good in passed.items() if not good]
    if bad or failed:
        fail(f"chains {bad} failed, {failed} error lines in {arguments.log}")
    print(f"scan shift: PASS, all {CHAIN_COUNT} chains", flush=True)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--chains", required=True)
    setup.add_argument("--kit", required=True)
    setup.add_argument("--bench", required=True)
    setup.add_argument("--out", required=True)
    setup.add_argument("models", nargs="*")
    summary = commands.add_parser("report")
    summary.add_argument("log")
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
    else:
        report(arguments)


if __name__ == "__main__":
    main()
