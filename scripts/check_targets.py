#!/usr/bin/env python3
"""Reedsport-QOS floorplan and scan targets"""

import argparse
import fnmatch
import glob
import json
import os
import re
import sys

import numpy

from check_final import cluster_extremes, farthest_cell_distance

PIN_SIDES = [
    ("noc_*", "north"),
    ("sch_*", "south"),
    ("frame_start*", "west"),
    ("reg_*", "west"),
    ("clk_*", "west"),
    ("rst_*", "west"),
    ("scan_*", "west"),
]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
FILL_MASTERS = ("FILLER", "DECAP")
PLAIN_FLOP = re.compile(r"^DFF")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_PASS = re.compile(r"^(BUF|INV|CKINV|HB)")
SPARE_PREFIX = re.compile(r"^spare_(c\d+|admit|regs)_")
# A reserved cluster may stand this far from the middle of the logic that B0 changes there
RESERVED_REACH = 30.0


class Failures:
    def __init__(self):
        self.items = []

    def add(self, check, message):
        self.items.append((check, message))
        print(f"FAIL {check}: {message}")


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*set\s+(\w+)\s+(.+?)\s*$")
    pending = None
    for line in open(path):
        if pending:
            pending[1] += " " + line.strip()
            if pending[1].count("{") > pending[1].count("}"):
                continue
            name, value = pending
            pending = None
        else:
            match = pattern.match(line)
            if not match:
                continue
            name, value = match.groups()
            if value.count("{") > value.count("}"):
                pending = [name, value]
                continue
        settings[name] = value.strip("{}").split() if value.startswith("{") else value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_sections(text):
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
        sections[name] = match.group(1) if match else None
    return sections


