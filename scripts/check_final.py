#!/usr/bin/env python3
"""Reedsport-QOS final layout targets"""

import argparse
import glob
import os
import re
import sys

import numpy

FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
MACRO = re.compile(r"^fake")
SPARE = re.compile(r"^spare_(c\d+|admit|regs)_")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
SIGNS = ((1, 1), (1, -1), (-1, 1), (-1, -1))
# Step along the rows; the distance changes by at most one step between samples
REACH_STEP = 0.25


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*set\s+(\w+)\s+([-\d.]+)\s*$", line)
        if match:
            settings[match.group(1)] = float(match.group(2))
    return settings


def read_sizes(folder):
    sizes = {}
    paths = glob.glob(os.path.join(folder, "asap7sc7p5t_28_*_1x_220121a.lef"))
    paths += glob.glob(os.path.join(folder, "fake*.lef"))
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) == 2 and words[0] in ("MACRO", "SITE") and not line[0].isspace():
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def cluster_extremes(groups):
    """Return, for each cluster of cell boxes, the largest x + y, x - y, -x + y and -x - y of its corners."""
    extremes = []
    for boxes in groups:
        corners = numpy.array([(x, y) for box in boxes for x in (box[0], box[2]) for y in (box[1], box[3])])
        extremes.append([(sign_x * corners[:, 0] + sign_y * corners[:, 1]).max()
                         for sign_x, sign_y in SIGNS])
    return numpy.array(extremes)


def farthest_cell_distance(xs, y, extremes):
    """Manhattan distance from each point (x, y) to the farthest cell corner of each cluster."""
    distance = None
    for column, (sign_x, sign_y) in enumerate(SIGNS):
        term = extremes[None, :, column] - (sign_x * xs[:, None] + sign_y * y)
        distance = term if distance is None else numpy.maximum(distance, term)
    return distance


