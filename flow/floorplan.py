#!/usr/bin/env python3
"""Reedsport-QOS floorplan"""

import argparse
import json
import math
import os
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
TRACK_M4 = 0.048
GRID = 0.001

ROB = "fakeram7_64x256"
TAG = "fakeregfile_128x64"
HISTORY = "fakeram7_128x64"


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
        if value.startswith("{"):
            settings[name] = value.strip("{}").split()
            continue
        try:
            settings[name] = float(value)
        except ValueError:
            settings[name] = value
    return settings


def macro_size(lef_dir, master):
    text = open(os.path.join(lef_dir, master + ".lef")).read()
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not match:
        sys.exit(f"floorplan: no SIZE in the LEF of {master}")
    return float(match.group(1)), float(match.group(2))


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def snap_near(value, step):
    return round(value / step) * step


def nm(value):
    return round(value, 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the number of reorder buffers")
    parser.add_argument("--out", required=True, help="folder for plan.tcl and plan.json")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = {master: macro_size(lef_dir, master) for master in (ROB, TAG, HISTORY)}
    rob_width, rob_height = sizes[ROB]
    tag_width, tag_height = sizes[TAG]
    history_width, history_height = sizes[HISTORY]

    # Count the reorder buffers, one for each master
    rob_count = len(re.findall(rf"^\s*{ROB}\s", open(args.netlist).read(), re.M))
    if not 12 <= rob_count <= 16:
        sys.exit(f"floorplan: {args.netlist} has {rob_count} {ROB} instances, the plan holds 12 to 16")

    # Size the core from the area figures
    macro_area = rob_count * rob_width * rob_height + tag_width * tag_height + history_width * history_height
    core_area = (settings["plan_cell_area"] + macro_area) / settings["plan_utilization"]
    aspect = settings["plan_aspect"]
    core_width = snap_up(math.sqrt(core_area * aspect), SITE_WIDTH)
    core_height = snap_up(math.sqrt(core_area / aspect), ROW_HEIGHT)
    margin = settings["core_margin"]
    die_width = core_width + 2 * margin
    die_height = core_height + 2 * margin
    print(f"floorplan: macros {macro_area:.1f} um2, core {core_width:.3f} x {core_height:.3f} um "
          f"({core_width * core_height:.0f} um2), planned utilization "
          f"{(settings['plan_cell_area'] + macro_area) / (core_width * core_height):.4f}")

    # Derive the corridor width from the core width
    gap = settings["pair_gap"]
    corridor = (core_width - 6 * rob_width - 2 * gap) / 3
    corridor = snap_down(corridor, GRID)
    spare_width = core_width - 6 * rob_width - 2 * gap - 3 * corridor
    corridors = [corridor, corridor + spare_width, corridor]
    print(f"floorplan: corridors {', '.join(f'{c:.3f}' for c in corridors)} um")

    # Stack three tiers on the M4 track grid so that macro pins sit on tracks, a few tracks apart
    # because the lowest pin of a memory that abuts the one below it has no clean way in
    tier_count = int(settings["tier_count"])
    tier_pitch = snap_up(rob_height + settings["tier_gap"], TRACK_M4)
    tier_base = snap_near(settings["south_band"], TRACK_M4)
    tiers = [tier_base + index * tier_pitch for index in range(tier_count)]
    tiers_top = tiers[-1] + rob_height
    north_band = core_height - tiers_top
    print(f"floorplan: tiers at {', '.join(f'{t:.3f}' for t in tiers)}, top {tiers_top:.3f}, "
          f"north band {north_band:.3f} um")

    # Place the column pairs from west to east
    pairs = []
    x = 0.0
    for index in range(3):
        left = x
        right = left + rob_width + corridors[index]
        pairs.append({"left": nm(left), "right": nm(right), "corridor": [nm(left + rob_width), nm(right)],
                      "end": nm(right + rob_width)})
        x = right + rob_width + gap
    if abs(pairs[-1]["end"] - core_width) > GRID / 2:
        sys.exit(f"floorplan: the east pair ends at {pairs[-1]['end']} but the core at {core_width}")

    # Give masters 0-3 the west pair's lower tiers and the rest to the middle pair, then the east,
    # each pair filled tier by tier from the south, mirrored column first, as the return path's
    # corridor merge numbers them
    rest = rob_count - 4
    middle_count = (rest + 1) // 2
    counts = [4, middle_count, rest - middle_count]
    slots = []
    for pair_index, pair in enumerate(pairs):
        for position in range(counts[pair_index]):
            tier = position // 2
            mirrored = position % 2 == 0
            slots.append({"x": pair["left"] if mirrored else pair["right"], "y": tiers[tier],
                          "orient": "MY" if mirrored else "R0", "pair": pair_index, "tier": tier})
    for master, slot in enumerate(slots):
        slot["master"] = master
    print(f"floorplan: {rob_count} reorder buffers, {', '.join(str(c) for c in counts)} in the west, "
          f"middle and east pairs")

    # Put the tag table in the south band under the east corridor, near the read returns
    east_corridor = pairs[2]["corridor"]
    tag_x = snap_near((east_corridor[0] + east_corridor[1]) / 2 - tag_width / 2, SITE_WIDTH)
    tag_y = snap_near((tier_base - tag_height) / 2, TRACK_M4)
    # Put the history memory against the west edge of the regulator region, pins facing east
    history_x = 0.0
    history_y = tiers[2]

    halo = settings["macro_halo"]
    macros = [{"role": "rob", "master": ROB, "index": slot["master"], "x": nm(slot["x"]), "y": nm(slot["y"]),
               "orient": slot["orient"], "width": rob_width, "height": rob_height} for slot in slots]
    macros.append({"role": "tag", "master": TAG, "index": 0, "x": nm(tag_x), "y": nm(tag_y), "orient": "R0",
                   "width": tag_width, "height": tag_height})
    macros.append({"role": "history", "master": HISTORY, "index": 0, "x": nm(history_x), "y": nm(history_y),
                   "orient": "MY", "width": history_width, "height": history_height})

    # Block each gap between pairs as high as the memories on either side of it reach
    def stack_top(pair_index, orient):
        tops = [slot["y"] + rob_height for slot in slots if slot["pair"] == pair_index and slot["orient"] == orient]
        return max(tops, default=tiers[0])

    blockages = []
    for index in range(2):
        top = max(stack_top(index, "R0"), stack_top(index + 1, "MY"))
        blockages.append([nm(pairs[index]["end"]), nm(tiers[0]), nm(pairs[index + 1]["left"]), nm(top)])

    regions = {
        "south_band": [0.0, 0.0, nm(core_width), nm(tier_base)],
        "north_band": [0.0, nm(tiers_top), nm(core_width), nm(core_height)],
        "regulator_region": [0.0, nm(tiers[2]), nm(pairs[0]["end"]), nm(tiers_top)],
    }

    # Mark the cell area, sampled on a fine grid, to plan and check the spare reach
    step = 1.0
    keepouts = [[m["x"] - halo, m["y"] - halo, m["x"] + m["width"] + halo, m["y"] + m["height"] + halo]
                for m in macros] + blockages

    def in_cell_area(px, py):
        for box in keepouts:
            if box[0] <= px <= box[2] and box[1] <= py <= box[3]:
                return False
        return True

    samples = []
    for ix in range(int(core_width / step) + 1):
        for iy in range(int(core_height / step) + 1):
            px, py = min(ix * step, core_width), min(iy * step, core_height)
            if in_cell_area(px, py):
                samples.append((px, py))

    # Plan to the farthest corner of a cluster's own footprint, less a little for snapping it to sites and rows
    cluster_width = settings["spare_cluster_width"]
    cluster_height = 2 * ROW_HEIGHT
    reach = settings["spare_reach"] - settings["spare_snap"]
    pitch = settings["spare_pitch"]

    def reach_of(point, cluster):
        return (abs(point[0] - cluster[0]) + abs(point[1] - cluster[1]) + cluster_width / 2 + cluster_height / 2)

    def fits(centre):
        left, right = centre[0] - cluster_width / 2, centre[0] + cluster_width / 2
        bottom, top = centre[1] - cluster_height / 2, centre[1] + cluster_height / 2
        if left < 0 or bottom < 0 or right > core_width or top > core_height:
            return False
        steps = int(math.ceil(cluster_width / step))
        edge = [left + (right - left) * k / steps for k in range(steps + 1)]
        return all(in_cell_area(px, py) for px in edge for py in (bottom, top))

    # Lay two rows of clusters in each band and a column down each corridor
    clusters = []

    def band_rows(bottom, top, left, right):
        height = top - bottom
        count = max(1, math.ceil((right - left) / pitch))
        across = (right - left) / count
        for row in (bottom + height / 4, bottom + 3 * height / 4):
            for index in range(count):
                clusters.append([left + across * (index + 0.5), row])

    band_rows(0.0, tier_base, 0.0, core_width)
    band_rows(tiers_top, core_height, 0.0, core_width)
    band_rows(tiers[2] + history_height + halo, tiers_top, 0.0, pairs[0]["end"])
    band_rows(tiers[2], tiers[2] + history_height + halo, history_width + halo, pairs[0]["end"])
    for index, pair in enumerate(pairs):
        low, high = pair["corridor"]
        top = max(stack_top(index, "MY"), stack_top(index, "R0"))
        half_width = (high - low) / 2
        along = 2 * (reach - half_width - cluster_width / 2 - cluster_height / 2)
        count = max(1, math.ceil((top - tiers[0]) / along))
        for k in range(count):
            clusters.append([(low + high) / 2, tiers[0] + (top - tiers[0]) * (k + 0.5) / count])

    # Move each cluster whose footprint meets a keep-out or the core edge to the nearest place it fits
    places = [p for p in samples if fits(p)]
    for cluster in clusters:
        if not fits(cluster):
            cluster[:] = min(places, key=lambda p: abs(p[0] - cluster[0]) + abs(p[1] - cluster[1]))

    # Add a cluster at the farthest point until every point is within reach, for tiers left empty
    while True:
        worst = 0.0
        worst_point = None
        for point in samples:
            nearest = min(reach_of(point, cluster) for cluster in clusters)
            if nearest > worst:
                worst, worst_point = nearest, point
        if worst <= reach:
            break
        added = min(places, key=lambda p: abs(p[0] - worst_point[0]) + abs(p[1] - worst_point[1]))
        if list(added) in clusters:
            sys.exit(f"floorplan: no spare cluster can reach {worst_point}")
        clusters.append(list(added))
    print(f"floorplan: {len(clusters)} spare clusters, farthest point {worst:.1f} um from the far corner of one, "
          f"at {worst_point}")

    plan = {
        "core": [nm(margin), nm(margin), nm(margin + core_width), nm(margin + core_height)],
        "die": [0.0, 0.0, nm(die_width), nm(die_height)],
        "core_width": nm(core_width), "core_height": nm(core_height),
        "plan_utilization": settings["plan_utilization"],
        "macro_area": nm(macro_area),
        "corridors": [nm(c) for c in corridors],
        "tiers": [nm(t) for t in tiers], "tier_pitch": nm(tier_pitch), "tiers_top": nm(tiers_top),
        "pairs": pairs, "macro_halo": halo,
        "macros": macros, "blockages": blockages, "regions": regions,
        "spare_clusters": [[nm(x), nm(y)] for x, y in clusters],
        "spare_plan_reach": reach, "spare_worst_um": round(worst, 2),
    }
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "plan.json"), "w") as handle:
        json.dump(plan, handle, indent=1)

    # Write the same plan for the layout scripts, in die coordinates
    def die(value):
        return f"{nm(value + margin):.3f}"

    lines = ["# Generated by flow/floorplan.py from flow/settings.tcl, the macro LEFs and the netlist; do not edit",
             f"set fp_die {{0 0 {die_width:.3f} {die_height:.3f}}}",
             f"set fp_core {{{margin:.3f} {margin:.3f} {margin + core_width:.3f} {margin + core_height:.3f}}}",
             f"set fp_tiers_top {die(tiers_top)}",
             "set fp_macros {"]
    for m in macros:
        lines.append(f"  {{{m['role']} {m['master']} {m['index']} {die(m['x'])} {die(m['y'])} {m['orient']}}}")
    lines.append("}")
    lines.append("set fp_blockages {")
    for box in blockages:
        lines.append("  {" + " ".join(die(v) for v in box) + "}")
    lines.append("}")
    lines.append("set fp_spare_clusters {")
    for x, y in clusters:
        lines.append(f"  {{{die(x)} {die(y)}}}")
    lines.append("}")
    with open(os.path.join(args.out, "plan.tcl"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"floorplan: wrote {args.out}/plan.tcl and plan.json")


if __name__ == "__main__":
    main()
