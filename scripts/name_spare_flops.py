#!/usr/bin/env python3
# Spare flop names for the B0 equivalence check

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--used", required=True, help="spare cell list written by the B0 change")
parser.add_argument("--register", action="append", default=[], metavar="FUNCTION=NAME",
                    help="RTL register of the spare flop listed with this function")
parser.add_argument("--swap", metavar="FUNCTION:PIN:PIN",
                    help="exchange the nets of two pins of the listed cell, to make a bad netlist")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the spare list: instance, cell, cluster, distance with its unit, then the function
instances = {}
for line in open(args.used):
    if line.startswith("#") or line.startswith("instance"):
        continue
    fields = line.split()
    if len(fields) >= 6:
        instances[" ".join(fields[5:])] = fields[0]
print(f"spare names: {len(instances)} spare cells listed in {args.used}")

netlist = open(args.netlist).read()

# Give each spare flop its register's name, with the suffix that synthesis gives a plain flop
for entry in args.register:
    function, name = entry.split("=", 1)
    if function not in instances:
        sys.exit(f"spare names: no spare cell does '{function}'")
    instance = instances[function]
    pattern = re.compile(r"(\n\s*SDF\w+\s+)" + re.escape(instance) + r"(\s*\()")
    netlist, count = pattern.subn(lambda match: match.group(1) + f"\\{name}$_DFF_P_ " + match.group(2), netlist)
    if count != 1:
        sys.exit(f"spare names: {instance} is not a flop of the netlist ({count} matches)")
    print(f"spare names: {instance} is now {name}")

# Exchange two pins of one cell
if args.swap:
    function, first, second = args.swap.rsplit(":", 2)
    if function not in instances:
        sys.exit(f"spare names: no spare cell does '{function}'")
    instance = instances[function]
    match = re.search(r"\n\s*\w+\s+" + re.escape(instance) + r"\s*\((.*?)\);", netlist, re.S)
    if not match:
        sys.exit(f"spare names: {instance} is not in the netlist")
    pins = match.group(1)
    nets = dict(re.findall(r"\.(\w+)\(([^)]*)\)", pins))
    if first not in nets or second not in nets:
        sys.exit(f"spare names: {instance} has no pin {first} or {second}")
    swapped = re.sub(r"\.(\w+)\(([^)]*)\)",
                     lambda pin: f".{pin.group(1)}({nets[second] if pin.group(1) == first else nets[first] if pin.group(1) == second else pin.group(2)})",
                     pins)
    netlist = netlist[:match.start(1)] + swapped + netlist[match.end(1):]
    print(f"spare names: pins {first} and {second} of {instance} exchanged")

with open(args.out, "w") as out:
    out.write(netlist)
print(f"spare names: wrote {args.out}")