def statements(section):
    for part in section.split(";"):
        part = part.strip()
        if part.startswith("-"):
            yield part[1:].split()


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                             text).groups()]
    sections = def_sections(text)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if sections[name] is None:
            sys.exit(f"check_targets: {path} has no {name} section")

    components = {}
    for words in statements(sections["COMPONENTS"]):
        name, master = words[0], words[1]
        status, x, y, orient = None, None, None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                status = word
                x, y = int(words[index + 2]) / units, int(words[index + 3]) / units
                orient = words[index + 5]
        components[name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}

    pins = {}
    for words in statements(sections["PINS"]):
        name = words[0]
        if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
            continue
        layer, x, y = None, None, None
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
            if word in ("PLACED", "FIXED"):
                x, y = int(words[index + 2]) / units, int(words[index + 3]) / units
        pins[name] = {"layer": layer, "x": x, "y": y}

    nets = {}
    routed_layers = set()
    for words in statements(sections["NETS"]):
        name = words[0]
        joined = " ".join(words[1:])
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", joined.split("+")[0])
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", joined):
            routed_layers.add(layer)

    supply_layers = set()
    if sections["SPECIALNETS"]:
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", sections["SPECIALNETS"]):
            supply_layers.add(layer)
    return {"units": units, "die": die, "components": components, "pins": pins, "nets": nets,
            "routed_layers": routed_layers, "supply_layers": supply_layers}


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlaps(a, b, slack=1e-6):
    return a[0] < b[2] - slack and b[0] < a[2] - slack and a[1] < b[3] - slack and b[1] < a[3] - slack


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    failures = Failures()
    settings = read_settings(args.settings)
    plan = json.load(open(args.plan))
    if "FLOW_HOME" not in os.environ:
        sys.exit("check_targets: FLOW_HOME is not set, so the cell sizes can't be read")
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [os.path.join(lef_dir, name + ".lef") for name in ("fakeram7_64x256", "fakeram7_128x64",
                                                               "fakeregfile_128x64")]
    sizes = read_lef_sizes(lefs)
    print(f"check_targets: reading {args.def_path}")
    design = read_def(args.def_path)
    components = design["components"]

    unknown = sorted({c["master"] for c in components.values() if c["master"] not in sizes})
    if unknown:
        sys.exit(f"check_targets: no LEF size for {', '.join(unknown[:5])}")
    unplaced = [name for name, c in components.items() if c["status"] is None]
    if unplaced:
        failures.add("placement", f"{len(unplaced)} instances unplaced, such as {unplaced[0]}")
        sys.exit(1)

    # Outline
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if any(abs(a - b) > 0.001 for a, b in zip(design["die"], plan["die"])):
        failures.add("outline", f"die {design['die']} differs from the plan's {plan['die']}")
    print(f"outline: die {design['die'][2]:.3f} x {design['die'][3]:.3f} um, core {core_area:.0f} um2")

    # Utilization: cells, spares and taps plus macros, fill left out
    macros = {name: c for name, c in components.items() if c["master"].startswith("fake")}
    cells = {name: c for name, c in components.items() if name not in macros}
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells.values()
                    if not c["master"].startswith(FILL_MASTERS))
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in macros.values())
    utilization = (cell_area + macro_area) / core_area
    target = float(settings["plan_utilization"])
    tolerance = float(settings["plan_utilization_tolerance"])
    print(f"utilization: {100 * utilization:.1f}% ({cell_area:.0f} um2 cells, {macro_area:.0f} um2 macros), "
          f"target {100 * target:.0f}% within {100 * tolerance:.0f} points")
    if abs(utilization - target) > tolerance:
        failures.add("utilization", f"{100 * utilization:.1f}% against the plan's {100 * target:.0f}%; "
                     "re-derive the outline from the cell area")

    # Macros: inside the core, apart, N or MY only, pin edge facing its corridor
    halo = float(plan["macro_halo"])
    corridor = min(plan["corridors"])
    boxes = {name: box_of(c, sizes) for name, c in macros.items()}
    planned = len(plan.get("macros", []))
    if len(macros) != planned:
        failures.add("macros", f"found {len(macros)} macros, the floorplan places {planned}")
    for name, c in macros.items():
        box = boxes[name]
        if c["orient"] not in ("N", "FN"):
            failures.add("orientation", f"{name} is {c['orient']}, only N and MY (FN) are allowed")
            continue
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            failures.add("macros", f"{name} lies outside the core")
        for other, other_box in boxes.items():
            if other < name and overlaps(box, other_box):
                failures.add("macros", f"{name} overlaps {other}")
        # Pins stand on the west edge of an unflipped memory and on the east edge of a mirrored one
        need = corridor - 1.0 if c["master"] == "fakeram7_64x256" else 10.0
        if c["orient"] == "N":
            edge = box[0]
            room = edge - core[0]
            blockers = [b[2] for other, b in boxes.items() if other != name and b[2] <= edge + 1e-6
                        and b[1] < box[3] and box[1] < b[3]]
            if blockers:
                room = edge - max(blockers)
        else:
            edge = box[2]
            room = core[2] - edge
            blockers = [b[0] for other, b in boxes.items() if other != name and b[0] >= edge - 1e-6
                        and b[1] < box[3] and box[1] < b[3]]
            if blockers:
                room = min(blockers) - edge
        if room < need:
            failures.add("orientation", f"{name} ({c['orient']}) has {room:.1f} um before its pin edge, "
                         f"needs {need:.1f}")
    print(f"macros: {len(macros)} checked, corridor {corridor:.2f} um")

    # Keep-outs: no cell in a macro's halo or in the gaps between column pairs
    keepouts = [[b[0] - halo + 0.001, b[1] - halo + 0.001, b[2] + halo - 0.001, b[3] + halo - 0.001]
                for b in boxes.values()]
    margin = core[0]
    keepouts += [[x0 + margin, y0 + margin, x1 + margin, y1 + margin] for x0, y0, x1, y1 in plan["blockages"]]
    intruders = [name for name, c in cells.items()
                 if any(overlaps(box_of(c, sizes), k) for k in keepouts)]
    print(f"keep-outs: {len(keepouts)} areas, {len(intruders)} cells inside")
    if intruders:
        failures.add("keep-outs", f"{len(intruders)} cells inside macro halos or pair gaps, such as {intruders[0]}")

    # Pins: each interface on its edge, on a signal layer
    die = design["die"]
    top_layer = settings["signal_layer_max"]
    for name, pin in design["pins"].items():
        base = name.split("[")[0]
        sides = [side for pattern, side in PIN_SIDES if fnmatch.fnmatch(base, pattern)]
        if not sides:
            failures.add("pins", f"{name} belongs to no planned edge")
            continue
        if pin["x"] is None:
            failures.add("pins", f"{name} is not placed")
            continue
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1],
                     "north": die[3] - pin["y"]}
        side = min(distances, key=distances.get)
        if side != sides[0]:
            failures.add("pins", f"{name} is on the {side} edge, planned {sides[0]}")
        if pin["layer"] not in LAYER_ORDER or LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(top_layer):
            failures.add("layers", f"pin {name} is on {pin['layer']}, above {top_layer}")
    print(f"pins: {len(design['pins'])} checked")

    # Routing layers: signals up to M7, the top mesh on M8 and M9
    if top_layer != "M7" or settings["signal_layer_min"] not in ("M1", "M2"):
        failures.add("layers", f"signal layers are {settings['signal_layer_min']} to {top_layer}, not within M1 to M7")
    if settings["power_mesh_layers"] != ["M8", "M9"]:
        failures.add("layers", f"the power mesh is on {settings['power_mesh_layers']}, not M8 and M9")
    missing = {"M8", "M9"} - design["supply_layers"]
    if missing:
        failures.add("layers", f"the supply nets have no shapes on {', '.join(sorted(missing))}")
    high = [layer for layer in design["routed_layers"]
            if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer)]
    if high:
        failures.add("layers", f"signal wires on {', '.join(sorted(high))}")
    print(f"layers: signals {settings['signal_layer_min']} to {top_layer}, supply shapes on "
          f"{', '.join(sorted(design['supply_layers']))}")

    # Scan: every flop a scan flop but the listed synchronizers
    keep_plain = settings["scan_keep_plain"]
    plain = [name for name, c in cells.items() if PLAIN_FLOP.match(c["master"])]
    unlisted = [name for name in plain if not any(fnmatch.fnmatchcase(name, p) for p in keep_plain)]
    scan = [name for name, c in cells.items() if SCAN_FLOP.match(c["master"])]
    print(f"scan: {len(scan)} scan flops, {len(plain) - len(unlisted)} plain flops kept as synchronizers")
    if unlisted:
        failures.add("scan", f"{len(unlisted)} plain flops are not synchronizers, such as {unlisted[0]}")
    if len(plain) - len(unlisted) != 4:
        failures.add("scan", f"{len(plain) - len(unlisted)} synchronizer flops, expected the four reset synchronizer stages")

    # Spares: their share, their reach and their clocks
    spares = {name: c for name, c in cells.items() if SPARE_PREFIX.match(name)}
    share = len(spares) / len(components)
    print(f"spares: {len(spares)} of {len(components)} instances ({100 * share:.2f}%)")
    if share < 0.02:
        failures.add("spares", f"{100 * share:.2f}% of instances, below 2%")
    clusters = {}
    for name, c in spares.items():
        clusters.setdefault(SPARE_PREFIX.match(name).group(1), []).append(box_of(c, sizes))
    centres = {key: (sum((b[0] + b[2]) / 2 for b in group) / len(group),
                     sum((b[1] + b[3]) / 2 for b in group) / len(group)) for key, group in clusters.items()}

    # Reach: every point of the cell area on a 1 um grid against the farthest cell of each cluster
    reach = float(settings["spare_reach"])
    worst, worst_point = 0.0, None
    if clusters:
        extremes = cluster_extremes(list(clusters.values()))
        xs = numpy.arange(core[0], core[2] + 1e-6, 1.0)
        for y in numpy.arange(core[1], core[3] + 1e-6, 1.0):
            free = numpy.ones(len(xs), dtype=bool)
            for k in keepouts:
                if k[1] <= y <= k[3]:
                    free &= ~((xs >= k[0]) & (xs <= k[2]))
            if not free.any():
                continue
            nearest = farthest_cell_distance(xs[free], y, extremes).min(axis=1)
            index = int(nearest.argmax())
            if nearest[index] > worst:
                worst, worst_point = float(nearest[index]), (round(float(xs[free][index]), 3), round(float(y), 3))
    print(f"spares: {len(clusters)} clusters, farthest point {worst_point} {worst:.1f} um from the farthest cell "
          f"of its nearest cluster")
    if not clusters or worst > reach:
        failures.add("spares", f"the point {worst_point} is {worst:.1f} um from the farthest cell of the nearest "
                     f"cluster, over {reach}")
    for kind in ("admit", "regs"):
        if kind not in centres:
            failures.add("spares", f"no reserved cluster beside {kind}")
            continue
        pattern = settings[f"spare_{kind}_pattern"][0]
        members = [box_of(c, sizes) for name, c in cells.items()
                   if fnmatch.fnmatchcase(name, pattern) and not name.startswith("spare_")]
        if not members:
            failures.add("spares", f"no cell matches {pattern} to reserve a cluster beside")
            continue
        # Take the cell nearest to all the others by wire as the middle of the logic
        points = [((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for b in members]
        xs = sorted(p[0] for p in points)
        ys = sorted(p[1] for p in points)

        def spread(values, value):
            return sum(abs(value - v) for v in values)

        unit_x, unit_y = min(points, key=lambda p: spread(xs, p[0]) + spread(ys, p[1]))
        distance = abs(unit_x - centres[kind][0]) + abs(unit_y - centres[kind][1])
        print(f"spares: the {kind} cluster stands {distance:.1f} um from the middle of {len(members)} cells")
        if distance > RESERVED_REACH:
            failures.add("spares", f"the {kind} cluster stands {distance:.1f} um from its logic, over {RESERVED_REACH}")

    drivers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            drivers.setdefault(net, []).append((instance, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    def clock_root(instance, pin):
        for _ in range(64):
            net = net_of.get((instance, pin))
            if net is None:
                return None, f"{instance}/{pin} is unconnected"
            sources = [(i, p) for i, p in drivers[net] if i == "PIN" or p in ("Y", "GCLK", "Q", "QN")]
            if not sources:
                return None, f"net {net} has no driver"
            source_instance, source_pin = sources[0]
            if source_instance == "PIN":
                return source_pin, None
            master = components[source_instance]["master"]
            if source_pin == "Y" and CLOCK_PASS.match(master):
                instance, pin = source_instance, "A"
                continue
            return None, f"{source_instance} ({master}) drives it"
        return None, "the clock path is too deep"

    spare_flops = [name for name, c in spares.items() if SCAN_FLOP.match(c["master"])]
    for name in spare_flops:
        root, reason = clock_root(name, "CLK")
        if root != "clk_core":
            failures.add("spare clocks", f"{name} is not on an ungated clk_core leaf: {reason or root}")
    print(f"spares: {len(spare_flops)} spare flops traced to their clock")
    if len(spare_flops) < 2 * len(clusters):
        failures.add("spares", f"{len(spare_flops)} spare flops in {len(clusters)} clusters, two each expected")

    if failures.items:
        print(f"check_targets: FAIL, {len(failures.items)} findings")
        sys.exit(1)
    print("check_targets: PASS")


if __name__ == "__main__":
    main()
