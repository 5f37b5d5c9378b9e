#!/usr/bin/env python3
"""Netlist copy with one scan input reconnected"""

import argparse
import re
import sys

# Read the fault: the flop at a chain position takes its scan input from another position's QN
parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--fault", required=True, help="file with one line: chain C position P si-from Q")
parser.add_argument("--out", required=True)
args = parser.parse_args()

fault = None
for line in open(args.fault):
    match = re.match(r"^chain (\d+) position (\d+) si-from (\d+)\s*$", line)
    if match:
        fault = tuple(int(value) for value in match.groups())
if fault is None:
    sys.exit(f"scan_break: no fault line in {args.fault}")
chain, position, source = fault

# Find the two flops by their places in the chain record
names = {}
for line in open(args.chains):
    words = line.split()
    if len(words) == 3 and words[0] == str(chain) and int(words[1]) in (position, source):
        names[int(words[1])] = words[2].replace("\\", "")
if len(names) != 2:
    sys.exit(f"scan_break: chain {chain} has no positions {position} and {source} in {args.chains}")

# Read the QN net of the source flop, then rewrite the SI connection of the target flop
text = open(args.netlist).read()


def instance_span(name):
    escaped = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_][\w$]*", name) else name
    start = text.find(" " + escaped + " (")
    if start < 0:
        start = text.find(" " + escaped + "(")
    if start < 0:
        sys.exit(f"scan_break: no instance {name} in {args.netlist}")
    return start, text.index(");", start) + 2


source_start, source_end = instance_span(names[source])
qn = re.search(r"\.QN\(([^)]*)\)", text[source_start:source_end])
target_start, target_end = instance_span(names[position])
target = text[target_start:target_end]
si = re.search(r"\.SI\(([^)]*)\)", target)
if not qn or not si:
    sys.exit("scan_break: the flops have no QN or SI connection")
broken = target[:si.start(1)] + qn.group(1) + target[si.end(1):]
with open(args.out, "w") as writer:
    writer.write(text[:target_start] + broken + text[target_end:])
print(f"scan_break: {names[position]} SI now on {qn.group(1)} (QN of chain {chain} position {source}), "
      f"was {si.group(1)}; written to {args.out}")
