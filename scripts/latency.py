#!/usr/bin/env python3
"""Output buffer read to out_data latency of the RTL, and the latency of
the first block after a core reset against the specification, in Verilator."""

import argparse
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from tools import ROOT, ToolError, run  # noqa: E402

SPEC = os.path.join(ROOT, "doc/spec.rst")
BLOCK_LINE = re.compile(r"^BLOCK LATENCY codebook (\d+) \((\d+) bits\): first out_data beat (-?\d+) cycles "
                        r"after the first input beat, specified (\d+)$", flags=re.M)


def specified_block_latency():
    """Cycles by block length from the total row of the specification's
    Block latency table."""
    with open(SPEC) as handle:
        lines = handle.read().splitlines()
    try:
        start = lines.index("Block latency")
    except ValueError:
        raise ToolError("%s has no section Block latency" % SPEC)
    if not lines[start + 1].startswith("~~~"):
        raise ToolError("Block latency in %s is not a subsection" % SPEC)
    columns = None
    for line in lines[start + 2:]:
        if line.startswith("~~~") or line.startswith("---"):
            break
        header = re.match(r"^stage\b.*?\s(\d+) bits\s+(\d+) bits\s*$", line)
        if header:
            columns = [int(header.group(1)), int(header.group(2))]
        total = re.match(r"^total\s+(\d+)\s+(\d+)\s*$", line)
        if total and columns:
            return {columns[0]: int(total.group(1)), columns[1]: int(total.group(2))}
    raise ToolError("the Block latency section of %s has no table with a total row" % SPEC)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--replace", action="append", default=[],
                        help="RTL=FILE, a file that stands in for an RTL file")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/own/latency"))
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    started = time.time()
    specified = specified_block_latency()
    os.makedirs(args.work, exist_ok=True)

    files = []
    for level in ("pcdm_matcher", "pcdm_top"):
        with open(os.path.join(ROOT, "designs/%s.json" % level)) as handle:
            files += json.load(handle)["files"]
    files = list(dict.fromkeys(files))
    for replacement in args.replace:
        original, _, stand_in = replacement.partition("=")
        if original not in files or not os.path.exists(stand_in):
            raise ToolError("%s: no such RTL file or stand-in" % replacement)
        files[files.index(original)] = os.path.abspath(stand_in)

    objects = os.path.join(args.work, "obj")
    build = ["verilator", "--binary", "--timing", "-j", "4", "-O2", "--Mdir", objects,
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "latency_tb",
             "scripts/latency_tb.sv"] + files + ["rtl/models/fakeram7_128x64.sv", "tests/models/ICGx1_ASAP7_75t_R.v"]
    run(build, os.path.join(args.work, "build.log"), args.timeout)
    build_time = time.time() - started
    log = os.path.join(args.work, "sim.log")
    run([os.path.join(objects, "Vlatency_tb")], log, args.timeout)
    with open(log) as handle:
        text = handle.read()
    for line in text.splitlines():
        if line.startswith(("RUN", "CODEBOOK", "BLOCK", "ERROR", "MISMATCH", "LATE ")):
            print(line)
    verdict = re.search(r"^LATENCY (PASS|FAIL): (.*)$", text, flags=re.M)
    if not verdict:
        raise ToolError("the bench ended without a verdict (log %s)" % log)

    # Block latency, measured against the bench's figure and the
    # specification's
    outcome = verdict.group(1)
    measured = {}
    for slot, bits, cycles, bench in BLOCK_LINE.findall(text):
        bits, cycles, bench = int(bits), int(cycles), int(bench)
        measured[bits] = cycles
        if bits not in specified:
            print("MISS block latency at %s bits is not in the specification" % bits)
            outcome = "FAIL"
        elif cycles != specified[bits] or bench != specified[bits]:
            print("MISS block latency at %d bits (codebook %s): measured %d, bench %d, specification %d cycles"
                  % (bits, slot, cycles, bench, specified[bits]))
            outcome = "FAIL"
    for bits in sorted(set(specified) - set(measured)):
        print("MISS block latency at %d bits was not measured" % bits)
        outcome = "FAIL"
    figures = ", ".join("%d cycles at %d bits" % (measured[bits], bits) for bits in sorted(measured))
    print("latency %s: %s, block latency %s (specified %s), build %.0f s, total %.0f s"
          % (outcome, verdict.group(2), figures or "not measured",
             ", ".join("%d at %d bits" % (specified[bits], bits) for bits in sorted(specified)),
             build_time, time.time() - started))
    return 0 if outcome == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ToolError, OSError) as error:
        print("MISS " + str(error))
        print("latency FAIL: the check could not run")
        sys.exit(1)
