# ==========================================================================
# power_breakdown.py : sign-off power by unit, macro port and register
# ==========================================================================
# Run as: openroad -python -no_splash scripts/power_breakdown.py --db FILE --power FILE
#             --activity FILE --report FILE --out DIR [--config FILE] [--liberty FILE]

import argparse
import collections
import json
import os
import re
import tomllib

import odb

import units

REPOSITORY        = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM_LIBERTY      = "/opt/pdk/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
TOLERANCE         = 0.001
GATE_MIN_FLOPS    = 32
GATE_MAX_LOAD     = 0.25
TOP_BANKS         = 20

ROWS              = units.UNITS + ("clock", "added", "other")
ROW_LABELS        = {"clock": "clock tree", "added": "flow-added", "other": "other"}
GROUPS            = ("sequential", "combinational", "clock", "macro")
FLOP_MASTER       = re.compile(r"__(s?e?df[a-z]+|dl[xr][a-z]+)_[0-9]+$")
CLOCK_GATE_MASTER = re.compile(r"__s?dlclkp_[0-9]+$")
HOLD_MUX_MASTER   = re.compile(r"__mux2_[0-9]+$")
ACTIVITY_LINE     = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ENERGY_SCALE      = {"pF": 1e-12, "fF": 1e-15, "nF": 1e-9}
VOLTAGE_SCALE     = {"V": 1.0, "mV": 1e-3}


# openroad -python prints a traceback for sys.exit, so leave through os._exit
def fail(message):
    print(f"FAIL power-breakdown: {message}", flush=True)
    os._exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def milliwatts(watts):
    return 1e3 * watts


parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--power", required=True)
parser.add_argument("--activity", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--config", default=os.path.join(REPOSITORY, "signoff", "teds_demod.toml"))
parser.add_argument("--liberty", default=SRAM_LIBERTY)
args = parser.parse_args()

for path in (args.db, args.power, args.activity, args.report, args.config, args.liberty):
    if not os.access(path, os.R_OK):
        fail(f"no file {path}")


# ==========================================================================
# Sign-off figures and the configured macro power
# ==========================================================================

try:
    with open(args.report) as stream:
        figures = json.load(stream)["figures"]
except (ValueError, KeyError) as error:
    fail(f"{args.report} is not a sign-off report ({error})")
needed = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
          "macro_power_mw", "workload_ns")
missing = [key for key in needed if not isinstance(figures.get(key), (int, float))]
if missing:
    fail(f"{args.report} has no figure {', '.join(missing)}")

# The configuration adds a fixed power to each macro instance after the
# instance table is written, so the table sums to less than power_mw.
macro_adder_mw = {}
configs = [args.config]
while configs:
    path = configs.pop(0)
    try:
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path} ({error})")
    include = config.get("include")
    if include:
        configs.append(os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(path))), include))
    for master, value in config.get("power", {}).get("macro_mw", {}).items():
        macro_adder_mw.setdefault(master, float(value))


# ==========================================================================
# Instance power
# ==========================================================================

power = {}
with open(args.power) as stream:
    header = stream.readline().rstrip("\n").split("\t")
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{args.power} line 1 is not the instance table header")
    for number, line in enumerate(stream, start=2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"{args.power} line {number} is not parsed: {line.strip()[:80]}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{args.power} line {number} is not parsed: {line.strip()[:80]}")
        if fields[0] in power:
            fail(f"{args.power} line {number} repeats instance {fields[0]}")
        power[fields[0]] = (fields[1], *values)
if not power:
    fail(f"{args.power} lists no instance")


# ==========================================================================
# Pin activity
# ==========================================================================

# The file ends with the Tcl that applies the table, which is not data.
activity = {}
with open(args.activity) as stream:
    for number, line in enumerate(stream, start=1):
        line = line.rstrip("\n")
        if line.startswith("foreach "):
            break
        if not line.strip():
            continue
        match = ACTIVITY_LINE.match(line)
        if match is None:
            fail(f"{args.activity} line {number} is not parsed: {line[:80]}")
        try:
            density, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            fail(f"{args.activity} line {number} is not parsed: {line[:80]}")
        if density < 0.0 or not 0.0 <= duty <= 1.0:
            fail(f"{args.activity} line {number} has activity out of range: {line[:80]}")
        activity[unescape(match.group(1))] = (density, duty)
