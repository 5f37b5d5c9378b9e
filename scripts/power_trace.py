#!/usr/bin/env python3
"""Reedsport-QOS register power of a layout, against a base layout's where one is given.

Reads the tables that flow/power_trace.tcl writes (one row for each flop, latch and clock gate)
and prints:
  - the registers' internal, switching and leakage power, in mW;
  - with --base, the change split between registers whose cell is the same in both layouts and
    registers whose cell differs (another drive strength or threshold flavour);
  - the scan flops by drive strength;
  - with --base, the register groups (instance name up to its second level, bits merged) that
    moved most.

Exits 1 on a table that is missing, empty or has an unreadable row, or on two tables whose
registers differ by name.
"""
import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

POWER_COLUMNS = ("internal_w", "switching_w", "leakage_w")


def read_table(path):
    rows = {}
    try:
        with open(path, newline="") as handle:
            for number, row in enumerate(csv.DictReader(handle, delimiter="\t"), start=2):
                try:
                    for column in POWER_COLUMNS:
                        row[column] = float(row[column])
                except (KeyError, TypeError, ValueError):
                    sys.exit(f"power_trace: {path} line {number}: unreadable row")
                rows[row["instance"]] = row
    except OSError as error:
        sys.exit(f"power_trace: {error}")
    if not rows:
        sys.exit(f"power_trace: {path} has no register")
    return rows


def total_mw(rows, keys=None):
    keys = rows.keys() if keys is None else keys
    return [sum(rows[key][column] for key in keys) * 1e3 for column in POWER_COLUMNS]


def strength(cell):
    match = re.match(r"(SDFH|DFFH\w*?)x(\d+)_ASAP7_75t_(\w+)", cell)
    return f"x{match.group(2)}" if match else "other"


def group_of(name):
    return re.sub(r"\[\d+\]", "", ".".join(name.split(".")[:2])).split("$")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table", help="the layout's table from flow/power_trace.tcl")
    parser.add_argument("--base", help="a base layout's table, under the same activity")
    parser.add_argument("--groups", type=int, default=8, help="groups to list")
    args = parser.parse_args()

    rows = read_table(args.table)
    internal, switching, leakage = total_mw(rows)
    print(f"registers: {len(rows)}, internal {internal:.3f} mW, switching {switching:.3f} mW, "
          f"leakage {leakage:.3f} mW, sum {internal + switching + leakage:.3f} mW")
    counts = Counter(strength(row["cell"]) for row in rows.values() if row["cell"].startswith("SDFH"))
    print("scan flops by drive strength: " + ", ".join(f"{k} {counts[k]}" for k in sorted(counts)))
    if not args.base:
        return 0

    base = read_table(args.base)
    if set(base) != set(rows):
        only = sorted(set(base) ^ set(rows))
        sys.exit(f"power_trace: the tables' registers differ, {len(only)} by name, such as {only[0]}")
    base_counts = Counter(strength(row["cell"]) for row in base.values() if row["cell"].startswith("SDFH"))
    print("base scan flops by drive strength: " + ", ".join(f"{k} {base_counts[k]}" for k in sorted(base_counts)))
    b_internal, b_switching, b_leakage = total_mw(base)
    print(f"base: internal {b_internal:.3f} mW, switching {b_switching:.3f} mW, leakage {b_leakage:.3f} mW, "
          f"sum {b_internal + b_switching + b_leakage:.3f} mW")
    same = [key for key in rows if rows[key]["cell"] == base[key]["cell"]]
    changed = [key for key in rows if rows[key]["cell"] != base[key]["cell"]]
    for label, keys in (("same cell", same), ("other cell", changed)):
        now = total_mw(rows, keys)
        before = total_mw(base, keys)
        print(f"{label}: {len(keys)} registers, change internal {now[0] - before[0]:+.3f} mW, "
              f"switching {now[1] - before[1]:+.3f} mW, leakage {now[2] - before[2]:+.4f} mW")
    moves = Counter((base[key]["cell"], rows[key]["cell"]) for key in changed)
    print("commonest cell changes: " + "; ".join(f"{a} to {b} {n}" for (a, b), n in moves.most_common(4)))

    groups = defaultdict(lambda: [0.0, 0.0, 0, Counter(), Counter()])
    for key in rows:
        entry = groups[group_of(key)]
        entry[0] += (rows[key]["internal_w"] - base[key]["internal_w"]) * 1e3
        entry[1] += (rows[key]["switching_w"] - base[key]["switching_w"]) * 1e3
        entry[2] += 1
        entry[3][strength(base[key]["cell"])] += 1
        entry[4][strength(rows[key]["cell"])] += 1
    print(f"groups that moved most (internal, switching; drive strengths base -> layout):")
    ranked = sorted(groups.items(), key=lambda item: -abs(item[1][0] + item[1][1]))
    for name, (d_internal, d_switching, count, before, after) in ranked[:args.groups]:
        print(f"  {name:<40} {count:>5}  {d_internal:+.3f} {d_switching:+.3f} mW  "
              f"x4 {before['x4']} -> {after['x4']}, x1 {before['x1']} -> {after['x1']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
