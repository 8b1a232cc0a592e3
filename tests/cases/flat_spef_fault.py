#!/usr/bin/env python3
"""Bad input for the flat timing check: a copy of a SPEF without one net."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("net")
    parser.add_argument("output")
    args = parser.parse_args()

    # A net may go by its index in the name map
    names = {args.net}
    with open(args.spef) as source:
        in_map = False
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                fields = line.split()
                if not fields:
                    continue
                if not fields[0].startswith("*") or fields[0] in ("*PORTS", "*D_NET", "*POWER_NETS", "*GROUND_NETS"):
                    break
                if len(fields) == 2 and fields[1] == args.net:
                    names.add(fields[0])

    removed = 0
    skipping = False
    with open(args.spef) as source, open(args.output, "w") as output:
        for line in source:
            if line.startswith("*D_NET "):
                skipping = line.split()[1] in names
                removed += skipping
            if not skipping:
                output.write(line)
            elif line.startswith("*END"):
                skipping = False

    if removed != 1:
        sys.exit(f"{args.spef}: found {removed} nets named {args.net}")
    print(f"{args.output}: {args.spef} without net {args.net}")


if __name__ == "__main__":
    main()