if "clk" not in activity:
    fail(f"{args.activity} has no activity for the clk port")


def pin_activity(inst_name, pin):
    key = f"{inst_name}.{pin}"
    if key not in activity:
        fail(f"{args.activity} has no activity for {key}")
    return activity[key]


# A run of the power check alone reports no period, so the clock period
# comes from the clk port's own activity, two transitions a cycle.
clk_density = activity["clk"][0]
if clk_density <= 0.0:
    fail(f"{args.activity} gives the clk port no transitions")
clk_edges = clk_density / 2
clk_period_ns = 1e9 / clk_edges
if isinstance(figures.get("period_clk_ns"), (int, float)) and \
        abs(figures["period_clk_ns"] - clk_period_ns) > 0.01 * figures["period_clk_ns"]:
    fail(f"{args.report} gives clk a period of {figures['period_clk_ns']} ns, its activity {clk_period_ns:.3f} ns")
workload_cycles = figures["workload_ns"] / clk_period_ns


# ==========================================================================
# SRAM clock pin energy
# ==========================================================================

def liberty_groups(text, head):
    groups = []
    start = text.find(head)
    while start >= 0:
        brace = text.find("{", start)
        if brace < 0:
            break
        depth = 0
        for index in range(brace, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
        groups.append(text[start:index + 1])
        start = text.find(head, index)
    return groups


with open(args.liberty) as stream:
    liberty = stream.read()
capacitance_unit = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", liberty)
voltage_unit = re.search(r'voltage_unit\s*:\s*"([0-9.]+)(\w+)"', liberty)
if capacitance_unit is None or voltage_unit is None or capacitance_unit.group(2) not in ENERGY_SCALE \
        or voltage_unit.group(2) not in VOLTAGE_SCALE:
    fail(f"{args.liberty} has no capacitance or voltage unit")
energy_unit = (float(capacitance_unit.group(1)) * ENERGY_SCALE[capacitance_unit.group(2)]
               * (float(voltage_unit.group(1)) * VOLTAGE_SCALE[voltage_unit.group(2)]) ** 2)

# Every when condition of a clock pin must charge the same energy, or the
# per-port split would need the joint state of csb and web.
edge_energy = {}
edge_conditions = {}
for pin in ("clk0", "clk1"):
    pins = liberty_groups(liberty, f"pin({pin})")
    if len(pins) != 1:
        fail(f"{args.liberty} has {len(pins)} groups for pin {pin}")
    arcs = liberty_groups(pins[0], "internal_power")
    if not arcs:
        fail(f"{args.liberty} pin {pin} has no internal_power group")
    energies = set()
    for arc in arcs:
        for kind in ("rise_power", "fall_power"):
            value = re.search(kind + r'\s*\(\s*\w*\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"\s*\)\s*;\s*\}', arc)
            if value is None:
                fail(f"{args.liberty} pin {pin} has an internal_power group without a scalar {kind}")
            energies.add(float(value.group(1)))
    if len(energies) != 1:
        fail(f"{args.liberty} pin {pin} charges {len(energies)} different energies per edge")
    edge_energy[pin] = energies.pop() * energy_unit
    edge_conditions[pin] = len(arcs)
other_arcs = len(liberty_groups(liberty, "internal_power")) - sum(edge_conditions.values())


# ==========================================================================
# Database and unit of every cell
# ==========================================================================

database = odb.dbDatabase.create()
odb.read_db(database, args.db)
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    fail(f"{args.db} holds no block")
block = chip.getBlock()

instances = {}
for inst in block.getInsts():
    instances[unescape(inst.getName())] = inst
lacking = [name for name in power if name not in instances]
if lacking:
    fail(f"{args.db} lacks instance {lacking[0]} of {args.power}"
         + (f" and {len(lacking) - 1} more" if len(lacking) > 1 else ""))
unlisted = [name for name in instances if name not in power]
if unlisted:
    fail(f"{args.power} lacks instance {unlisted[0]} of {args.db}"
         + (f" and {len(unlisted) - 1} more" if len(unlisted) > 1 else ""))

assignment = units.assign(block)
if not assignment.category:
    fail(f"{args.db} holds no standard cells")


def row_of(inst):
    if inst.getMaster().isBlock():
        return units.unit_of(inst)
    return assignment.category.get(inst.getId(), "other")


def output_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal()]


