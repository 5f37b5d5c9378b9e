#!/usr/bin/env python3
"""Reedsport-QOS clock skew at port registers and memories"""

import argparse
import re
import sys
from collections import defaultdict

HEADER = re.compile(r"^pin (\S+) kind (port|memory) scene (\S+)$")
RISE = re.compile(r"^\((\S+) \^\) r ([-\d.]+):([-\d.]+)")
OTHER_EDGE = re.compile(r"^\(\S+ [\^v]\) r ")


def read_arrivals(path):
    """Return {(scene, clock, kind): {pin: arrival}}, each arrival midway between early and late"""
    arrivals = defaultdict(dict)
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            header = HEADER.match(line)
            if header:
                current = header.groups()
                continue
            rise = RISE.match(line)
            if rise and current:
                pin, kind, scene = current
                clock, early, late = rise.group(1), float(rise.group(2)), float(rise.group(3))
                arrivals[(scene, clock, kind)][pin] = (early + late) / 2
                continue
            if OTHER_EDGE.match(line):
                continue
            sys.exit(f"clock skew: {path}:{number}: line not understood: {line}")
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="clock arrival report written by the layout flow")
    parser.add_argument("--period", action="append", default=[], metavar="CLOCK=PS", required=True)
    parser.add_argument("--share", type=float, default=0.05, help="skew bound as a share of the period")
    parser.add_argument("--floor", type=float, default=30.0, help="least skew bound in ps")
    parser.add_argument("--memory-lead", type=float, default=60.0, help="planned lead of the memories in ps")
    args = parser.parse_args()
    periods = {name: float(value) for name, value in (item.split("=") for item in args.period)}

    arrivals = read_arrivals(args.report)
    port_groups = [key for key in arrivals if key[2] == "port"]
    if not port_groups:
        sys.exit(f"clock skew: {args.report} holds no port register arrivals")
    unknown = sorted({clock for _, clock, _ in arrivals} - set(periods))
    if unknown:
        sys.exit(f"clock skew: no period given for {', '.join(unknown)}")

    # Measure skew at the port registers of each clock and corner
    failures = 0
    means = {}
    print(f"{'scene':<6} {'clock':<9} {'registers':>9} {'mean ps':>8} {'min ps':>8} {'max ps':>8} {'off mean':>8} {'bound':>6}  verdict")
    for scene, clock, kind in sorted(port_groups):
        values = arrivals[(scene, clock, kind)]
        mean = sum(values.values()) / len(values)
        means[(scene, clock)] = mean
        worst_pin = max(values, key=lambda pin: abs(values[pin] - mean))
        off = abs(values[worst_pin] - mean)
        bound = max(args.share * periods[clock], args.floor)
        verdict = "pass" if off <= bound else f"FAIL ({worst_pin})"
        failures += off > bound
        print(f"{scene:<6} {clock:<9} {len(values):>9} {mean:>8.1f} {min(values.values()):>8.1f} "
              f"{max(values.values()):>8.1f} {off:>8.1f} {bound:>6.1f}  {verdict}")

    # Measure how far ahead of the port registers the memories are clocked
    memory_groups = sorted(key for key in arrivals if key[2] == "memory")
    for scene, clock, kind in memory_groups:
        values = arrivals[(scene, clock, kind)]
        if (scene, clock) not in means:
            continue
        leads = [means[(scene, clock)] - value for value in values.values()]
        print(f"{scene:<6} {clock:<9} memories {len(values)}: insertion {min(values.values()):.1f} to "
              f"{max(values.values()):.1f} ps, lead {min(leads):.1f} to {max(leads):.1f} ps (planned {args.memory_lead:.0f})")

    if failures:
        print(f"clock skew: FAIL, {failures} clock and corner groups over their bound")
        sys.exit(1)
    print("clock skew: pass")


if __name__ == "__main__":
    main()
