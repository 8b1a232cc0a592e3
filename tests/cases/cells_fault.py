#!/usr/bin/env python3
"""Deliberately bad copy of a netlist for the cell check: every second
logic cell renamed to its SLVT twin, and the first SRAM to the withdrawn
256x64 macro."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
count = 0


def flavour(match):
    global count
    count += 1
    if count % 2 or match.group(1).startswith(("TAPCELL", "FILLER", "DECAP")):
        return match.group(0)
    return match.group(1) + "_ASAP7_75t_SL" + match.group(3)


text = re.sub(r"^(\s*[A-Za-z_]\w*?)_ASAP7_75t_(L|R)(\s+\S+\s*\()", flavour, text, flags=re.M)
text, swapped = re.subn(r"^(\s*)fakeram7_128x64(\s)", r"\1fakeram7_256x64\2", text, count=1, flags=re.M)
if count == 0 or swapped != 1:
    sys.exit("cells_fault: %s has no kit cells or no SRAM" % source)
with open(target, "w") as handle:
    handle.write(text)
