#!/usr/bin/env python3
# ==========================================================================
# power_breakdown_bad.py : instance power table with one line cut short
# ==========================================================================

import sys

source, target = sys.argv[1:3]
with open(source) as stream:
    lines = stream.readlines()
if len(lines) < 3:
    sys.exit(f"{source} holds fewer than two instances")

# The middle line loses its total column, as a table written by a session
# that stopped mid-line would.
middle = len(lines) // 2
lines[middle] = lines[middle].rstrip("\n").rsplit("\t", 1)[0] + "\n"
with open(target, "w") as stream:
    stream.writelines(lines)
print(f"cut line {middle + 1} of {source}")