def group_of(inst):
    master = inst.getMaster()
    if master.isBlock():
        return "macro"
    if CLOCK_GATE_MASTER.search(master.getName()):
        return "clock"
    nets = output_nets(inst)
    if nets and all(net is not None and net.getSigType() == "CLOCK" for net in nets):
        return "clock"
    if FLOP_MASTER.search(master.getName()):
        return "sequential"
    return "combinational"


# ==========================================================================
# Power by unit and group
# ==========================================================================

table_power = collections.defaultdict(float)
group_of_inst = {}
macro_count = collections.Counter()
for name, inst in instances.items():
    group = group_of(inst)
    group_of_inst[inst.getId()] = group
    table_power[(row_of(inst), group)] += power[name][4]
    if group == "macro":
        macro_count[inst.getMaster().getName()] += 1

unconfigured = [master for master in macro_count if master not in macro_adder_mw]
adder_mw = sum(macro_adder_mw.get(master, 0.0) * count for master, count in macro_count.items())
table_mw = milliwatts(sum(record[4] for record in power.values()))
expected_mw = figures["power_mw"] - adder_mw
mismatch = abs(table_mw - expected_mw) / figures["power_mw"]
if mismatch > TOLERANCE:
    fail(f"{args.power} sums to {table_mw:.3f} mW, but power_mw less the macro adder is {expected_mw:.3f} mW "
         f"({100 * mismatch:.2f}% apart, at most {100 * TOLERANCE:.1f}%)")


# ==========================================================================
# Clock source of a clock pin
# ==========================================================================

# Back from the pin's net through single-input cells (buffers, inverters,
# delay cells) to a clock gate or a block port.
source_of_net = {}


def clock_source(net):
    visited = []
    while True:
        if net is None:
            fail(f"clock trace from {visited[0].getName() if visited else 'a pin'} reaches an unconnected pin")
        if net.getId() in source_of_net:
            source = source_of_net[net.getId()]
            break
        visited.append(net)
        if len(visited) > 200:
            fail(f"clock trace from {visited[0].getName()} does not end")
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            source = ports[0].getName()
            break
        driver = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(driver) != 1:
            fail(f"clock net {net.getName()} has {len(driver)} drivers")
        inst = driver[0].getInst()
        prefix = units.prefix_of(inst.getName())
        if prefix in units.CLOCK_GATES:
            source = prefix
            break
        # The tree stage copies a gate for each cluster as NAME_clone_N, and
        # the route repair stage splits a copy as NAME_split: all count as
        # the gate itself.
        if CLOCK_GATE_MASTER.search(inst.getMaster().getName()):
            source = re.sub(r"(_clone_[0-9]+)?(_split)*$", "", unescape(inst.getName()))
            source = re.sub(r"\.u_cell$", "", source)
            break
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1:
            fail(f"clock trace from {visited[0].getName()} stops at {unescape(inst.getName())} "
                 f"({inst.getMaster().getName()}), which is no buffer or clock gate")
        net = inputs[0].getNet()
    for passed in visited:
        source_of_net[passed.getId()] = source
    return source


def iterm_of(inst, pin):
    for iterm in inst.getITerms():
        if iterm.getMTerm().getName() == pin:
            return iterm
    return None


# ==========================================================================
# Macro ports
# ==========================================================================

