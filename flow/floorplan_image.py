# Reedsport-QOS floorplan picture
# Generates doc/floorplan.png with `make floorplan-image`.

import argparse
import re
import struct
import zlib

import klayout.db as db
import klayout.lay as lay

UNITS = {
    "u_noc_slave": ("NoC slave", "#1f77b4"),
    "u_admit": ("admission", "#d62728"),
    "u_regulation": ("regulation", "#2ca02c"),
    "u_reorder": ("reorder", "#9467bd"),
    "u_sched_master": ("scheduler master", "#ff7f0e"),
}
OTHER = ("top level and buffers", "#8c8c8c")
MACRO = ("memories", "#404040")
EDGES = {"north": "#e377c2", "south": "#17becf", "west": "#bcbd22", "east": "#7f7f7f"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_sizes(lef_paths):
    """Return {master: (width, height)} in microns from the LEF files"""
    sizes = {}
    for path in lef_paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def read_def(path):
    """Return the die box, the placed components and the pin points, in database units"""
    die, units, components, pins = None, 1000, [], []
    section = None
    pin = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if placed:
                    components.append((words[1].replace("\\", ""), words[2], int(placed[1]), int(placed[2]), placed[3]))
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1] if "USE SIGNAL" in line or "USE CLOCK" in line else None
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if placed and pin:
                    pins.append((pin, int(placed[1]), int(placed[2])))
    return die, units, components, pins


def unit_of_cells(netlist_path, spread_rounds=12, net_limit=40):
    """Return {instance: unit}, the registers by their names and other cells by the units they connect to"""
    connections = {}
    with open(netlist_path) as netlist:
        text = netlist.read()
    for statement in text.split(";"):
        found = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not found or found[1] in ("module", "input", "output", "wire", "assign"):
            continue
        nets = re.findall(r"\.\w+\(([^()]*)\)", found[3])
        connections[found[2].lstrip("\\")] = [net.strip() for net in nets if net.strip()]
    units = {}
    for name in connections:
        prefix = name.split(".")[0]
        if "." in name and prefix in UNITS:
            units[name] = prefix
    members = {}
    for name, nets in connections.items():
        for net in nets:
            members.setdefault(net, []).append(name)

    # Give each unnamed cell the unit that most of its neighbours already have, over a few rounds
    for _ in range(spread_rounds):
        found = {}
        for name, nets in connections.items():
            if name in units:
                continue
            votes = {}
            for net in nets:
                if len(members[net]) > net_limit:
                    continue
                for other in members[net]:
                    if other in units:
                        votes[units[other]] = votes.get(units[other], 0) + 1
            if votes:
                found[name] = max(votes, key=votes.get)
        if not found:
            break
        units.update(found)
    return units


def mark_generated(path, text):
    """Put a text chunk saying how the picture was made right after the PNG header chunk"""
    data = open(path, "rb").read()
    body = b"Comment\0" + text.encode()
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 25
    open(path, "wb").write(data[:header_end] + chunk + data[header_end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, units, components, pins = read_def(args.def_path)
    print(f"picture: {len(components)} components and {len(pins)} pins read from {args.def_path}")
    cell_units = unit_of_cells(args.netlist)
    print(f"picture: {len(cell_units)} cells given a unit from {args.netlist}")

    # Draw one layer for each unit, the memories, and the pins of each edge
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("reedsport_qos")
    layers = {}
    for key, (label, colour) in list(UNITS.items()) + [("other", OTHER), ("macro", MACRO)]:
        layers[key] = (layout.layer(len(layers) + 1, 0), label, colour)
    for edge, colour in EDGES.items():
        layers[edge] = (layout.layer(len(layers) + 1, 0), f"{edge} pins", colour)
    outline = layout.layer(100, 0)
    legend = layout.layer(101, 0)
    x0, y0, x1, y1 = die
    top.shapes(outline).insert(db.Box(x0, y0, x1, y1))

    # Draw the cells, each in the colour of its top-level instance
    counts = {}
    edge_counts = {}
    for name, master, x, y, orient in components:
        if PHYSICAL.match(master) or master not in sizes:
            continue
        width, height = (round(value * units) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master.startswith("fake"):
            key = "macro"
        else:
            key = cell_units.get(name, "other")
        counts[key] = counts.get(key, 0) + 1
        top.shapes(layers[key][0]).insert(db.Box(x, y, x + width, y + height))

    # Mark each pin with a square large enough to see, in the colour of its edge
    mark = round(1.5 * units)
    for name, x, y in pins:
        gaps = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(gaps, key=gaps.get)
        edge_counts[edge] = edge_counts.get(edge, 0) + 1
        top.shapes(layers[edge][0]).insert(db.Box(x - mark, y - mark, x + mark, y + mark))

    # Write the legend below the die
    step = (y1 - y0) // 14
    column = (x1 - x0) // 3
    entries = [key for key in layers if key in counts or key in edge_counts]
    for index, key in enumerate(entries):
        layer, label, _ = layers[key]
        text_x = x0 + (index % 3) * column
        text_y = y0 - step * (1 + index // 3)
        top.shapes(layer).insert(db.Box(text_x, text_y, text_x + step // 2, text_y + step // 2))
        top.shapes(legend).insert(db.Text(label, db.Trans(text_x + step * 2 // 3, text_y)))

    # Render with solid fills and save
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("default-text-size", "0")
    view.set_config("text-font", "0")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "reedsport_qos"
    for key, (layer, label, colour) in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0
        # Frame the memories in white so that abutting ones stay apart
        if key == "macro":
            properties.frame_color = 0xFFFFFF
            properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    for layer, colour in ((outline, "#000000"), (legend, "#000000")):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    bbox = top.dbbox()
    height = round(args.width * bbox.height() / bbox.width())
    view.save_image(args.out, args.width, height)
    mark_generated(args.out, f"generated by flow/floorplan_image.py from {args.def_path}")
    for key, count in sorted(counts.items()):
        print(f"picture: {layers[key][1]}: {count} cells")
    print(f"picture: wrote {args.out}, {args.width} by {height} pixels")


if __name__ == "__main__":
    main()