def read_def(path):
    """Read the die, the rows and the placed components of a DEF."""
    units, die, rows, components = None, None, [], []
    section = None
    statement = ""
    for line in open(path):
        if section is None:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif words[0] == "ROW":
                if words[9] != "1":
                    sys.exit(f"check_final: row {words[1]} is more than one row high")
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((x / units, y / units, (x + count * step) / units, words[2]))
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
            continue
        if line.startswith("END COMPONENTS"):
            break
        statement += line
        if ";" not in line:
            continue
        words = statement.split()
        statement = ""
        if not words or words[0] != "-":
            continue
        placed = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", " ".join(words))
        if not placed:
            sys.exit(f"check_final: {words[1]} is not placed")
        components.append((words[1], words[2], int(placed.group(2)) / units, int(placed.group(3)) / units,
                           placed.group(4)))
    if units is None or die is None or not rows or section is None:
        sys.exit(f"check_final: {path} lacks its units, die area, rows or components")
    return die, rows, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True, help="layout settings with the plan figures")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--aspect-tolerance", type=float, default=0.01)
    parser.add_argument("--slvt-max", type=float, default=0.35)
    parser.add_argument("--spare-min", type=float, default=0.02)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    for name in ("plan_utilization", "plan_utilization_tolerance", "plan_aspect", "spare_reach", "spare_cluster_width"):
        if name not in settings:
            sys.exit(f"check_final: {args.settings} does not set {name}")
    sizes = read_sizes(args.lef_dir)
    if not sizes:
        sys.exit(f"check_final: no LEF in {args.lef_dir}")
    if not os.path.exists(args.def_path):
        sys.exit(f"check_final: no DEF {args.def_path}")
    print(f"check_final: reading {args.def_path}")
    die, rows, components = read_def(args.def_path)
    unknown = sorted({master for _, master, _, _, _ in components if master not in sizes})
    if unknown:
        sys.exit(f"check_final: no LEF size for {', '.join(unknown[:5])}")
    failures = []

    def fail(check, message):
        failures.append(check)
        print(f"FAIL {check}: {message}")

    # Split the instances into fill, macros and standard cells
    fill = [c for c in components if FILL.match(c[1])]
    macros = [c for c in components if MACRO.match(c[1])]
    cells = [c for c in components if not FILL.match(c[1]) and not MACRO.match(c[1])]
    instances = len(components) - len(fill)
    print(f"instances: {instances} without {len(fill)} fill cells, {len(macros)} macros, {len(cells)} standard cells")

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    target_aspect = settings["plan_aspect"]
    print(f"outline: die {width:.3f} x {height:.3f} um, width over height {aspect:.4f}, target {target_aspect} "
          f"within {100 * args.aspect_tolerance:.0f}%")
    if abs(aspect / target_aspect - 1) > args.aspect_tolerance:
        fail("outline", f"width over height is {aspect:.4f}, more than {100 * args.aspect_tolerance:.0f}% "
             f"from {target_aspect}")

    # Utilization: standard cells with spares and taps, and macros, over the core that the rows span
    sites = {r[3] for r in rows}
    if not sites <= set(sizes):
        sys.exit(f"check_final: no LEF size for the sites {', '.join(sorted(sites - set(sizes)))}")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] + sizes[r[3]][1] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in cells)
    macro_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in macros)
    utilization = (cell_area + macro_area) / core_area
    target, tolerance = settings["plan_utilization"], settings["plan_utilization_tolerance"]
    print(f"utilization: {100 * utilization:.2f}% ({cell_area:.0f} um2 cells, {macro_area:.0f} um2 macros, "
          f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um), target {100 * target:.0f}% "
          f"within {100 * tolerance:.0f} points")
    if abs(utilization - target) > tolerance:
        fail("utilization", f"{100 * utilization:.2f}% against {100 * target:.0f}%")

    # SLVT share of the logic cells, taps left out
    logic = [c for c in cells if not TAP.match(c[1])]
    flavours = {"L": 0, "R": 0, "SL": 0}
    for c in logic:
        match = FLAVOUR.search(c[1])
        if not match:
            sys.exit(f"check_final: {c[1]} has no threshold flavour")
        flavours[match.group(1)] += 1
    slvt = flavours["SL"] / max(len(logic), 1)
    print(f"threshold flavours: {len(logic)} cells, LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']} "
          f"({100 * slvt:.2f}%, at most {100 * args.slvt_max:.0f}%)")
    if not logic or slvt > args.slvt_max:
        fail("slvt", f"{100 * slvt:.2f}% of {len(logic)} cells are SLVT")

    # Spare share of the instances
    spares = [c for c in cells if SPARE.match(c[0])]
    share = len(spares) / max(instances, 1)
    print(f"spares: {len(spares)} of {instances} instances ({100 * share:.2f}%, at least {100 * args.spare_min:.0f}%)")
    if share < args.spare_min:
        fail("spare share", f"{100 * share:.2f}% of instances are spares")

    # Spare reach: every point of the rows against the farthest cell of each cluster
    clusters = {}
    for name, master, x, y, _ in spares:
        cell_width, cell_height = sizes[master]
        clusters.setdefault(SPARE.match(name).group(1), []).append((x, y, x + cell_width, y + cell_height))
    reach = settings["spare_reach"]
    if not clusters:
        fail("spare reach", "no spare cluster")
    else:
        names = list(clusters)
        extremes = cluster_extremes([clusters[key] for key in names])
        worst, worst_point, worst_cluster = 0.0, None, None
        for x0, y, x1, site in rows:
            xs = numpy.append(numpy.arange(x0, x1, REACH_STEP), x1)
            for row_y in (y, y + sizes[site][1]):
                distance = farthest_cell_distance(xs, row_y, extremes)
                nearest = distance.argmin(axis=1)
                reached = distance[numpy.arange(len(xs)), nearest]
                index = int(reached.argmax())
                if reached[index] > worst:
                    worst = float(reached[index])
                    worst_point = (float(xs[index]), row_y)
                    worst_cluster = names[int(nearest[index])]
        boxes = {key: (min(b[0] for b in group), min(b[1] for b in group), max(b[2] for b in group),
                       max(b[3] for b in group)) for key, group in clusters.items()}
        widest = max(boxes, key=lambda key: boxes[key][2] - boxes[key][0])
        tallest = max(boxes, key=lambda key: boxes[key][3] - boxes[key][1])
        print(f"spares: {len(clusters)} clusters, widest {widest} {boxes[widest][2] - boxes[widest][0]:.2f} um, "
              f"tallest {tallest} {boxes[tallest][3] - boxes[tallest][1]:.2f} um")
        row_height = min(sizes[site][1] for site in sites)
        loose = [key for key, box in boxes.items()
                 if box[2] - box[0] > settings["spare_cluster_width"] + 1e-3 or box[3] - box[1] > 2 * row_height + 1e-3]
        if loose:
            fail("spare clusters", f"{len(loose)} clusters are wider than {settings['spare_cluster_width']} um or "
                 f"span more than two rows, such as {loose[0]}")
        print(f"spares: farthest point of the rows at ({worst_point[0]:.2f}, {worst_point[1]:.2f}) is {worst:.1f} um "
              f"from the farthest cell of its nearest cluster {worst_cluster}, at most {reach:.0f} um")
        if worst > reach:
            fail("spare reach", f"the point ({worst_point[0]:.2f}, {worst_point[1]:.2f}) is {worst:.1f} um "
                 f"from the farthest cell of the nearest cluster {worst_cluster}")

    if failures:
        print(f"check_final: FAIL, {len(failures)} findings: {', '.join(failures)}")
        sys.exit(1)
    print("check_final: PASS")


if __name__ == "__main__":
    main()
