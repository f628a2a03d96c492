#!/usr/bin/env python3
# ==========================================================================
# scan_shift.py : shift simulation of every scan chain
# ==========================================================================

import argparse
import math
import pathlib
import re
import shutil
import subprocess
import sys

CHAINS = 8
SCAN_FLOP = re.compile(r"^\s*(sky130_fd_sc_hd__s\w*df\w*)\s+(\S+)\s*\(", re.MULTILINE)
CHAIN_LINE = re.compile(r"^CHAIN (\d+) (?:LENGTH (\d+) MISMATCHES (\d+) FIRST_BAD (-?\d+)|NOT_FOUND)$")


def fail(message):
    print(f"FAIL scan-shift: {message}")
    sys.exit(1)


def run(command, log, timeout):
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"{command[0]} ended with code {result.returncode}, see {log}")
    return pathlib.Path(log).read_text()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="folder of the kit's functional Verilog")
    parser.add_argument("--stub", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--margin", type=int, default=16)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    netlist = pathlib.Path(args.netlist)
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Chain bound
    flops = len(SCAN_FLOP.findall(netlist.read_text()))
    if flops < CHAINS:
        fail(f"{netlist} holds {flops} scan flops")
    bound = math.ceil(flops / CHAINS) + args.margin
    print(f"netlist      {netlist}")
    print(f"scan flops   {flops}")
    print(f"stream       {2 * bound + 1} bits per chain, lengths up to {bound} found")

    # Build and run
    # UNIT_DELAY puts 1 ns on every flop output and nothing on the gates, so
    # flops behind the clock gates and buffers never see a new Q at their
    # own edge.
    cells = pathlib.Path(args.cells)
    image = work / "scan_shift.vvp"
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-o", str(image), "-s", "scan_shift_tb",
         str(cells / "primitives.v"), str(cells / "sky130_fd_sc_hd.v"),
         args.stub, str(netlist), args.bench],
        work / "compile.log", args.timeout)
    output = run(["vvp", "-n", str(image), f"+bound={bound}"], work / "simulate.log", args.timeout)

    # Verdict
    results = {}
    for line in output.splitlines():
        if line.startswith("FAIL"):
            fail(line.split(":", 1)[-1].strip())
        match = CHAIN_LINE.match(line.strip())
        if match:
            chain = int(match.group(1))
            results[chain] = None if match.group(2) is None else tuple(int(group) for group in match.group(2, 3, 4))
    if "SCAN SHIFT DONE" not in output:
        fail(f"the simulation stopped early, see {work / 'simulate.log'}")

    print()
    print(f"{'chain':>5}  {'length':>6}  {'mismatches':>10}  {'first bad cycle':>15}")
    faults = []
    lengths = []
    for chain in range(CHAINS):
        result = results.get(chain)
        if result is None:
            print(f"{chain:>5}  {'--':>6}  {'--':>10}  {'--':>15}")
            faults.append(f"chain {chain} not found: no walking one reached scan_out[{chain}]")
            continue
        length, mismatches, first_bad = result
        lengths.append(length)
        print(f"{chain:>5}  {length:>6}  {mismatches:>10}  {first_bad if first_bad >= 0 else '--':>15}")
        if mismatches:
            faults.append(f"chain {chain} has {mismatches} mismatches, the first at shift cycle {first_bad}")
    print()

    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chain lengths from {min(lengths)} to {max(lengths)}, more than one flop apart")
    if len(lengths) == CHAINS and sum(lengths) != flops:
        faults.append(f"the chains hold {sum(lengths)} flops of {flops}")
    for fault in faults:
        print(f"FAIL scan-shift: {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS scan-shift: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops, {flops} in all")


if __name__ == "__main__":
    main()
