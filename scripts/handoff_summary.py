"""Summary of one level's hand-off, written to OUT/summary.txt: the views
with their sizes, timing by mode and corner, the SDC check, IR drop, the
GDS check, flat timing where the level has it, and the run time of each
step. It fails when a view is missing or empty, or when a session, the SDC
check or the GDS check failed.

Usage: handoff_summary.py LEVEL OUT LOGS --modes func shift --corners slow typical fast --views NAME...
"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("out", type=Path)
    parser.add_argument("logs", type=Path)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--views", nargs="+", required=True)
    arguments = parser.parse_args()
    out, logs, level = arguments.out, arguments.logs, arguments.level
    lines = [f"{level} hand-off", "", "Views"]
    problems = []

    def read(path, what):
        if not path.is_file():
            problems.append(f"no {what} ({path})")
            return ""
        return path.read_text(errors="replace")

    for name in arguments.views:
        path = out / name
        if not path.is_file() or path.stat().st_size == 0:
            problems.append(f"view {name} is missing or empty")
            continue
        lines.append(f"  {name:<32} {path.stat().st_size / 1e6:10.2f} MB")

    lines += ["", "Timing with the hand-off SDC"]
    for mode in arguments.modes:
        for corner in arguments.corners:
            log = read(logs / "handoff" / f"{mode}_{corner}.log", f"{mode} {corner} timing log")
            verdict = re.search(r"^TIMING \S+ \S+ \S+ handoff: (PASS|FAIL), (\d+) problems", log, re.M)
            if verdict is None or verdict.group(1) != "PASS":
                problems.append(f"{mode} {corner} timing session failed")
            summary = read(out / "timing" / f"{mode}_{corner}_summary.txt", f"{mode} {corner} timing summary")
            lines += [f"  {line}" for line in summary.splitlines()]

    lines += ["", "SDC check"]
    check = read(out / "timing" / "sdc_check.txt", "SDC check")
    lines += [f"  {line}" for line in check.splitlines()]
    if not re.search(r"^HANDOFF SDC \S+: PASS", check, re.M):
        problems.append("the SDC check failed")

    lines += ["", "IR drop (typical corner, func mode, vectorless activity)"]
    ir = read(logs / "ir.log", "IR log")
    figures = [line for line in ir.splitlines() if re.match(r"^(Power|IR (VDD|VSS)):", line)]
    if len([line for line in figures if re.match(r"^IR \S+: worst drop", line)]) != 2:
        problems.append("IR drop of VDD or VSS is missing")
    lines += [f"  {line}" for line in figures]

    lines += ["", "GDS"]
    gds = read(out / "reports" / "gds.txt", "GDS check")
    lines += [f"  {line}" for line in gds.splitlines()]
    if not re.search(r"^GDS \S+: PASS", gds, re.M):
        problems.append("the GDS check failed")

    flat = out / "timing" / "flat" / "flat.txt"
    if flat.exists():
        lines += ["", "Flat timing, the partition's netlist and SPEF in every slot"]
        lines += [f"  {line}" for line in flat.read_text().splitlines()]

    lines += ["", "Run time"]
    lines += [f"  {line}" for line in read(out / "times.txt", "run times").splitlines()]

    lines.append("")
    lines += [f"PROBLEM {problem}" for problem in problems]
    verdict = "FAIL" if problems else "PASS"
    lines.append(f"HANDOFF {level}: {verdict}")
    text = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(text)
    print(text, end="")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
