#!/usr/bin/env python3
"""Reedsport-QOS port register and memory clock arrival against the constraints' reference.

Reads the files that flow/port_arrivals.tcl writes, one for each corner. Each register's arrival
and the reference pin's are taken midway between early and late, so that the derates cancel.
For each port group and corner it gives the spread of the registers' offset from their clock's
reference, and for the memories their lead ahead of the core clock's reference. It fails when a
group lies outside +-LIMIT ps of the reference, or a memory's lead outside its window.

The plan sets the memories' lead at the slow corner, LEAD +- TOLERANCE ps. The same tree is faster at
the fast corner, so there the window scales with the core clock's reference arrival, FF over SS, when
both corners are given: 60 +- 15 ps at SS is about 35 +- 9 ps at FF.
"""
import argparse
import re
import sys
from collections import defaultdict

REFERENCE = re.compile(r"^reference (\S+) (\S+) ([-\d.]+) ([-\d.]+)$")
REGISTER = re.compile(r"^register (\S+) (\S+) (\S+) ([-\d.]+) ([-\d.]+)$")
GROUPS = ["noc_in", "noc_out", "sch_in", "sch_out", "frame_in", "reg_in", "reg_out"]


def read(path):
    references = {}
    registers = defaultdict(list)
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            match = REFERENCE.match(line)
            if match:
                clock, pin, early, late = match.groups()
                references[clock] = (pin, (float(early) + float(late)) / 2)
                continue
            match = REGISTER.match(line)
            if match:
                group, clock, pin, early, late = match.groups()
                registers[group].append((clock, pin, (float(early) + float(late)) / 2))
                continue
            sys.exit(f"port arrivals: {path}:{number}: line not understood: {line}")
    return references, registers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("files", nargs="+", metavar="CORNER=FILE")
    parser.add_argument("--limit", type=float, default=20.0, help="port groups within +- this many ps")
    parser.add_argument("--lead", type=float, default=60.0, help="planned memory lead, ps")
    parser.add_argument("--tolerance", type=float, default=15.0, help="memory lead within +- this many ps")
    parser.add_argument("--report-only", action="store_true", help="print the table and always exit 0")
    args = parser.parse_args()

    tables = []
    for item in args.files:
        corner, _, path = item.partition("=")
        if not path:
            sys.exit(f"port arrivals: {item}: give CORNER=FILE")
        tables.append((corner, path, *read(path)))
    slow_reference = {corner: refs for corner, _, refs, _ in tables}.get("SS", {}).get("clk_core")

    findings = []
    print(f"{'corner':<7}{'group':<10}{'registers':>10}{'min ps':>9}{'max ps':>9}{'mean ps':>9}  verdict")
    for corner, path, references, registers in tables:
        for clock in ("clk_core", "clk_reg"):
            if clock not in references:
                sys.exit(f"port arrivals: {path}: no reference for {clock}")
        for group in GROUPS:
            rows = registers.get(group, [])
            if not rows:
                sys.exit(f"port arrivals: {path}: no register in group {group}")
            offsets = [arrival - references[clock][1] for clock, _, arrival in rows]
            low, high = min(offsets), max(offsets)
            bad = low < -args.limit or high > args.limit
            if bad:
                worst = max(rows, key=lambda row: abs(row[2] - references[row[0]][1]))
                findings.append(f"{corner} {group}: {low:+.1f} to {high:+.1f} ps, worst {worst[1]}")
            print(f"{corner:<7}{group:<10}{len(rows):>10}{low:>+9.1f}{high:>+9.1f}"
                  f"{sum(offsets) / len(offsets):>+9.1f}  {'outside' if bad else 'within'} +-{args.limit:g}")
        memories = registers.get("memory", [])
        if not memories:
            sys.exit(f"port arrivals: {path}: no memory clock pin")
        leads = [references["clk_core"][1] - arrival for _, _, arrival in memories]
        low, high = min(leads), max(leads)
        scale = 1.0
        if corner != "SS" and slow_reference:
            scale = references["clk_core"][1] / slow_reference[1]
        lead, tolerance = args.lead * scale, args.tolerance * scale
        bad = low < lead - tolerance or high > lead + tolerance
        if bad:
            findings.append(f"{corner} memories: lead {low:.1f} to {high:.1f} ps")
        print(f"{corner:<7}{'memories':<10}{len(memories):>10}{low:>9.1f}{high:>9.1f}"
              f"{sum(leads) / len(leads):>9.1f}  lead {'outside' if bad else 'within'} {lead:.1f} +-{tolerance:.1f}")
        for clock, (pin, arrival) in sorted(references.items()):
            print(f"{corner:<7}reference {clock} {pin} at {arrival:.1f} ps")

    if findings:
        print(f"port arrivals: FAIL, {len(findings)} findings")
        for finding in findings:
            print(f"  {finding}")
        return 0 if args.report_only else 1
    print("port arrivals: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
