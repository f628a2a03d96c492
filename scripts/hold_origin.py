#!/usr/bin/env python3
# ==========================================================================
# hold_origin.py : which hold buffers each timing session asks for
# ==========================================================================

"""Usage: hold_origin.py FLOW_BUILD ECO_BUILD OUT_DIR [THREADS]

FLOW_BUILD is the base's build folder (final.odb, final_ss.spef,
final_ff.spef, the stage databases and kit/), ECO_BUILD the ECO revision's.
The sessions of scripts/hold_origin.tcl and scripts/hold_stage_read.tcl
run side by side, then a table of the hold buffers by stage, capture clock
and what a one-corner session reads is printed and written to
OUT_DIR/summary.txt."""

import subprocess
import sys
from pathlib import Path

STAGES = ["4_1_cts", "5_1_global_route", "5_1_shift_hold", "5_3_route_repair", "close_repaired"]

# mode, corners loaded, corner timed
SESSIONS = [
    ("func", "ff", "ff"),
    ("func", "ss", "ss"),
    ("shift", "ff", "ff"),
    ("shift", "ss", "ss"),
    ("func", "ss ff", "ff"),
]

NAMES_TCL = """
set out [open $::env(OUT) w]
read_db $::env(DATABASE)
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        puts $out [$inst getName]
    }
}
close $out
"""


def fail(message):
    print(f"FAIL hold origin: {message}")
    sys.exit(1)


def session_name(revision, mode, corners, corner):
    loaded = "two" if " " in corners else "one"
    return f"{revision}_{mode}_{corner}_{loaded}"


def read_rows(path):
    rows = {}
    lines = path.read_text().splitlines()
    if len(lines) < 3 or not lines[0].startswith("# Worst hold paths"):
        fail(f"{path} is not a hold origin table")
    for line in lines[2:]:
        fields = line.split()
        if len(fields) != 8:
            fail(f"{path}: unparsed line '{line}'")
        name, master, launch, capture, slack, chain, margin, endpoint = fields
        if endpoint == "untimed":
            rows[name] = None
            continue
        rows[name] = {
            "master": master, "launch": launch, "capture": capture,
            "slack": float(slack), "chain": float(chain), "margin": float(margin),
            "endpoint": endpoint,
        }
    return rows


# ==========================================================================
# Sessions
# ==========================================================================