port_rows = []
macro_rows = []
for inst in sorted(assignment.macros, key=lambda inst: inst.getName()):
    name = unescape(inst.getName())
    cell, internal, switching, leakage, total = power[name]
    liberty_internal = 0.0
    for port in ("0", "1"):
        density, _ = pin_activity(name, f"clk{port}")
        _, select_duty = pin_activity(name, f"csb{port}")
        port_power = edge_energy[f"clk{port}"] * density
        liberty_internal += port_power
        selected = 1.0 - select_duty
        clock = iterm_of(inst, f"clk{port}")
        source = clock_source(clock.getNet()) if density > 0.0 else "tied"
        port_rows.append((name, port, source, density, density / clk_density,
                          milliwatts(port_power), selected, milliwatts(port_power * (1.0 - selected))))
    if abs(liberty_internal - internal) > TOLERANCE * internal:
        fail(f"{name} internal power {milliwatts(internal):.3f} mW is not the clock pins' Liberty energy "
             f"times their activity ({milliwatts(liberty_internal):.3f} mW)")
    adder = macro_adder_mw.get(cell, 0.0)
    macro_rows.append((name, milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                       milliwatts(total), adder, milliwatts(total) + adder))


# ==========================================================================
# Register banks
# ==========================================================================

def bank_name(name):
    base = name.split("$", 1)[0]
    return re.sub(r"\[[0-9]+\]$", "", base)


def driver_of(net):
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


# Load share of one flop: the duty of its DE pin, or of the select of a hold
# mux on its D pin. A flop with neither loads every cycle. Where its own Q
# feeds the gate that drives D, an enable may be folded into logic, which
# is shown as "logic" but still counted as loading every cycle.
def load_of(inst, name):
    master = inst.getMaster()
    if master.findMTerm("DE") is not None:
        return "DE", pin_activity(name, "DE")[1]
    outputs = {iterm.getNet().getId() for iterm in inst.getITerms()
               if iterm.isOutputSignal() and iterm.getNet() is not None}
    data = iterm_of(inst, "D")
    driver = driver_of(data.getNet() if data is not None else None)
    if driver is None:
        return "none", 1.0
    held = {}
    for iterm in driver.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None and iterm.getNet().getId() in outputs:
            held[iterm.getMTerm().getName()] = True
    if HOLD_MUX_MASTER.search(driver.getMaster().getName()) and ("A0" in held) != ("A1" in held):
        _, select_duty = pin_activity(unescape(driver.getName()), "S")
        return "mux", select_duty if "A0" in held else 1.0 - select_duty
    return ("logic" if held else "none"), 1.0


Bank = collections.namedtuple("Bank", "name unit flops sources enables load toggle clock_on "
                                      "power internal logic saving candidate")

bank_flops = collections.defaultdict(list)
for name, inst in instances.items():
    if group_of_inst[inst.getId()] == "sequential":
        bank_flops[bank_name(name)].append((name, inst))

# Logic goes to the bank of the register that the fan-in trace reached it from.
logic_of_bank = collections.defaultdict(float)
for name, inst in instances.items():
    seed = assignment.origin.get(inst.getId())
    if seed is None or seed.getId() == inst.getId() or group_of_inst[inst.getId()] != "combinational":
        continue
    if assignment.category.get(inst.getId()) not in units.UNITS:
        continue
    if group_of_inst.get(seed.getId()) == "sequential":
        logic_of_bank[bank_name(unescape(seed.getName()))] += power[name][4]

banks = []
for bank, flops in bank_flops.items():
    sources = collections.Counter()
    enables = collections.Counter()
    load = toggle = clock_on = bank_power = bank_internal = 0.0
    for name, inst in flops:
        clock = iterm_of(inst, "CLK")
        if clock is None:
            fail(f"flop {name} has no CLK pin")
        sources[clock_source(clock.getNet())] += 1
        kind, share = load_of(inst, name)
        enables[kind] += 1
        load += share
        true_output = iterm_of(inst, "Q")
        output = "Q" if true_output is not None and true_output.getNet() is not None else "Q_N"
        toggle += pin_activity(name, output)[0] / clk_edges
        clock_on += pin_activity(name, "CLK")[0] / clk_density
        bank_power += power[name][4]
        bank_internal += power[name][1]
    count = len(flops)
    load, toggle, clock_on = load / count, toggle / count, clock_on / count

    # Internal power falls with the share of running edges that the gate
    # removes. Behind u_pipe_gate that is a share of the edges that pass it.
    kept = min(1.0, load / clock_on) if clock_on > 0.0 else 1.0
    saving = bank_internal * (1.0 - kept)
    candidate = count >= GATE_MIN_FLOPS and load <= GATE_MAX_LOAD
    unit = collections.Counter(row_of(inst) for _, inst in flops).most_common(1)[0][0]
    banks.append(Bank(bank, unit, count, sources, enables, load, toggle, clock_on,
                      milliwatts(bank_power), milliwatts(bank_internal), milliwatts(logic_of_bank[bank]),
                      milliwatts(saving), candidate))
