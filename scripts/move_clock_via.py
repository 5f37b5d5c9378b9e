#!/usr/bin/env python3
"""Reedsport-QOS bad input for the frozen exceptions"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--step", type=int, default=144, help="shift of the via in database units")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.def_path).read().split("\n")

    # Find the first clock net in the NETS section and the line of its first VIA12
    start = next((index for index, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)), None)
    if start is None:
        sys.exit(f"move: no NETS section in {args.def_path}")
    first = None
    for index in range(start + 1, len(lines)):
        if lines[index].startswith("END NETS"):
            break
        if re.match(r"\s*- ", lines[index]):
            first = index
        if first is not None and "+ USE CLOCK" in lines[index]:
            break
    else:
        sys.exit(f"move: no clock net in {args.def_path}")
    name = lines[first].split()[1]
    for index in range(first, len(lines)):
        moved = re.sub(r"\( (\d+) (\d+) \) VIA12", lambda m: f"( {m.group(1)} {int(m.group(2)) + args.step} ) VIA12",
                       lines[index], count=1)
        if moved != lines[index]:
            lines[index] = moved
            break
        if lines[index].rstrip().endswith(";"):
            sys.exit(f"move: clock net {name} has no VIA12")

    # Write the DEF with that one cut moved
    open(args.out, "w").write("\n".join(lines))
    print(f"move: a VIA12 of clock net {name} moved by {args.step} units, wrote {args.out}")


if __name__ == "__main__":
    main()
