#!/usr/bin/env python3
# ==========================================================================
# scan_shift_bad.py : netlist copy with two scan inputs swapped
# ==========================================================================

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# The first and the last scan flop of the netlist trade their SCD nets,
# which cuts at least one chain and loops or crosses another.
flops = list(re.finditer(r"^\s*sky130_fd_sc_hd__s\w*df\w*\s+\S+\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL))
if len(flops) < 2:
    sys.exit(f"{source} holds fewer than two scan flops")
first, last = flops[0], flops[-1]
first_net = re.search(r"\.SCD\(([^)]*)\)", first.group(1))
last_net = re.search(r"\.SCD\(([^)]*)\)", last.group(1))
if first_net is None or last_net is None or first_net.group(1) == last_net.group(1):
    sys.exit("no pair of scan flops with different SCD nets")

def swap(flop, net):
    pins = flop.group(0)
    return re.sub(r"\.SCD\([^)]*\)", lambda match: f".SCD({net})", pins, count=1)

text = (text[:first.start()] + swap(first, last_net.group(1)) + text[first.end():last.start()]
        + swap(last, first_net.group(1)) + text[last.end():])
open(target, "w").write(text)
print(f"swapped SCD {first_net.group(1).strip()} and {last_net.group(1).strip()}")
