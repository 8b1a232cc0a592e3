#!/usr/bin/env python3
"""SLVT share of the cells, and no 256x64 memory anywhere."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from tools import ROOT  # noqa: E402

SLVT_LIMIT = 32.0
PARTITION_COPIES = 4
CELL = re.compile(r"^\s*([A-Za-z_]\w*_ASAP7_75t_(SL|L|R|SRAM))\s+\S+\s*\(", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
WITHDRAWN = re.compile(r"\b\w*256x64\w*\b")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+",
                        help="LEVEL=FILE; with both levels the share is also taken over the whole block")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    args = parser.parse_args()
    misses = []

    # Withdrawn memory in the RTL, outside comments
    sources = sorted(os.path.join(folder, name) for folder, _, names in os.walk(args.rtl)
                     for name in names if name.endswith((".sv", ".v")))
    if not sources:
        misses.append("no RTL under %s" % args.rtl)
    for path in sources:
        with open(path) as handle:
            for name in WITHDRAWN.findall(strip_comments(handle.read())):
                misses.append("%s names %s" % (os.path.relpath(path, ROOT), name))
    print("RTL: %d files read for 256x64 references" % len(sources))

    counts = {}
    for item in args.netlists:
        level, _, path = item.partition("=")
        if not path or not os.path.exists(path):
            misses.append("%s: no such netlist" % item)
            continue
        with open(path) as handle:
            text = strip_comments(handle.read())
        for name in sorted(set(WITHDRAWN.findall(text))):
            misses.append("%s names %s" % (path, name))
        total = 0
        slvt = 0
        for master, flavour in CELL.findall(text):
            if PHYSICAL.match(master):
                continue
            total += 1
            if flavour == "SL":
                slvt += 1
        if total == 0:
            misses.append("%s has no kit cells" % path)
            continue
        counts[level] = (slvt, total)
        share = 100.0 * slvt / total
        print("%s: %d of %d cells SLVT (%.1f%%) in %s" % (level, slvt, total, share, path))
        if share > SLVT_LIMIT:
            misses.append("%s SLVT share %.1f%% is above %.0f%%" % (level, share, SLVT_LIMIT))

    if "pcdm_top" in counts and "pcdm_matcher" in counts:
        slvt = counts["pcdm_top"][0] + PARTITION_COPIES * counts["pcdm_matcher"][0]
        total = counts["pcdm_top"][1] + PARTITION_COPIES * counts["pcdm_matcher"][1]
        share = 100.0 * slvt / total
        print("whole block: %d of %d cells SLVT (%.1f%%)" % (slvt, total, share))
        if share > SLVT_LIMIT:
            misses.append("whole block SLVT share %.1f%% is above %.0f%%" % (share, SLVT_LIMIT))

    for miss in misses:
        print("MISS " + miss)
    print("check_cells %s: %d netlists, %d misses" % ("FAIL" if misses else "PASS", len(counts), len(misses)))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
