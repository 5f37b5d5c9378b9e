#!/usr/bin/env python3
"""Reedsport-QOS bad input for the layer XOR"""

import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--site", type=float, default=0.054, help="site width in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cells()[0]

    # Move the first standard cell of the top by one site to the east
    for instance in top.each_inst():
        name = instance.cell.name
        if name.endswith("_ASAP7_75t_R") or name.endswith("_ASAP7_75t_L") or name.endswith("_ASAP7_75t_SL"):
            instance.transform(db.DTrans(args.site, 0.0))
            print(f"move: {name} at {instance.dbbox().p1} moved by {args.site} um")
            break
    layout.write(args.out)
    print(f"move: wrote {args.out}")


if __name__ == "__main__":
    main()
