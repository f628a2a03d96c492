# ==========================================================================
# units.py : unit of every cell of the flat netlist
# ==========================================================================

import collections
import re

UNITS = ("u_grid_store", "u_anchor_est", "u_soft_remap", "u_mrc_eq", "u_pass_seq", "u_axi_regs")
CLOCK_GATES = ("u_aclk_gate", "u_pipe_gate")
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
PHYSICAL_MASTER = re.compile(r"__(tapvpwrvgnd|decap|fill|tap)_")
SYNTHESIS_NAME = re.compile(r"^_[0-9]+_$")
SCAN_PINS = {"SCD", "SCE"}


def is_physical(master):
    return master.getType() in PHYSICAL_TYPES or PHYSICAL_MASTER.search(master.getName()) is not None


def prefix_of(name):
    return name.split(".", 1)[0] if "." in name else None


def unit_of(inst):
    prefix = prefix_of(inst.getName())
    return prefix if prefix in UNITS else "other"


class Assignment:
    def __init__(self):
        self.category = {}
        self.origin = {}
        self.macros = []
        self.untraced = 0


# ==========================================================================
# Categories from names and clock nets
# ==========================================================================

# Synthesis keeps the unit prefix on registers, macros and tie cells only.
# Its logic cells are named _N_ and get the unit of the registers they feed.
# category maps the id of every standard cell but taps, decaps and fillers
# to a unit, "clock", "added" or "other". origin maps each traced cell to the
# unit register or macro that it was reached from.
def assign(block):
    result = Assignment()
    category = result.category
    drivers = collections.defaultdict(list)
    logic = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        if master.isBlock():
            result.macros.append(inst)
            continue
        if is_physical(master):
            continue

        outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal()]
        for net in outputs:
            if net is not None:
                drivers[net.getId()].append(inst)
        prefix = prefix_of(name)
        if prefix in CLOCK_GATES or any(net is not None and net.getSigType() == "CLOCK" for net in outputs):
            category[inst.getId()] = "clock"
        elif prefix is not None:
            category[inst.getId()] = prefix if prefix in UNITS else "other"
        elif SYNTHESIS_NAME.match(name):
            category[inst.getId()] = None
            logic.append(inst)
        else:
            category[inst.getId()] = "added"

    if not category:
        return result

    # Unit of synthesis logic, by fan-in from unit registers
    # Breadth first from every unit cell back through data inputs, so shared
    # logic goes to the nearest register. Buffers added by the flow are passed
    # through but keep their own category.
    origin = result.origin
    queue = collections.deque()
    for inst in block.getInsts():
        if category.get(inst.getId()) in UNITS:
            origin[inst.getId()] = inst
            queue.append(inst)
    for inst in result.macros:
        if prefix_of(inst.getName()) in UNITS:
            origin[inst.getId()] = inst
            queue.append(inst)

    while queue:
        inst = queue.popleft()
        seed = origin[inst.getId()]
        for iterm in inst.getITerms():
            if not iterm.isInputSignal() or iterm.getMTerm().getName() in SCAN_PINS:
                continue
            if iterm.getMTerm().getSigType() == "CLOCK":
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != "SIGNAL":
                continue
            for driver in drivers.get(net.getId(), ()):
                identifier = driver.getId()
                if identifier in origin or category.get(identifier, "skip") not in (None, "added"):
                    continue
                origin[identifier] = seed
                queue.append(driver)

    for inst in logic:
        seed = origin.get(inst.getId())
        if seed is None:
            result.untraced += 1
        category[inst.getId()] = unit_of(seed) if seed is not None else "other"
    return result
