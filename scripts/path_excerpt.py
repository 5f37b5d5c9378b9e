#!/usr/bin/env python3
"""Reedsport-QOS worst-path excerpt"""

import argparse
import re
import sys


def unit(name):
    # Name the unit by the first two levels of the instance path
    parts = name.split(".")
    if len(parts) < 2:
        return "top"
    if parts[0] in ("u_regulation", "u_reorder") and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def register(name):
    return re.sub(r"\$_[A-Z_]+$", "", name)


def parse(text):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = float(re.search(r"(-?\d+\.\d+)\s+slack", block).group(1))
        lines = block.splitlines()

        # Split the clock legs from the data leg by the arrival lines
        arrival = float(re.search(r"(-?\d+\.\d+)\s+data arrival time", block).group(1))
        launch = None
        capture = None
        cells = []
        end_pin = ""
        data = False
        for line in lines:
            match = re.match(r"\s*(?:\d+\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)", line)
            if "data arrival time" in line:
                data = False
            if not match:
                continue
            delay, time, pin, cell = float(match.group(1)), float(match.group(2)), match.group(3), match.group(4)
            if pin.endswith("/CLK") or pin.endswith("/CLK_IN") or "CLK" in pin.split("/")[-1]:
                if launch is None:
                    launch = time
                    data = True
                    continue
            if data:
                cells.append((delay, pin.rsplit("/", 1)[0], cell))
                end_pin = pin.rsplit("/", 1)[-1]
        clock = re.findall(r"(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]?\s*\S+/CLK\S*\s+\((\S+)\)", block)
        edges = re.findall(r"(-?\d+\.\d+)\s+clock \S+ \((?:rise|fall) edge\)", block)
        if len(clock) >= 2:
            capture = float(clock[-1][1]) - (float(edges[-1]) if edges else 0.0)
        paths.append({
            "start": register(start), "end": register(end) + "/" + end_pin, "slack": slack, "arrival": arrival,
            "launch": launch, "capture": capture, "cells": cells,
        })
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()
    text = open(args.report).read()
    paths = parse(text)
    if not paths:
        sys.exit(f"excerpt: no path in {args.report}")
    print(args.title)
    print()
    print("Times in ps. launch and capture are the clock arrivals at the two registers, data the")
    print("path from the launch clock pin to the D pin, and the three largest stage delays follow.")
    print()
    print(f"{'slack':>7} {'launch':>7} {'capture':>7} {'cells':>5} {'data':>7}  start -> end (unit), largest delays")
    for path in paths:
        launch = path["launch"] or 0.0
        capture = path["capture"] or 0.0
        data = path["arrival"] - launch
        largest = sorted(path["cells"][:-1] or path["cells"], reverse=True)[:3]
        delays = ", ".join(f"{cell.replace('_ASAP7_75t', '')} {delay:.0f}" for delay, name, cell in largest)
        print(f"{path['slack']:7.1f} {launch:7.1f} {capture:7.1f} {len(path['cells']):5d} "
              f"{data:7.1f}  {path['start']} -> {path['end']} ({unit(path['end'])}), {delays}")


if __name__ == "__main__":
    main()
