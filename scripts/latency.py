#!/usr/bin/env python3
"""Latency of the RTL in Verilator: output buffer read to out_data over
traffic runs, or with --blocks the latency of every block at full rate
against the specification's Block latency derivation."""

import argparse
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from tools import ROOT, ToolError, run  # noqa: E402

SPEC = os.path.join(ROOT, "doc/spec.rst")
BLOCK_LINE = re.compile(r"^BLOCK (\d+) bits after a (reset|stop): block (\d+) first input beat (-?\d+), "
                        r"first amplitude (-?\d+)$", flags=re.M)
STARTS = {"reset": "a core reset", "stop": "a stop"}
SHOWN_MISSES = 5

# Rows of the Block latency tables, by the start of their first cell
TERMS = {
    "codebook load": "load",
    "total": "total",
    "T, cycles a block": "block_cycles",
    "F after a core reset": "first_after_reset",
    "F after a stop": "first_after_stop",
    "run's first beat": "run_start",
}


def block_terms(spec):
    """Cycles by term and block length from the tables of the
    specification's Block latency subsection."""
    with open(spec) as handle:
        lines = handle.read().splitlines()
    try:
        start = lines.index("Block latency")
    except ValueError:
        raise ToolError("%s has no section Block latency" % spec)
    if not lines[start + 1].startswith("~~~"):
        raise ToolError("Block latency in %s is not a subsection" % spec)
    columns = None
    terms = {}
    for line in lines[start + 2:]:
        if line.startswith("~~~") or line.startswith("---"):
            break
        header = re.match(r"^\S.*?\s(\d+) bits\s+(\d+) bits\s*$", line)
        if header:
            columns = [int(header.group(1)), int(header.group(2))]
            continue
        row = re.match(r"^(\S.*?)\s{2,}.*?(\d+)\s+(\d+)\s*$", line)
        if not row or not columns:
            continue
        for label, key in TERMS.items():
            if row.group(1).startswith(label):
                terms[key] = {columns[0]: int(row.group(2)), columns[1]: int(row.group(3))}
    missing = [label for label, key in TERMS.items() if key not in terms]
    if missing:
        raise ToolError("the Block latency section of %s has no row %s" % (spec, ", ".join(missing)))
    return terms


def build(args):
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
    command = ["verilator", "--binary", "--timing", "-j", "4", "-O2", "--Mdir", objects,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "latency_tb",
               "scripts/latency_tb.sv"] + files + ["rtl/models/fakeram7_128x64.sv", "tests/models/ICGx1_ASAP7_75t_R.v"]
    run(command, os.path.join(args.work, "build.log"), args.timeout)
    return os.path.join(objects, "Vlatency_tb")


def derived_output(terms, bits, start, block, inputs):
    """Cycle of the block's first amplitude by the derivation, counted from
    the first input beat of the segment."""
    if block == 0:
        return terms["total"][bits] - (terms["load"][bits] if start == "stop" else 0)
    run, place = (block - 1) // 16, (block - 1) % 16 + 1
    if start == "reset":
        first_window = terms["first_after_reset"][bits]
    else:
        first_window = inputs[3] + terms["first_after_stop"][bits]
    last_window = first_window + 4 * (run + 1) * terms["block_cycles"][bits] - 1
    return last_window + terms["run_start"][bits] + 300 * place // 64 - 4


def check_reads(text):
    for line in text.splitlines():
        if line.startswith(("RUN", "CODEBOOK", "ERROR", "MISMATCH", "LATE ")):
            print(line)
    verdict = re.search(r"^LATENCY (PASS|FAIL): (.*)$", text, flags=re.M)
    if not verdict:
        raise ToolError("the bench ended without a verdict")
    return verdict.group(1), verdict.group(2)


