#!/usr/bin/env python3
"""Register difference between the 1.0 and the patched top synthesis."""

import re
import sys

FLOP = re.compile(r"^\s*(DFF\w+)\s+(\\\S+|\S+)\s*\(", re.M)


def registers(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit("DIFFERENCE FAIL: %s" % error)
    found = {}
    for match in FLOP.finditer(text):
        name = match.group(2).lstrip("\\")
        register, _, kind = name.partition("$")
        found[register] = (match.group(1), name, kind)
    if not found:
        sys.exit("DIFFERENCE FAIL: no flops in %s" % path)
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: inuse_difference.py RELEASED_SYNTH PATCHED_SYNTH OUT")
    released = registers(sys.argv[1])
    patched = registers(sys.argv[2])
    lines = []
    for register in sorted(set(patched) - set(released)):
        cell, name, _ = patched[register]
        lines.append("added %s %s" % (name, cell))
    for register in sorted(set(released) - set(patched)):
        lines.append("removed %s" % released[register][1])
    for register in sorted(set(released) & set(patched)):
        if released[register][2] != patched[register][2]:
            lines.append("recoded %s %s" % (released[register][1], patched[register][1]))
    with open(sys.argv[3], "w") as out:
        out.write("\n".join(lines) + "\n")
    counts = {kind: sum(line.startswith(kind) for line in lines) for kind in ("added", "removed", "recoded")}
    print("Difference: %d registers before, %d after; %d added, %d removed, %d recoded" % (
        len(released), len(patched), counts["added"], counts["removed"], counts["recoded"]))


if __name__ == "__main__":
    main()