banks.sort(key=lambda bank: (-bank.power, bank.name))

by_source = collections.defaultdict(lambda: [0, 0.0, 0.0])
for name, inst in instances.items():
    if group_of_inst[inst.getId()] == "sequential":
        entry = by_source[(row_of(inst), clock_source(iterm_of(inst, "CLK").getNet()))]
        entry[0] += 1
        entry[1] += milliwatts(power[name][4])
        entry[2] += milliwatts(power[name][1])


# ==========================================================================
# Breakdown file
# ==========================================================================

def table(header, rows):
    cells = [header] + [[value if isinstance(value, str) else f"{value}" for value in row] for row in rows]
    numeric = [all(re.match(r"^-?[0-9.]+(e[-+][0-9]+)?%?$", row[column]) or row[column] == ""
                   for row in cells[1:]) for column in range(len(header))]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    lines = []
    for index, row in enumerate(cells):
        text = "  ".join(row[column].rjust(widths[column]) if numeric[column] else row[column].ljust(widths[column])
                         for column in range(len(header)))
        lines.append(text.rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines) + "\n"


def join_counts(counter):
    if len(counter) == 1:
        return next(iter(counter))
    return " ".join(f"{key}:{count}" for key, count in counter.most_common())


def share(value):
    return f"{value:.3f}"


def mw(value):
    return f"{round(value, 3) + 0.0:.3f}"


def names(items):
    items = list(items)
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


report = []
report.append("Power breakdown of teds_demod\n\n")
report.append(table(["input", "file"], [
    ["database", args.db],
    ["instance power", args.power],
    ["activity", args.activity],
    ["report", args.report],
    ["SRAM Liberty", args.liberty],
]))
report.append(f"\nThe workload lasts {figures['workload_ns']:.0f} ns, which is {workload_cycles:.1f} cycles of clk at "
              f"{clk_period_ns:.3f} ns. The clk port toggles {clk_density:.6g} times a second, "
              f"so a flop on the free clock sees {clk_edges:.6g} rising edges a second.\n")

# Power by unit
report.append("\n1. Power by unit\n\n")
report.append("Every leaf instance of the instance table is counted once, in mW. Units follow the fan-in "
              "assignment of the layout pictures. The clock tree row holds clock buffers and both clock "
              "gates with their clones. The flow-added row holds the buffers and antenna diodes that the flow "
              "inserted outside the clock tree. The other row holds the reset synchronizers, untraced logic, "
              "and the tap, decap and filler cells.\n\n")
rows = []
for row in ROWS:
    values = [table_power[(row, group)] for group in GROUPS]
    rows.append([ROW_LABELS.get(row, row)] + [mw(milliwatts(value)) for value in values]
                + [mw(milliwatts(sum(values)))])
totals = [milliwatts(sum(table_power[(row, group)] for row in ROWS)) for group in GROUPS]
rows.append(["total"] + [mw(value) for value in totals] + [mw(sum(totals))])
report.append(table(["unit"] + list(GROUPS) + ["total"], rows))

top_level = [name for name, inst in instances.items()
             if group_of_inst[inst.getId()] == "sequential" and row_of(inst) == "added"]
if top_level:
    report.append(f"\nThe top-level registers {names(bank_name(name) for name in top_level)} carry no unit "
                  f"prefix and are counted in the flow-added row, as in the layout pictures.\n")

report.append("\nThe total is the sign-off power less the fixed power that the configuration adds to each macro.\n\n")
adder_text = ", ".join(f"{count} x {macro_adder_mw.get(master, 0.0):g} mW ({master})"
                       for master, count in sorted(macro_count.items()))
