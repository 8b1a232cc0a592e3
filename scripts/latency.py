#!/usr/bin/env python3
"""Output buffer read to out_data latency of the RTL, in Verilator."""

import argparse
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from tools import ROOT, ToolError, run  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--replace", action="append", default=[],
                        help="RTL=FILE, a file that stands in for an RTL file")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/own/latency"))
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    started = time.time()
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
        if line.startswith(("RUN", "CODEBOOK", "ERROR", "MISMATCH", "LATE ")):
            print(line)
    verdict = re.search(r"^LATENCY (PASS|FAIL): (.*)$", text, flags=re.M)
    if not verdict:
        raise ToolError("the bench ended without a verdict (log %s)" % log)
    print("latency %s: %s, build %.0f s, total %.0f s"
          % (verdict.group(1), verdict.group(2), build_time, time.time() - started))
    return 0 if verdict.group(1) == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ToolError, OSError) as error:
        print("MISS " + str(error))
        print("latency FAIL: the check could not run")
        sys.exit(1)
