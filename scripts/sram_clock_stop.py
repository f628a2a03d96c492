#!/usr/bin/env python3
# ==========================================================================
# sram_clock_stop.py : SRAM port clocks stop after deselected edges
# ==========================================================================

import argparse
import collections
import concurrent.futures
import json
import pathlib
import re
import shutil
import subprocess
import sys

from rtl_patch import patched_copy

NAME = "sram-clock-stop"

# Every gated macro port, as macro instance and port number
PORTS = [
    ("u_grid_store.u_grid_ram0", 0),
    ("u_grid_store.u_grid_ram1", 0),
    ("u_grid_store.u_grid_ram2", 0),
    ("u_grid_store.u_grid_ram3", 0),
    ("u_soft_remap.u_apri_ram0", 0),
    ("u_soft_remap.u_apri_ram1", 0),
    ("u_soft_remap.u_apri_ram2", 0),
    ("u_anchor_est.u_anchor_ram", 0),
    ("u_anchor_est.u_anchor_ram", 1),
    ("u_anchor_est.u_sums_ram", 0),
    ("u_anchor_est.u_sums_ram", 1),
]

# Bench runs and their plusargs. The last run starts from random flop and
# memory contents, so the gates are also judged from an arbitrary power-up.
RUNS = [
    ("test=workload", ["+test=workload"]),
    ("test=core_reset", ["+test=core_reset"]),
    ("test=axi_reset", ["+test=axi_reset"]),
    ("test=reset_sweep", ["+test=reset_sweep"]),
    ("test=random_reset,seed=1", ["+test=random_reset", "+seed=1"]),
    ("test=random_reset,seed=2", ["+test=random_reset", "+seed=2"]),
    ("test=workload,random_start", ["+test=workload", "+verilator+rand+reset+2", "+verilator+seed+7"]),
]
SHARE_RUN = "test=workload"

FAULTS = {
    "stop":      ("clock stopped after an edge that sampled the port selected", "stops"),
    "unsampled": ("clock stood still before any edge sampled the port", "edges"),
    "unclocked": ("selected edges got no port clock edge", "edges"),
    "idle":      ("gate passed edges while the port was idle", "edges"),
    "sample":    ("macro sampled a select other than the one before the edge", "edges"),
    "extra":     ("port clock rose away from a clk edge or twice in one cycle", "edges"),
}
COUNTS = ["armed", "edges", "clocked", "selected", "stops", *FAULTS]

SUMMARY = re.compile(r"^SRAM-CLOCK-PORT teds_demod_tb\.dut\.(\S+)\.u_port([01])_monitor((?: [a-z_]+ \d+)+)$")
DETAIL = re.compile(r"^SRAM-CLOCK-FAULT teds_demod_tb\.dut\.(\S+)\.u_port([01])_monitor ([a-z]+) ([0-9.]+)$")


def fail(message):
    print(f"FAIL {NAME}: {message}")
    sys.exit(1)


def run(command, log, timeout, cwd=None):
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        return None
    return result.returncode


def port_name(macro, port):
    return f"{macro} port {port}"