report.append(table(["figure", "mW"], [
    ["report.json power_mw", mw(figures["power_mw"])],
    [f"configured macro power, {adder_text}", mw(adder_mw)],
    ["expected instance sum", mw(expected_mw)],
    ["instance table sum", mw(table_mw)],
    ["difference", f"{table_mw - expected_mw:.6f}"],
]))
if unconfigured:
    report.append(f"\nNo fixed power is configured for {', '.join(unconfigured)}.\n")

report.append("\nThe groups are compared with the figures of report.json below, where the macro figure "
              "holds the configured power too.\n\n")
reported = {
    "sequential": figures["sequential_power_mw"],
    "combinational": figures["combinational_power_mw"],
    "clock": figures["clock_power_mw"],
    "macro": figures["macro_power_mw"] - adder_mw,
}
report.append(table(["group", "breakdown mW", "report.json mW", "difference mW"], [
    [group, mw(value), mw(reported[group]), mw(value - reported[group])]
    for group, value in zip(GROUPS, totals)
]))

# Macro ports
report.append("\n2. Macros and their ports\n\n")
energy_text = " and ".join(f"{edge_energy[pin] * 1e12:.4f} pJ on {pin} under each of its {edge_conditions[pin]} "
                          f"conditions" for pin in ("clk0", "clk1"))
other_text = "no other pin has" if other_arcs == 0 else f"{other_arcs} other groups hold"
report.append(f"The SRAM Liberty view charges one energy per clock edge, rising or falling, whatever csb and web "
              f"are ({energy_text}), and {other_text} internal power. A port's internal power is therefore "
              f"that energy times its clock pin's transitions a second, whether the port is selected "
              f"or not. The selected share is the time share in which csb is low. The idle column is the port's "
              f"power in the remaining edges, which a gate that stops the clock while the port is deselected "
              f"could save at most.\n\n")
report.append(table(["macro", "port", "clock", "transitions/s", "clock on", "internal mW", "selected", "idle mW"], [
    [name, port, source, f"{density:.6g}", share(running), mw(port_power), share(selected), mw(idle)]
    for name, port, source, density, running, port_power, selected, idle in port_rows
]))
report.append("\nThe macro totals are the instance table's. Switching power is the load of the read data "
              "outputs, and is not split by port.\n\n")
rows = [[name, mw(internal), mw(switching), mw(leakage), mw(total), mw(adder), mw(signed)]
        for name, internal, switching, leakage, total, adder, signed in macro_rows]
rows.append(["total"] + [mw(sum(row[column] for row in macro_rows)) for column in range(1, 7)])
report.append(table(["macro", "internal", "switching", "leakage", "Liberty total", "configured", "sign-off"], rows))
idle_total = sum(row[7] for row in port_rows)
report.append(f"\nThe clocked ports draw {mw(sum(row[5] for row in port_rows))} mW, of which {mw(idle_total)} mW "
              f"falls in deselected edges.\n")

# Register banks
report.append("\n3. Register banks\n\n")
report.append(f"A bank is a register name without its last bit index. Power is the bank's flops only, in mW, and "
              f"logic is the combinational power that the fan-in trace gives to the bank. The clock is the gate or "
              f"port that the CLK pins are traced back to. The enable column says how the load share was read: "
              f"DE is the duty of the enable pin, mux the duty of a hold mux select, none a flop that loads every "
              f"cycle, and logic a flop that loads every cycle while its own output feeds the gate that drives D. "
              f"Toggle is the Q transitions per rising edge of clk, and clock on the share of clk's edges that reach "
              f"the CLK pins. Shares are bank means.\n\n"
              f"Banks marked gate have at least {GATE_MIN_FLOPS} flops that load in at most one cycle in "
              f"{1 / GATE_MAX_LOAD:.0f}. Their saving is an estimate, the flops' internal power times the share of "
              f"running clock edges that a gate would remove (one less the load share, taken of the edges that "
              f"pass u_pipe_gate for banks behind it). It overstates the saving because the internal power also "
              f"holds the D and Q pins' share, and it leaves out the clock tree's own power.\n\n")


def bank_row(bank):
    return [bank.name, bank.unit, f"{bank.flops}", join_counts(bank.sources), join_counts(bank.enables),
            share(bank.load), share(bank.toggle), share(bank.clock_on), mw(bank.power), mw(bank.internal),
            mw(bank.logic), "gate" if bank.candidate else "", mw(bank.saving) if bank.candidate else ""]