def main():
    if len(sys.argv) not in (4, 5):
        fail(__doc__)
    flow_build, eco_build, out_dir = (Path(argument).resolve() for argument in sys.argv[1:4])
    threads = sys.argv[4] if len(sys.argv) == 5 else "2"
    out_dir.mkdir(parents=True, exist_ok=True)
    root = Path(__file__).resolve().parent.parent

    revisions = {"base": (flow_build, ""), "eco": (eco_build, "reliability")}
    jobs = []
    for revision, (build, limits) in revisions.items():
        for name in ["final.odb", "final_ss.spef", "final_ff.spef"]:
            if not (build / name).exists():
                fail(f"no {build / name}")
        for mode, corners, corner in SESSIONS:
            name = session_name(revision, mode, corners, corner)
            environment = {
                "BUILD": str(flow_build), "THREADS": threads, "DATABASE": str(build / "final.odb"),
                "SPEF_PREFIX": str(build / "final"), "MODE": mode, "CORNERS": corners,
                "CORNER": corner, "OUT": str(out_dir / f"{name}.txt"), "ECO_LIMITS": limits,
            }
            jobs.append((name, environment, ["scripts/hold_origin.tcl"]))

    names_tcl = out_dir / "hold_names.tcl"
    names_tcl.write_text(NAMES_TCL)
    for stage in STAGES:
        database = flow_build / f"{stage}.odb"
        if not database.exists():
            fail(f"no stage database {database}")
        jobs.append((f"stage_{stage}", {"DATABASE": str(database), "OUT": str(out_dir / f"stage_{stage}.txt")},
                     [str(names_tcl)]))

    for corners in ["ff", "ss ff"]:
        name = f"tree_read_{corners.replace(' ', '')}"
        jobs.append((name, {"BUILD": str(flow_build), "THREADS": threads, "DATABASE": str(flow_build / "4_1_cts.odb"),
                            "CORNERS": corners, "OUT": str(out_dir / f"{name}.txt")},
                     ["scripts/hold_stage_read.tcl"]))

    running = []
    for name, environment, script in jobs:
        (out_dir / f"{name}.txt").unlink(missing_ok=True)
        (out_dir / f"{name}.pairs").unlink(missing_ok=True)
        log = open(out_dir / f"{name}.log", "w")
        command = ["openroad", "-exit", "-no_init", "-no_splash", *script]
        full_environment = {**subprocess.os.environ, **environment}
        running.append((name, subprocess.Popen(command, cwd=root, env=full_environment,
                                               stdout=log, stderr=subprocess.STDOUT), log))
    for name, process, log in running:
        status = process.wait()
        log.close()
        if status != 0 or not (out_dir / f"{name}.txt").exists():
            fail(f"session {name} ended with status {status} (see {out_dir / name}.log)")

    # ======================================================================
    # Stage of each buffer
    # ======================================================================

    origin = {}
    for stage in STAGES:
        for name in (out_dir / f"stage_{stage}.txt").read_text().split():
            origin.setdefault(name, stage)

    # ======================================================================
    # Summary
    # ======================================================================

    lines = ["tree stage, hold buffers removed: endpoints under the hold margin at ff, worst slack (ns)"]
    for corners, label in [("ff", "ff alone"), ("ss ff", "ff with ss")]:
        rows = (out_dir / f"tree_read_{corners.replace(' ', '')}.txt").read_text().splitlines()
        if len(rows) < 2 or not rows[0].startswith("# Hold at ff under"):
            fail(f"tree read with {corners} loaded is not a hold table")
        for row in rows[1:]:
            fields = row.split()
            if len(fields) != 3:
                fail(f"tree read: unparsed line '{row}'")
            lines.append(f"  {label:<11} {fields[0]:<6} {fields[1]:>6} {fields[2]:>9}")
    lines.append("")
    for revision in revisions:
        tables = {(mode, corners, corner): read_rows(out_dir / f"{session_name(revision, mode, corners, corner)}.txt")
                  for mode, corners, corner in SESSIONS}
        buffers = sorted(tables[("func", "ff", "ff")], key=lambda name: int(name[4:]))
        for table in tables.values():
            if sorted(table, key=lambda name: int(name[4:])) != buffers:
                fail(f"{revision}: the sessions list different hold buffers")
        lines.append(f"{revision}: {len(buffers)} hold buffers")
        lines.append(f"  {'stage':<18} {'clock':<6} {'count':>6} {'spare':>6} {'needed':>7} "
                     f"{'min margin':>11} {'two-corner ff slack':>20} {'one-corner ff slack':>20}")
        groups = {}
        for name in buffers:
            func_ff = tables[("func", "ff", "ff")][name]
            capture = func_ff["capture"] if func_ff else "-"
            groups.setdefault((origin.get(name, "unknown"), capture), []).append(name)
        for (stage, capture), names in sorted(groups.items(), key=lambda item: (STAGES.index(item[0][0])
                                                                                if item[0][0] in STAGES else 99, item[0][1])):
            spare = needed = 0
            lowest = None
            two_slack = []
            one_slack = []
            for name in names:
                margins = [tables[key][name]["margin"] for key in tables
                           if " " not in key[1] and tables[key][name] is not None]
                margin = min(margins) if margins else None
                if margin is not None and margin > 0.0:
                    spare += 1
                else:
                    needed += 1
                if margin is not None:
                    lowest = margin if lowest is None else min(lowest, margin)
                if tables[("func", "ss ff", "ff")][name]:
                    two_slack.append(tables[("func", "ss ff", "ff")][name]["slack"])
                if tables[("func", "ff", "ff")][name]:
                    one_slack.append(tables[("func", "ff", "ff")][name]["slack"])
            lowest_text = f"{lowest:.3f}" if lowest is not None else "-"
            two_text = f"{min(two_slack):.3f}" if two_slack else "-"
            one_text = f"{min(one_slack):.3f}" if one_slack else "-"
            lines.append(f"  {stage:<18} {capture:<6} {len(names):>6} {spare:>6} {needed:>7} "
                         f"{lowest_text:>11} {two_text:>20} {one_text:>20}")
        lines.append("")
        pair_tables = {}
        for mode, corners, corner in SESSIONS:
            path = out_dir / f"{session_name(revision, mode, corners, corner)}.pairs"
            if not path.exists():
                fail(f"no {path}")
            rows = {}
            for line in path.read_text().splitlines()[1:]:
                fields = line.split(maxsplit=3)
                if len(fields) != 4:
                    fail(f"{path}: unparsed line '{line}'")
                rows[(fields[0], fields[1])] = fields[2]
            pair_tables[(mode, corners, corner)] = rows
        lines.append(f"  {'func, launch to capture':<24} {'ss alone':>10} {'ff alone':>10} {'ff with ss':>11}")
        for pair in sorted(pair_tables[("func", "ff", "ff")]):
            lines.append(f"  {pair[0] + ' to ' + pair[1]:<24} {pair_tables[('func', 'ss', 'ss')].get(pair, '-'):>10} "
                         f"{pair_tables[('func', 'ff', 'ff')][pair]:>10} {pair_tables[('func', 'ss ff', 'ff')].get(pair, '-'):>11}")
        lines.append("")
    lines.append("spare: each worst hold path through the buffer (up to ten a capture clock) keeps positive slack without the")
    lines.append("hold buffers on it, in func and shift at ss and ff, each corner timed alone; needed: it does not.")
    lines.append("Slack columns: the worst hold slack, ns, of the buffers' worst paths in func at ff.")
    summary = "\n".join(lines)
    (out_dir / "summary.txt").write_text(
        "# Hold buffers by stage and capture clock, from scripts/hold_origin.py\n" + summary + "\n")
    print(summary)


if __name__ == "__main__":
    main()
