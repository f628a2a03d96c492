#!/usr/bin/env python3
# ==========================================================================
# four_state.py : Icarus RTL run, control outputs known after reset
# ==========================================================================

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

from rtl_patch import patched_copy


def fail(message):
    print(f"FAIL four-state: {message}")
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
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--cells", required=True, help="folder of the kit's functional Verilog")
    parser.add_argument("--sram", required=True, help="run-time copy of the SRAM model")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    for path in (args.design, args.sram, args.bench):
        if not pathlib.Path(path).is_file():
            fail(f"no file {path}")
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    design = json.loads(pathlib.Path(args.design).read_text())
    sources = list(design["files"])
    if args.patch:
        original, copy = patched_copy(pathlib.Path(args.patch), work, fail)
        if original not in sources:
            fail(f"{original} is not a design file")
        sources[sources.index(original)] = copy

    # Build and run
    # The clock gate is the only kit cell in the RTL and uses no UNIT_DELAY.
    # The macro is defined empty because the library does not compile without.
    cells = pathlib.Path(args.cells)
    image = work / "four_state.vvp"
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-o", str(image), "-s", "four_state_tb",
         str(cells / "primitives.v"), str(cells / "sky130_fd_sc_hd.v"), args.sram, *sources, args.bench],
        work / "compile.log", args.timeout)
    output = run(["vvp", "-n", str(image)], work / "simulate.log", args.timeout)

    # Verdict
    failures = [line for line in output.splitlines() if line.startswith("FAIL")]
    passes = [line for line in output.splitlines() if line.startswith("PASS four-state")]
    for line in output.splitlines():
        if line.startswith(("FAIL", "PASS", "STATUS")):
            print(line)
    if failures:
        sys.exit(1)
    if not passes:
        fail(f"no verdict from the testbench, see {work / 'simulate.log'}")


if __name__ == "__main__":
    main()
