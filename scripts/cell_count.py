#!/usr/bin/env python3
# Cell count by kind

import argparse
import glob
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
parser.add_argument("--slvt-max", type=float, default=35.0, help="highest SLVT share of standard cells, in percent")
arguments = parser.parse_args()

# Read cell sizes from the LEF views
sizes = {}
for lef in glob.glob(os.path.join(arguments.platform, "lef", "*.lef")):
    cell = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            cell = words[1]
        elif cell and len(words) >= 4 and words[0] == "SIZE":
            sizes[cell] = float(words[1]) * float(words[3])
if not sizes:
    sys.exit(f"cell_count: no LEF views under {arguments.platform}")

# Sort every instance by kind
kinds = ["flops", "clock gates", "buffers and inverters", "ties", "logic", "memories"]
count = dict.fromkeys(kinds, 0)
area = dict.fromkeys(kinds, 0.0)
flavours = {"L": 0, "R": 0, "SL": 0}
instance = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w\[\]\.\$]*)\s*\(")
for line in open(arguments.netlist):
    match = instance.match(line)
    if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
        continue
    cell = match.group(1)
    if cell not in sizes:
        sys.exit(f"cell_count: no view of {cell}")
    if cell.startswith(("fakeram", "fakeregfile")):
        kind = "memories"
    elif cell.startswith(("DFF", "SDF", "ASYNC", "DHL", "DLL")):
        kind = "flops"
    elif cell.startswith("ICG"):
        kind = "clock gates"
    elif cell.startswith(("BUF", "INV", "HB", "CKINV")):
        kind = "buffers and inverters"
    elif cell.startswith("TIE"):
        kind = "ties"
    else:
        kind = "logic"
    count[kind] += 1
    area[kind] += sizes[cell]
    flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    if flavour:
        flavours[flavour.group(1)] += 1

# Print the table
standard = sum(count[kind] for kind in kinds if kind != "memories")
print(f"{'kind':24} {'cells':>8} {'area um2':>10}")
for kind in kinds:
    print(f"{kind:24} {count[kind]:8d} {area[kind]:10.1f}")
print(f"{'standard cells':24} {standard:8d} {sum(area[k] for k in kinds if k != 'memories'):10.1f}")
print(f"{'all':24} {sum(count.values()):8d} {sum(area.values()):10.1f}")
shares = {name: 100.0 * number / max(standard, 1) for name, number in flavours.items()}
print(f"threshold flavours: LVT {shares['L']:.1f}%, RVT {shares['R']:.1f}%, SLVT {shares['SL']:.1f}%")
if shares["SL"] > arguments.slvt_max:
    sys.exit(f"cell_count: SLVT is {shares['SL']:.1f}% of standard cells, above {arguments.slvt_max}%")
