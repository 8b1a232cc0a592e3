#!/usr/bin/env python3
"""Deliberately broken copy of a partition netlist for the scan shift check.

The middle flop of chain 3 gets its D and SE connections swapped, which only
the simulation sees, and the middle flops of chains 5 and 6 swap their scan
inputs, which crosses the two chains.
"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../scripts"))
import netlist  # noqa: E402
import scan_shift  # noqa: E402
from tools import cell_models  # noqa: E402


def statement(text, name):
    """Start and end of the instance statement of a cell."""
    written = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name
    match = re.search(r"\s" + re.escape(written) + r"\s*\(", text)
    if not match:
        sys.exit("scan_fault: no instance %s" % name)
    return match.start(), text.index(";", match.end())


def pins(body):
    return {m.group(1): m for m in re.finditer(r"\.(\w+)\(([^()]*)\)", body)}


def main():
    source, target = sys.argv[1], sys.argv[2]
    cells = cell_models(os.path.dirname(os.path.abspath(target)))
    modules = netlist.read([source])
    outputs = netlist.directions(netlist.read([cells]))
    design = scan_shift.Design(modules, outputs)
    (level,) = [name for name in modules]
    middle = {}
    for chain in (3, 5, 6):
        flops, _ = design.trace(level, chain, {})
        middle[chain] = flops[len(flops) // 2]

    with open(source) as handle:
        text = handle.read()

    start, end = statement(text, middle[3])
    body = text[start:end]
    found = pins(body)
    d_net, se_net = found["D"].group(2), found["SE"].group(2)
    body = body.replace(found["D"].group(0), ".D(@SE@)").replace(found["SE"].group(0), ".SE(@D@)")
    body = body.replace("@SE@", se_net).replace("@D@", d_net)
    text = text[:start] + body + text[end:]

    first, second = sorted((statement(text, middle[5]), statement(text, middle[6])))
    first_body = text[first[0]:first[1]]
    second_body = text[second[0]:second[1]]
    first_si = pins(first_body)["SI"]
    second_si = pins(second_body)["SI"]
    first_body = first_body.replace(first_si.group(0), second_si.group(0))
    second_body = second_body.replace(second_si.group(0), first_si.group(0))
    text = text[:first[0]] + first_body + text[first[1]:second[0]] + second_body + text[second[1]:]

    with open(target, "w") as handle:
        handle.write(text)
    print("scan_fault: D and SE swapped on %s, scan inputs of %s and %s swapped" % (middle[3], middle[5], middle[6]))


if __name__ == "__main__":
    main()
