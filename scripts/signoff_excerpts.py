#!/usr/bin/env python3
# ==========================================================================
# signoff_excerpts.py : report excerpts of one sign-off run
# ==========================================================================

import argparse
import json
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

MODES = ("func", "shift")
SLOW = "ss_100C_1v60"
FAST = "ff_n40C_1v95"
RAILS = ("VDD", "VSS")
INTERFACES = ("fe_", "llr_", "apri_", "s_axi_", "scan_")
POWER_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw")
LARGEST_STAGES = 3

STAGE = re.compile(r"(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S.*)$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")
DELAY = re.compile(r"^set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\](.*)\[get_ports \{(\S+)\}\]$")
LIMIT_ROW = re.compile(r"^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
CAPTURE_WORDS = ("external delay", "clock uncertainty", "reconvergence pessimism", "library setup time",
                 "library hold time", "max_delay", "min_delay")


def fail(message):
    print(f"FAIL signoff-excerpts: {message}")
    sys.exit(1)


def read(folder, name):
    path = folder / name
    if not path.is_file():
        fail(f"{name} is missing from {folder}")
    return path.read_text(errors="replace")


def lines_starting(text, name, start):
    found = [line.strip() for line in text.splitlines() if line.strip().startswith(start)]
    if not found:
        fail(f"{name} has no line starting '{start}'")
    return found


def check_items(report, check, prefix=""):
    if check not in report["checks"]:
        fail(f"report.json has no check {check}")
    items = [item for item in report["checks"][check]["items"] if item["name"].startswith(prefix)]
    if not items:
        fail(f"report.json has no item {prefix}* in check {check}")
    return [f"{item['status']:5} {check}:{item['name']}  {item['text']}" for item in items]


def check_notes(report, check):
    if check not in report["checks"]:
        fail(f"report.json has no check {check}")
    return [f"note  {check}: {note}" for note in report["checks"][check]["notes"]]


def figure(report, name):
    if name not in report["figures"]:
        fail(f"report.json has no figure {name}")
    return report["figures"][name]


# ==========================================================================
# Timing paths
# ==========================================================================

def worst_path(text, name):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        lines = ("Startpoint: " + block).rstrip().splitlines()
        slacks = [match for match in map(SLACK.match, lines) if match]
        if len(slacks) != 1:
            fail(f"{name}: a path has {len(slacks)} slack lines")
        paths.append((float(slacks[0][1]), lines))
    if not paths:
        fail(f"{name} holds no path")
    return min(paths, key=lambda path: path[0])


def index_of(lines, words, name, after=0):
    for index in range(after, len(lines)):
        if words in lines[index]:
            return index
    fail(f"{name}: a path has no '{words}' line")


def path_excerpt(lines, name):
    start = lines[0].split()[1]
    end = lines[index_of(lines, "Endpoint:", name)].split()[1]
    columns = index_of(lines, "Fanout", name)
    arrival = index_of(lines, "data arrival time", name)
    required = index_of(lines, "data required time", name, arrival)
    kept = {arrival, required, len(lines) - 1}
    kept |= {index for index in range(columns) if lines[index].startswith(("Startpoint:", "Endpoint:", "Path Group:"))}

    # Launch clock and the largest stages
    launch = index_of(lines, start, name, columns + 2)
    kept.add(launch)
    for index in range(columns + 2, arrival):
        if "external delay" in lines[index]:
            kept |= {index - 1, index}
    stages = [(float(match[1]), index) for index in range(launch + 1, arrival) if (match := STAGE.search(lines[index]))]
    kept |= {index for _, index in sorted(stages, reverse=True)[:LARGEST_STAGES]}

    # Capture clock and required time
    edge = next((index for index in range(arrival + 1, required) if lines[index].strip()), None)
    if edge is None:
        fail(f"{name}: a path has no capture lines")
    kept.add(edge)
    for index in range(edge, required):
        if end in lines[index] or any(words in lines[index] for words in CAPTURE_WORDS):
            kept.add(index)
            if "external delay" in lines[index]:
                kept.add(index - 1)
    return [lines[index] for index in sorted(kept)]


def timing_section(folder, report):
    paths, shown = [], {}
    for mode in MODES:
        for corner in (SLOW, FAST):
            for kind in ("setup", "hold"):
                name = f"timing/{mode}/{corner}/{kind}.rpt"
                slack, lines = worst_path(read(folder, name), name)
                recorded = figure(report, f"{kind}_slack_{mode}_{corner}_ns")
                if abs(recorded - slack) > 0.0005:
                    fail(f"{name}: worst path {slack} ns, report.json {recorded} ns")
                columns = lines[index_of(lines, "Fanout", name)]
                title = f"--- worst {kind}, mode {mode}, {corner} ({name}), {slack:+.4f} ns"
                excerpt = tuple(path_excerpt(lines, name))
                if excerpt in shown:
                    paths += [f"{title}, the same lines as mode {shown[excerpt]}", ""]
                    continue
                shown[excerpt] = mode
                paths += [title, *excerpt, ""]
    return ["Each path keeps its start, end, group, launch clock pin or port, the "
            f"{LARGEST_STAGES} largest data path delays,",
            "data arrival, capture clock pin, uncertainty, pessimism removal, library check and required time,",
            "under the report's columns:", columns, "", *paths]


# ==========================================================================
# Port interfaces
# ==========================================================================

def interface_of(port):
    return next((prefix for prefix in INTERFACES if port.startswith(prefix)), port.split("[")[0])


def port_budgets(text, name):
    budgets = {}
    for line in text.splitlines():
        if match := DELAY.match(line):
            _, value, clock, options, port = match.groups()
            for side in ("min", "max"):
                if f"-{side}" in options or ("-min" not in options and "-max" not in options):
                    budgets[port, side] = (float(value), clock)
    if not budgets:
        fail(f"{name} has no set_input_delay or set_output_delay")
    return budgets


def port_paths(folder, mode, corner, side):
    name = f"timing/{mode}/{corner}/sta.tsv"
    rows = [line.split("\t") for line in read(folder, name).splitlines()]
    ports = {row[1]: row for row in rows if row[0] == "port" and len(row) >= 6}
    slacks = [row for row in rows if row[0] == "slack" and len(row) == 7 and row[1] == side]
    if not ports or not slacks or not any(row[0] == "end" for row in rows):
        fail(f"{name} has no port rows, no {side} slack rows or no end row")
    sdc_name = f"timing/{mode}/{corner}/effective.sdc"
    budgets = port_budgets(read(folder, sdc_name), sdc_name)
    found = []
    for _, _, _, at_port, value, end, start in slacks:
        port = end if at_port == "1" else start if start in ports else None
        if port is None or ports[port][5] == "1":
            continue
        budget = budgets.get((port, side), (None, "-"))
        found.append((float(value), mode, port, ports[port][2], f"{start} to {end}", budget))
    return ports, found


def port_section(folder, report):
    out = ["No report gives a worst path per interface. The sdc check holds each port's external delay",
           "against its budget:"]
    out += check_items(report, "sdc", "input_delay/") + check_items(report, "sdc", "output_delay/")
    out += check_notes(report, "constrained")
    out += ["The tables take the slack rows of timing/MODE/CORNER/sta.tsv (each endpoint's worst slack and",
            "its startpoint) that end at an output or start at an input, worst of both modes. An input shows",
            "only where its path is its endpoint's worst. The budget is the port's external delay in",
            "effective.sdc (-max for setup, -min for hold), counted from the mean clock arrival.", ""]
    for kind, corner, side in (("setup", SLOW, "max"), ("hold", FAST, "min")):
        every, worst = set(), {}
        for mode in MODES:
            ports, found = port_paths(folder, mode, corner, side)
            every |= {(interface_of(port), row[2]) for port, row in ports.items() if row[5] != "1"}
            for path in found:
                key = (interface_of(path[2]), path[3])
                if key not in worst or path[0] < worst[key][0]:
                    worst[key] = path
        out.append(f"--- {kind} at {corner}, worst port path per interface")
        out.append(f"{'interface':12}{'dir':8}{'mode':7}{'clock':7}{'budget':>8}{'slack':>9}  path")
        for key in sorted(every):
            if key not in worst:
                out.append(f"{key[0]:12}{key[1]:8}{'-':7}{'-':7}{'-':>8}{'-':>9}  no timed path in either mode")
                continue
            slack, mode, _, _, path, (budget, clock) = worst[key]
            limit = "-" if budget is None else f"{budget:.3f}"
            out.append(f"{key[0]:12}{key[1]:8}{mode:7}{clock:7}{limit:>8}{slack:9.4f}  {path}")
        out.append("")
    return out


# ==========================================================================
# IR drop, power, DRC and LVS
# ==========================================================================

def ir_section(folder, report):
    out = check_items(report, "ir", "drop/") + check_notes(report, "ir") + [""]
    for rail in RAILS:
        log = read(folder, f"ir/{rail}.log")
        supply = lines_starting(log, f"ir/{rail}.log", "Supply voltage")[0]
        out.append(f"--- {rail} (ir/{rail}.log, ir/{rail}.voltage.csv)")
        for start in ("Worstcase IR drop", "Percentage drop"):
            out += lines_starting(log, f"ir/{rail}.log", start)
        volts = float(supply.split(":")[1].split()[0])
        rows = read(folder, f"ir/{rail}.voltage.csv").splitlines()
        if len(rows) < 2 or not rows[0].startswith("Instance,"):
            fail(f"ir/{rail}.voltage.csv has no rows")
        worst = max(rows[1:], key=lambda row: abs(float(row.rsplit(",", 1)[1]) - volts))
        out += [rows[0], worst, ""]
    return out


def power_section(folder, report):
    log = read(folder, "power/power.log")
    if "SCRIPT FINISHED" not in log:
        fail("power/power.log did not finish")
    out = ["power/power.log holds only the count of annotated pins. The groups are report.json's",
           "figures, which the power check sums from power/instances.tsv.",
           *lines_starting(log, "power/power.log", "PINS"),
           *check_items(report, "power"), *check_notes(report, "power"), ""]
    out.append(f"{'figure':26}{'mW':>10}")
    out += [f"{name:26}{figure(report, name):10.3f}" for name in POWER_FIGURES]
    return out + [""]


def drc_section(folder, report):
    log = read(folder, "drc/main.log")
    outputs = re.findall(r'^"output" in: \S+\n\s+[^:]+: (\d+) \(flat\)', log, re.MULTILINE)
    if not outputs:
        fail("drc/main.log has no output step")
    try:
        database = ElementTree.fromstring(read(folder, "drc/main.lyrdb"))
    except ElementTree.ParseError as error:
        fail(f"drc/main.lyrdb cannot be read: {error}")
    categories, items = database.find("categories"), database.find("items")
    if categories is None or items is None:
        fail("drc/main.lyrdb has no categories or items")
    out = ["--- DRC (drc/main.log, drc/main.lyrdb)",
           *lines_starting(log, "drc/main.log", "Total elapsed"),
           f"main.log: {len(outputs)} output steps, {sum(count != '0' for count in outputs)} with a shape (flat)",
           f"main.lyrdb: {len(categories.findall('category'))} rule categories, {len(items.findall('item'))} markers",
           *check_items(report, "drc"), *check_notes(report, "drc"),
           f"figure drc_violations = {figure(report, 'drc_violations')}", ""]

    extract = read(folder, "lvs/extract.log")
    if "SCRIPT FINISHED" not in extract:
        fail("lvs/extract.log did not finish")
    shorted = [line for line in extract.splitlines() if "are electrically shorted" in line]
    out += ["--- LVS (lvs/extract.log; the netlist compare is the sign-off command's own, no netgen run)",
            *lines_starting(extract, "lvs/extract.log", f"Extracting {report['top']} into"),
            *[line.strip() for line in extract.splitlines() if line.startswith("Error")],
            *lines_starting(extract, "lvs/extract.log", "Total of"),
            f"extract.log: {len(shorted)} warnings of port probes electrically shorted",
            *check_items(report, "lvs"), *check_notes(report, "lvs"), ""]
    return out


# ==========================================================================
# Slew and capacitance
# ==========================================================================

def limit_rows(text, name):
    rows = [match.groups() for match in map(LIMIT_ROW.match, map(str.strip, text.splitlines())) if match]
    if not rows:
        fail(f"{name} has no pin row")
    return rows


def electrical_section(folder, report):
    out = ["Each report holds the pin of least slack against its own limit, then every violator.", ""]
    first, listed = None, False
    for mode in MODES:
        sdc_name = f"timing/{mode}/{SLOW}/effective.sdc"
        slew_name = f"timing/{mode}/{SLOW}/max_slew.rpt"
        cap_name = f"timing/{mode}/{SLOW}/max_capacitance.rpt"
        slews = limit_rows(read(folder, slew_name), slew_name)
        caps = limit_rows(read(folder, cap_name), cap_name)
        violators = [row for row in slews[1:] if row[4] == "VIOLATED"]
        cells = [row[0] for row in violators if "u_macro/" not in row[0]]
        lines = [*lines_starting(read(folder, sdc_name), sdc_name, "set_max_transition"),
                 "max_slew.rpt, least slack:  " + "  ".join(slews[0]),
                 f"max_slew.rpt, violators: {len(violators)}, on SRAM pins (u_macro/): {len(violators) - len(cells)}",
                 "max_capacitance.rpt, least slack:  " + "  ".join(caps[0]),
                 f"max_capacitance.rpt, violators: {sum(row[4] == 'VIOLATED' for row in caps[1:])}"]
        out.append(f"--- mode {mode}, {SLOW} (max_slew.rpt, max_capacitance.rpt, effective.sdc)")
        out += [f"The same lines as mode {MODES[0]}."] if lines == first else lines
        first = first or lines
        out += check_items(report, "electrical", f"slew/{mode}/{SLOW}")
        out += check_items(report, "electrical", f"capacitance/{mode}/{SLOW}")
        if cells:
            out.append("Standard-cell pins listed over their limit: " + ", ".join(cells))
            listed = True
        out.append("")
    if not listed:
        out.append("No standard-cell pin is listed over its limit.")
    out += ["The largest standard-cell slew is in no report. The electrical check names as worst the",
            "first rows of max_slew.rpt."]
    return out + check_notes(report, "electrical")


# ==========================================================================
# Excerpt
# ==========================================================================

def main():
    parser = argparse.ArgumentParser(description="Report excerpts of one sign-off run")
    parser.add_argument("folder", type=pathlib.Path, help="sign-off output folder, e.g. build/signoff/full")
    parser.add_argument("title", help="run and revision, e.g. 'run r16, base revision teds_demod'")
    parser.add_argument("output", type=pathlib.Path)
    arguments = parser.parse_args()
    folder = arguments.folder

    try:
        report = json.loads(read(folder, "report.json"))
    except json.JSONDecodeError as error:
        fail(f"report.json cannot be read: {error}")
    for key in ("top", "verdict", "figures", "checks"):
        if key not in report:
            fail(f"report.json has no {key}")

    sections = [
        ("Worst setup and hold paths", "timing/MODE/CORNER/setup.rpt, hold.rpt; report.json", timing_section),
        ("Port interfaces", "timing/MODE/CORNER/sta.tsv, effective.sdc; report.json", port_section),
        ("Static IR drop", "ir/RAIL.log, ir/RAIL.voltage.csv; report.json", ir_section),
        ("Power at the workload", "power/power.log; report.json", power_section),
        ("DRC and LVS", "drc/main.log, drc/main.lyrdb, lvs/extract.log; report.json", drc_section),
        ("Transition and capacitance", f"timing/MODE/{SLOW}/max_slew.rpt, max_capacitance.rpt; report.json",
         electrical_section),
    ]
    text = [f"# Report excerpts of {arguments.title} (verdict {report['verdict']}), written by "
            f"scripts/signoff_excerpts.py from {folder}, to which the file names below are relative", ""]
    for number, (title, files, write) in enumerate(sections, 1):
        heading = f"{number}. {title} ({files})"
        text += [heading, "=" * len(heading), ""]

        # A row of another shape than expected ends the run like a missing report.
        try:
            text += write(folder, report)
        except (ValueError, IndexError, KeyError) as error:
            fail(f"section {number} ({files}) cannot be parsed: {error!r}")
    arguments.output.write_text("\n".join(text).rstrip() + "\n")
    print(f"signoff-excerpts: wrote {arguments.output} ({len(text)} lines)")


if __name__ == "__main__":
    main()
