#!/usr/bin/env python3
"""Bad input for the hand-off SDC check: a copy of a hand-off SDC with the
maximum input delay of one port moved."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("port")
    parser.add_argument("shift_ps", type=float)
    parser.add_argument("output")
    args = parser.parse_args()

    pattern = re.compile(r"^(set_input_delay )(\S+)( .* -max .*\[get_ports \{" + re.escape(args.port) + r"\}\])$")
    changed = 0
    lines = []
    with open(args.sdc) as source:
        for line in source:
            match = pattern.match(line.rstrip("\n"))
            if match:
                delay = float(match.group(2)) + args.shift_ps
                line = f"{match.group(1)}{delay:.4f}{match.group(3)}\n"
                changed += 1
            lines.append(line)

    if changed != 1:
        sys.exit(f"{args.sdc}: found {changed} maximum input delays on {args.port}")
    with open(args.output, "w") as output:
        output.writelines(lines)
    print(f"{args.output}: {args.sdc} with the maximum input delay of {args.port} moved by {args.shift_ps:+.1f} ps")


if __name__ == "__main__":
    main()