# One bench run: its summary per port and the first time of each fault kind
def read_run(name, log):
    summaries = {}
    first = {}
    problems = []
    bench_failures = []
    bench_pass = False
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("BENCH FAIL"):
            bench_failures.append(line)
        elif line.startswith("BENCH PASS"):
            bench_pass = True
        elif line.startswith("SRAM-CLOCK-PORT"):
            match = SUMMARY.match(line)
            if not match:
                problems.append(f"{name}: unparsed line '{line}'")
                continue
            fields = match.group(3).split()
            counts = dict(zip(fields[0::2], (int(value) for value in fields[1::2])))
            if sorted(counts) != sorted(COUNTS):
                problems.append(f"{name}: unparsed line '{line}'")
                continue
            summaries[(match.group(1), int(match.group(2)))] = counts
        elif line.startswith("SRAM-CLOCK"):
            match = DETAIL.match(line)
            if not match or match.group(3) not in FAULTS:
                problems.append(f"{name}: unparsed line '{line}'")
                continue
            key = (match.group(1), int(match.group(2)), match.group(3))
            first.setdefault(key, float(match.group(4)))
    if bench_failures:
        problems.append(f"{name}: {bench_failures[0]} ({len(bench_failures)} BENCH FAIL lines)")
    if not bench_pass:
        problems.append(f"{name}: the bench ended without BENCH PASS, see {log}")
    missing = [port for port in PORTS if port not in summaries]
    unknown = [port for port in summaries if port not in PORTS]
    for macro, port in missing:
        problems.append(f"{name}: no summary from {port_name(macro, port)}, see {log}")
    for macro, port in unknown:
        problems.append(f"{name}: a monitor reports {port_name(macro, port)}, which is not a gated port")
    for port, counts in summaries.items():
        if counts["armed"] != 1:
            problems.append(f"{name}: {port_name(*port)} never saw the core reset")
    return summaries, first, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--cells", required=True, help="folder of the kit's functional Verilog")
    parser.add_argument("--sram", required=True, help="run-time copy of the SRAM model")
    parser.add_argument("--monitor", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--build-timeout", type=int, default=900)
    parser.add_argument("--run-timeout", type=int, default=120)
    args = parser.parse_args()

    for tool in ("verilator", "make"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    cells = pathlib.Path(args.cells)
    for path in (args.design, args.sram, args.monitor, cells / "primitives.v", cells / "sky130_fd_sc_hd.v"):
        if not pathlib.Path(path).is_file():
            fail(f"no file {path}")
    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    design = json.loads(pathlib.Path(args.design).read_text())
    sources = list(design["files"])
    bench_files = list(design["bench"]["files"])
    for path in sources + bench_files:
        if not pathlib.Path(path).is_file():
            fail(f"no file {path}")
    if args.patch:
        original, copy = patched_copy(pathlib.Path(args.patch), work, fail)
        if original not in sources:
            fail(f"{original} is not a design file")
        sources[sources.index(original)] = copy
    period_ns = design["clocks"][0]["period_ns"]

    # Build
    # The kit's cell files are read as libraries, so only the clock gate
    # cell is elaborated. The C++ is compiled without optimization because
    # the bench's main process becomes one function of some 150,000 lines.
    # The build then takes about a minute and each run a few seconds.
    image = work / "obj" / "bench"
    shutil.rmtree(work / "obj", ignore_errors=True)
    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
             "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
             "--top-module", design["bench"]["top"], "--Mdir", str(work / "obj"), "-o", "bench",
             "-j", str(args.jobs), "--output-split", "20000", "--output-split-cfuncs", "1000",
             "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
             "-v", str(cells / "primitives.v"), "-v", str(cells / "sky130_fd_sc_hd.v"),
             args.sram, *sources, *bench_files, args.monitor]
    status = run(build, work / "build.log", args.build_timeout)
    if status is None:
        fail(f"verilator timed out after {args.build_timeout} s, see {work / 'build.log'}")
    if status != 0 or not image.is_file():
        fail(f"verilator ended with code {status}, see {work / 'build.log'}")

    # Runs
    def bench_run(entry):
        name, plusargs = entry
        log = work / f"run.{name}.log"
        status = run([str(image), *plusargs, f"+period_ns={period_ns:g}"], log, args.run_timeout,
                     cwd=pathlib.Path.cwd())
        return name, log, status

    results = {}
    problems = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for name, log, status in pool.map(bench_run, RUNS):
            if status is None:
                problems.append(f"{name}: timed out after {args.run_timeout} s, see {log}")
                continue
            if status != 0:
                problems.append(f"{name}: the bench ended with code {status}, see {log}")
            summaries, first, run_problems = read_run(name, log)
            problems += run_problems
            results[name] = (summaries, first)

    # Verdict
    failures = []
    stops = collections.Counter()
    for port in PORTS:
        stops[port] = sum(summaries.get(port, {}).get("stops", 0) for summaries, _ in results.values())
        for kind, (text, unit) in FAULTS.items():
            count = sum(summaries.get(port, {}).get(kind, 0) for summaries, _ in results.values())
            seen = [(first[(*port, kind)], name) for name, (_, first) in results.items() if (*port, kind) in first]
            if count:
                time_ns, name = min(seen) if seen else (0.0, "an unknown run")
                failures.append(f"{port_name(*port)} {text} ({count} {unit}, first at {time_ns:.1f} ns in {name})")
        if not problems and stops[port] == 0:
            failures.append(f"{port_name(*port)} clock never stopped, so no stop was judged")
    failures += problems

    if SHARE_RUN in results and not problems:
        summaries = results[SHARE_RUN][0]
        width = max(len(port_name(*port)) for port in PORTS)
        print(f"Port clock running share over {SHARE_RUN}")
        print(f"{'port':<{width}}  {'clocked':>8}  {'selected':>8}  {'edges':>8}  {'share':>6}  {'stops':>6}")
        for port in PORTS:
            counts = summaries[port]
            share = counts["clocked"] / counts["edges"] if counts["edges"] else 0.0
            print(f"{port_name(*port):<{width}}  {counts['clocked']:>8}  {counts['selected']:>8}  "
                  f"{counts['edges']:>8}  {share:>6.3f}  {counts['stops']:>6}")

    for line in failures[:40]:
        print(f"FAIL {NAME}: {line}")
    if len(failures) > 40:
        print(f"FAIL {NAME}: {len(failures) - 40} more failures, see the run logs in {work}")
    if failures:
        sys.exit(1)
    print(f"PASS {NAME}: {len(PORTS)} gated ports over {len(RUNS)} runs, {sum(stops.values())} clock stops, "
          "each after an edge that sampled the port deselected, every selected edge clocked and no idle edge passed")


if __name__ == "__main__":
    main()