report.append("The flops of each unit are split by the source of their clock in the table below.\n\n")
source_rows = []
for (row, source), (count, flop_power, flop_internal) in sorted(by_source.items(),
                                                                key=lambda item: (ROWS.index(item[0][0]), item[0][1])):
    source_rows.append([ROW_LABELS.get(row, row), source, f"{count}", mw(flop_power), mw(flop_internal)])
report.append(table(["unit", "clock", "flops", "power", "internal"], source_rows))
report.append("\nThe banks follow, sorted by power.\n\n")

bank_header = ["bank", "unit", "flops", "clock", "enable", "load", "toggle", "clock on",
               "power", "internal", "logic", "mark", "saving"]
report.append(table(bank_header, [bank_row(bank) for bank in banks]))
candidates = [bank for bank in banks if bank.candidate]
report.append(f"\n{len(banks)} banks hold {sum(bank.flops for bank in banks)} flops. {len(candidates)} banks with "
              f"{sum(bank.flops for bank in candidates)} flops meet the gate criterion, with an estimated saving of "
              f"{mw(sum(bank.saving for bank in candidates))} mW. They are listed below.\n\n")
report.append(table(["bank", "unit", "flops", "clock", "load", "internal", "saving"], [
    [bank.name, bank.unit, f"{bank.flops}", join_counts(bank.sources), share(bank.load), mw(bank.internal),
     mw(bank.saving)] for bank in candidates
]))

# Without an enable in the netlist a bank counts as loading every cycle, but
# its output may change rarely. Such banks need an enable in the RTL first.
quiet = [bank for bank in banks if bank.flops >= GATE_MIN_FLOPS and bank.load > GATE_MAX_LOAD
         and bank.toggle <= GATE_MAX_LOAD]
report.append(f"\n{len(quiet)} further banks of at least {GATE_MIN_FLOPS} flops load in more than one cycle in "
              f"{1 / GATE_MAX_LOAD:.0f}, while their outputs change in at most one. A gate would pay there only "
              f"after an enable is added in the RTL, and the toggle share is the lowest load share that such an "
              f"enable could reach.\n\n")
report.append(table(["bank", "unit", "flops", "clock", "enable", "load", "toggle", "internal"], [
    [bank.name, bank.unit, f"{bank.flops}", join_counts(bank.sources), join_counts(bank.enables),
     share(bank.load), share(bank.toggle), mw(bank.internal)] for bank in quiet
]))

# Summary
report.append("\n4. Summary\n\n")
core_mw = sum(totals)
report.append(f"The instance table sums to {mw(core_mw)} mW, and the sign-off figure of {mw(figures['power_mw'])} mW "
              f"adds {mw(adder_mw)} mW of configured macro power.\n\n")
rows = [[group, mw(value), f"{100 * value / core_mw:.1f}"] for group, value in zip(GROUPS, totals)]
rows.append(["configured macro power", mw(adder_mw), ""])
rows.append(["sign-off total", mw(core_mw + adder_mw), ""])
report.append(table(["group", "mW", "% of table"], rows))
report.append(f"\nThe {TOP_BANKS} banks of highest power follow.\n\n")
report.append(table(bank_header, [bank_row(bank) for bank in banks[:TOP_BANKS]]))

os.makedirs(args.out, exist_ok=True)
output = os.path.join(args.out, "breakdown.txt")
with open(output, "w") as stream:
    stream.write("".join(report))

print(f"database           {args.db}")
print(f"instances          {len(power):8d}")
print(f"pins with activity {len(activity):8d}")
print(f"instance sum       {table_mw:12.3f} mW")
print(f"configured macros  {adder_mw:12.3f} mW")
print(f"power_mw           {figures['power_mw']:12.3f} mW")
print(f"banks              {len(banks):8d}")
print(f"gate candidates    {len(candidates):8d}")
print(f"PASS power-breakdown: {output} written, instance sum within {100 * mismatch:.4f}% of power_mw "
      f"less the configured macro power", flush=True)
os._exit(0)
