"""Compares the timing of one level with its hand-off SDC against the same
timing with the project's SDC, read in fresh sta sessions of their own, and
fails when setup or hold WNS differ by more than the tolerance, or when a
session is missing or reported a problem.

Usage: handoff_sdc_check.py LEVEL --handoff DIR --project DIR --modes func shift
       --corners slow fast [--tolerance 1.0] [--out FILE]

Each DIR holds MODE_CORNER.log files written by scripts/handoff_timing.tcl.
"""

import argparse
import re
import sys
from pathlib import Path


def read_result(path, level, mode, corner, kind):
    """(setup, hold, problem): the session's WNS in ps, or a problem."""
    if not path.is_file():
        return None, None, f"no log {path}"
    text = path.read_text(errors="replace")
    head = rf"^TIMING {re.escape(level)} {mode} {corner} {kind}: "
    verdict = re.search(head + r"(PASS|FAIL), (\d+) problems", text, re.M)
    if verdict is None:
        return None, None, f"no verdict in {path}"
    if verdict.group(1) != "PASS":
        return None, None, f"{kind} session failed with {verdict.group(2)} problems, see {path}"
    figures = re.search(head + r"setup WNS (\S+) ps TNS \S+ ps, hold WNS (\S+) ps", text, re.M)
    if figures is None:
        return None, None, f"no slack in {path}"
    return float(figures.group(1)), float(figures.group(2)), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--project", required=True, type=Path)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, default=1.0)
    parser.add_argument("--out", type=Path)
    arguments = parser.parse_args()

    lines = [
        f"{'level':<13} {'mode':<6} {'corner':<7} {'setup hand-off':>14} {'setup project':>13} {'diff':>6}"
        f" {'hold hand-off':>13} {'hold project':>12} {'diff':>6}"
    ]
    problems = []
    largest = 0.0
    for mode in arguments.modes:
        for corner in arguments.corners:
            name = f"{mode}_{corner}.log"
            setup, hold, problem = read_result(arguments.handoff / name, arguments.level, mode, corner, "handoff")
            if problem:
                problems.append(problem)
            setup_project, hold_project, problem = read_result(
                arguments.project / name, arguments.level, mode, corner, "project"
            )
            if problem:
                problems.append(problem)
            if None in (setup, hold, setup_project, hold_project):
                lines.append(f"{arguments.level:<13} {mode:<6} {corner:<7} {'no result':>14}")
                continue
            setup_diff = setup - setup_project
            hold_diff = hold - hold_project
            largest = max(largest, abs(setup_diff), abs(hold_diff))
            lines.append(
                f"{arguments.level:<13} {mode:<6} {corner:<7} {setup:>14.2f} {setup_project:>13.2f} {setup_diff:>+6.2f}"
                f" {hold:>13.2f} {hold_project:>12.2f} {hold_diff:>+6.2f}"
            )
            for check, difference in (("setup", setup_diff), ("hold", hold_diff)):
                if abs(difference) > arguments.tolerance:
                    problems.append(
                        f"{mode} {corner} {check} WNS differs by {difference:+.2f} ps, more than {arguments.tolerance} ps"
                    )

    lines += [f"PROBLEM {problem}" for problem in problems]
    verdict = "FAIL" if problems else "PASS"
    lines.append(
        f"HANDOFF SDC {arguments.level}: {verdict} (largest difference {largest:.2f} ps, limit {arguments.tolerance} ps)"
    )
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        arguments.out.write_text(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