def check_blocks(text, terms):
    for line in text.splitlines():
        if line.startswith("ERROR"):
            print(line)
    verdict = re.search(r"^BLOCKS (DONE|FAIL): (.*)$", text, flags=re.M)
    if not verdict:
        raise ToolError("the bench ended without a verdict")
    outcome = "PASS" if verdict.group(1) == "DONE" else "FAIL"

    segments = {}
    for bits, start, block, first_in, first_out in BLOCK_LINE.findall(text):
        segments.setdefault((int(bits), start), []).append((int(block), int(first_in), int(first_out)))
    figures = {}
    for bits in sorted(terms["total"]):
        for start in STARTS:
            blocks = sorted(segments.get((bits, start), []))
            if not blocks or [block for block, _, _ in blocks] != list(range(len(blocks))) or len(blocks) < 128:
                print("MISS block latency at %d bits after %s: %d blocks measured, not 0 to 127 or more"
                      % (bits, STARTS[start], len(blocks)))
                outcome = "FAIL"
                continue
            inputs = [first_in for _, first_in, _ in blocks]
            measured = [first_out - first_in for _, first_in, first_out in blocks]
            derived = [derived_output(terms, bits, start, block, inputs) - first_in for block, first_in, _ in blocks]
            off = [block for block in range(len(blocks)) if measured[block] != derived[block]]
            for block in off[:SHOWN_MISSES]:
                print("MISS block %d at %d bits after %s: first amplitude %d cycles after its first input beat, "
                      "derived %d" % (block, bits, STARTS[start], measured[block], derived[block]))
            if off:
                outcome = "FAIL"

            # Steady state: the last 64 blocks, which must repeat the 64 before
            last = measured[-64:]
            before = measured[-128:-64]
            steady = (min(last), max(last)) == (min(before), max(before))
            if not steady:
                print("MISS block latency at %d bits after %s is still moving: %d to %d cycles in blocks %d to %d, "
                      "%d to %d in the 64 before" % (bits, STARTS[start], min(last), max(last), len(blocks) - 64,
                                                     len(blocks) - 1, min(before), max(before)))
                outcome = "FAIL"
            print("BLOCK LATENCY %d bits after %s: block 0 %d cycles (derived %d), blocks 1 to %d %d to %d, "
                  "steady state %d to %d in blocks %d to %d, %d of %d blocks off the derivation"
                  % (bits, STARTS[start], measured[0], derived[0], len(blocks) - 1, min(measured[1:]),
                     max(measured[1:]), min(last), max(last), len(blocks) - 64, len(blocks) - 1, len(off),
                     len(blocks)))
            figures[(bits, start)] = (measured[0], min(last), max(last))
        if (bits, "reset") in figures and (bits, "stop") in figures:
            reset, stop = figures[(bits, "reset")], figures[(bits, "stop")]
            print("FIGURE block_latency_%d first_after_reset %d first_after_stop %d steady_after_reset %d-%d "
                  "steady_after_stop %d-%d" % (bits, reset[0], stop[0], reset[1], reset[2], stop[1], stop[2]))
    summary = ", ".join("%d at %d bits" % (figures[(bits, "reset")][0], bits)
                        for bits in sorted(terms["total"]) if (bits, "reset") in figures)
    return outcome, "%s, first block after a core reset %s" % (verdict.group(2), summary or "not measured")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--blocks", action="store_true",
                        help="block latency at full rate instead of the output buffer reads")
    parser.add_argument("--replace", action="append", default=[],
                        help="RTL=FILE, a file that stands in for an RTL file")
    parser.add_argument("--spec", default=SPEC)
    parser.add_argument("--work")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    args.work = args.work or os.path.join(ROOT, "build/own", "block_latency" if args.blocks else "latency")
    name = "block latency" if args.blocks else "latency"
    started = time.time()
    terms = block_terms(args.spec) if args.blocks else None
    os.makedirs(args.work, exist_ok=True)

    binary = build(args)
    build_time = time.time() - started
    log = os.path.join(args.work, "sim.log")
    run([binary, "+blocks"] if args.blocks else [binary], log, args.timeout)
    with open(log) as handle:
        text = handle.read()
    try:
        outcome, summary = check_blocks(text, terms) if args.blocks else check_reads(text)
    except ToolError as error:
        raise ToolError("%s (log %s)" % (error, log))
    print("%s %s: %s, build %.0f s, total %.0f s" % (name, outcome, summary, build_time, time.time() - started))
    return 0 if outcome == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ToolError, OSError) as error:
        print("MISS " + str(error))
        print("%s FAIL: the check could not run" % ("block latency" if "--blocks" in sys.argv else "latency"))
        sys.exit(1)
