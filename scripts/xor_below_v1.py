#!/usr/bin/env python3
"""Reedsport-QOS layer XOR between two revisions"""

import argparse
import re
import sys

import klayout.db as db

# Layers that a metal-only change may touch, by their names in the platform's layer properties
METAL_ONLY = re.compile(r"^(V[1-9]|M[2-9])\b")


def layer_names(properties):
    names = {}
    text = open(properties).read()
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*)</name>", text):
        names[(int(match.group(1)), int(match.group(2)))] = match.group(3).strip()
    return names


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        sys.exit(f"xor: FAIL, cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"xor: FAIL, {path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="GDS of the base revision")
    parser.add_argument("--respin", required=True, help="GDS of the metal-only revision")
    parser.add_argument("--layers", required=True, help="KLayout layer properties of the platform")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    names = layer_names(args.layers)
    base, base_top = read(args.base)
    respin, respin_top = read(args.respin)
    print(f"xor: {args.base} ({base_top.name}) against {args.respin} ({respin_top.name})")
    if base.dbu != respin.dbu:
        sys.exit(f"xor: FAIL, database units differ ({base.dbu} and {respin.dbu})")

    # Collect every layer of either file
    keys = set()
    for layout in (base, respin):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    store = db.DeepShapeStore()
    store.threads = args.threads
    below_failed = []
    unread = []
    for key in sorted(keys):
        name = names.get(key, "unnamed")
        regions = []
        for layout, top in ((base, base_top), (respin, respin_top)):
            index = layout.find_layer(*key)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        texts = [0, 0]
        for side, (layout, top) in enumerate(((base, base_top), (respin, respin_top))):
            index = layout.find_layer(*key)
            if index is not None:
                texts[side] = db.Texts(top.begin_shapes_rec(index)).count()

        # Compare the polygons of the two revisions, and the label counts
        try:
            difference = regions[0] ^ regions[1]
            count = difference.count()
        except Exception as error:
            unread.append(f"{key[0]}/{key[1]}")
            print(f"xor: layer {key[0]}/{key[1]} ({name}) could not be compared: {error}")
            continue
        metal_only = bool(METAL_ONLY.match(name))
        label_change = texts[0] != texts[1]
        side = "V1 and above" if metal_only else "below V1"
        print(f"xor: layer {key[0]:>3}/{key[1]:<3} {name:<22} {side:<13} "
              f"{count} differences, {difference.area() * base.dbu * base.dbu:.4f} um2"
              + (f", labels {texts[0]} and {texts[1]}" if label_change else ""))
        if not metal_only and (count or label_change):
            below_failed.append(f"{key[0]}/{key[1]} {name}")

    if unread:
        print(f"xor: FAIL, {len(unread)} layers could not be compared: {', '.join(unread)}")
        sys.exit(1)
    if below_failed:
        print(f"xor: FAIL, {len(below_failed)} layers below V1 differ: {', '.join(below_failed)}")
        sys.exit(1)
    print("xor: pass, no difference below V1")


if __name__ == "__main__":
    main()
