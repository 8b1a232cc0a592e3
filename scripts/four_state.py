#!/usr/bin/env python3
"""Four-state check in Icarus: no control output unknown after reset."""

import argparse
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from tools import ROOT, ToolError, cell_models, run  # noqa: E402

MODELS = ["rtl/models/fakeram7_128x64.sv", "tests/models/ICGx1_ASAP7_75t_R.v"]


# Icarus cannot read these modules (whole-array assignments, casts of packed
# arrays), so each is elaborated by Yosys into plain Verilog after proc, with no
# optimization that could hide an unknown. The rest of the RTL is simulated
# as written. The engine gets the matcher's own window width.
ELABORATED = {
    "pcdm_engine": r"pcdm_engine.*\.sv$",
    "pcdm_core_regs": r"pcdm_core_regs\.sv$",
    "pcdm_interleaver": r"pcdm_interleaver\.sv$",
}


def elaborated(work, module, files, timeout):
    with open(os.path.join(ROOT, "rtl/pcdm_matcher.sv")) as handle:
        match = re.search(r"parameter\s+int\s+W\s*=\s*(\d+)", handle.read())
    if not match:
        raise ToolError("no parameter W in rtl/pcdm_matcher.sv")
    width = match.group(1)
    override = "-G W=%s " % width if module == "pcdm_engine" else ""
    sources = [os.path.join(ROOT, path) for path in files] + [os.path.join(ROOT, MODELS[1])]
    output = os.path.join(work, module + ".v")
    script = ("read_slang --top %s %s--keep-hierarchy --ignore-assertions --unroll-limit 100000 "
              "--blackboxed-module pcdm_clock_gate %s; hierarchy -top %s; proc; bwmuxmap; bmuxmap; demuxmap; opt_clean; "
              "write_verilog -noattr %s" % (module, override, " ".join(sources), module, output))
    run(["yosys", "-q", "-p", script], os.path.join(work, module + ".log"), timeout)
    if override:
        with open(output) as handle:
            text = handle.read()
        text, count = re.subn(r"(module pcdm_engine\([^;]*\);)", r"\1\n  parameter W = %s;" % width, text, count=1)
        if count != 1:
            raise ToolError("no module pcdm_engine in %s" % output)
        with open(output, "w") as handle:
            handle.write(text)
    return output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["pcdm_top", "pcdm_matcher"])
    parser.add_argument("netlists", nargs="*", help="netlists of the level, and of the partition for the top; RTL if none")
    parser.add_argument("--replace", action="append", default=[],
                        help="RTL=FILE, a file that stands in for an RTL file")
    parser.add_argument("--work", default=None)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    started = time.time()
    kind = "netlist" if args.netlists else "RTL"
    work = args.work or os.path.join(ROOT, "build/own/four_state_%s_%s" % (args.level, kind.lower()))
    os.makedirs(work, exist_ok=True)

    if args.netlists:
        for path in args.netlists:
            if not os.path.exists(path):
                raise ToolError("%s does not exist" % path)
        cells = cell_models(os.path.dirname(work.rstrip("/")))
        known = set(re.findall(r"^module\s+(\S+?)\s*\(", open(cells).read(), flags=re.M))
        known |= {"ICGx1_ASAP7_75t_R", "fakeram7_128x64", "pcdm_matcher", "pcdm_top"}
        masters = set()
        for path in args.netlists:
            with netlist.open_text(path) as handle:
                masters |= set(re.findall(r"^\s*([A-Za-z_]\w*)\s+\S+\s*\(", handle.read(), flags=re.M))
        stubs = os.path.join(work, "stubs.v")
        with open(stubs, "w") as handle:
            for name in sorted(masters - known - {"module", "assign", "input", "output", "wire"}):
                handle.write("module %s;\nendmodule\n" % name)
        sources = [cells, stubs] + [os.path.abspath(path) for path in args.netlists]
    else:
        with open(os.path.join(ROOT, "designs/%s.json" % args.level)) as handle:
            files = json.load(handle)["files"]
        if args.level == "pcdm_top":
            with open(os.path.join(ROOT, "designs/pcdm_matcher.json")) as handle:
                files = json.load(handle)["files"] + files
        files = list(dict.fromkeys(files))
        for replacement in args.replace:
            original, _, stand_in = replacement.partition("=")
            if original not in files or not os.path.exists(stand_in):
                raise ToolError("%s: no such RTL file or stand-in" % replacement)
            files[files.index(original)] = os.path.abspath(stand_in)
        sources = []
        kept = files
        for module, pattern in ELABORATED.items():
            if any(re.search(pattern, path) for path in files):
                sources.append(elaborated(work, module, files, args.timeout))
                kept = [path for path in kept if not re.search(pattern, path)]
        sources += [os.path.join(ROOT, path) for path in kept]

    bench = "four_state_%s_tb" % args.level.split("_")[1]
    command = ["iverilog", "-g2012", "-o", os.path.join(work, "sim.vvp"), "-s", bench,
               os.path.join(ROOT, "scripts/%s.sv" % bench)] + sources + [os.path.join(ROOT, path) for path in MODELS]
    run(command, os.path.join(work, "build.log"), args.timeout)
    build_time = time.time() - started
    log = os.path.join(work, "sim.log")
    run(["vvp", "-n", os.path.join(work, "sim.vvp")], log, args.timeout)
    with open(log) as handle:
        text = handle.read()
    for line in text.splitlines():
        if line.startswith(("UNKNOWN", "read ")):
            print(line)
    verdict = re.search(r"^FOUR_STATE \S+ (PASS|FAIL): (.*)$", text, flags=re.M)
    if not verdict:
        raise ToolError("the bench ended without a verdict (log %s)" % log)
    print("four_state %s %s %s: %s, build %.0f s, total %.0f s"
          % (args.level, kind, verdict.group(1), verdict.group(2), build_time, time.time() - started))
    return 0 if verdict.group(1) == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ToolError, OSError) as error:
        print("MISS " + str(error))
        print("four_state FAIL: the check could not run")
        sys.exit(1)
