#!/usr/bin/env python3
"""Reedsport-QOS B0 route splice"""

import argparse
import re
import sys


def sections(path):
    """Return the DEF's lines and {section: (first, last)} line ranges of VIAS and NETS"""
    lines = open(path).read().split("\n")
    found = {}
    for name in ("VIAS", "NETS"):
        starts = [index for index, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line)]
        ends = [index for index, line in enumerate(lines) if line.strip() == f"END {name}"]
        if len(starts) > 1 or len(ends) != len(starts) or (starts and ends[0] < starts[0]):
            sys.exit(f"splice: {path} has no single {name} section")
        if starts:
            found[name] = (starts[0], ends[0])
    if "NETS" not in found:
        sys.exit(f"splice: {path} has no NETS section")
    return lines, found


def entries(lines, first, last):
    """Return the section's entries in order as (name, [lines])"""
    result = []
    for line in lines[first + 1:last]:
        header = re.match(r"\s*- (\S+)", line)
        if header:
            result.append((header.group(1), [line]))
        elif result:
            result[-1][1].append(line)
        elif line.strip():
            sys.exit(f"splice: a line outside any entry: {line.strip()}")
    for name, text in result:
        if not text[-1].rstrip().endswith(";"):
            sys.exit(f"splice: entry {name} does not end with a semicolon")
    return result


def pins(text):
    """Return the connections of a net entry, the pairs ahead of its first option"""
    head = " ".join(text).split(" + ")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="reconnected DEF, with the changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF in which the changed nets were routed")
    parser.add_argument("--nets", required=True, help="list of the changed nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = [line.strip() for line in open(args.nets) if line.strip() and not line.startswith("#")]
    if not changed:
        sys.exit(f"splice: no nets in {args.nets}")
    base_lines, base_sections = sections(args.base)
    routed_lines, routed_sections = sections(args.routed)

    # Take each changed net's entry from the routed DEF, with the same connections
    routed_nets = dict(entries(routed_lines, *routed_sections["NETS"]))
    base_nets = entries(base_lines, *base_sections["NETS"])
    base_names = {name for name, _ in base_nets}
    for name in changed:
        if name not in base_names or name not in routed_nets:
            sys.exit(f"splice: changed net {name} is missing from {args.base if name not in base_names else args.routed}")
    nets = []
    wired = 0
    for name, text in base_nets:
        if name in changed:
            if pins(routed_nets[name]) != pins(text):
                sys.exit(f"splice: net {name} has other connections in {args.routed}")
            text = routed_nets[name]
            wired += "+ ROUTED" in " ".join(text)
        nets.append((name, text))
    print(f"splice: {len(changed)} changed nets taken from {args.routed}, {wired} of them with wires")

    # Add the vias that the router defined for the new wires
    vias = []
    if "VIAS" in base_sections:
        vias = entries(base_lines, *base_sections["VIAS"])
    known = dict(vias)
    added = 0
    if "VIAS" in routed_sections:
        for name, text in entries(routed_lines, *routed_sections["VIAS"]):
            if name in known:
                if known[name] != text:
                    sys.exit(f"splice: via {name} differs between the two DEFs")
                continue
            used = any(re.search(rf"\s{re.escape(name)}(\s|$)", line) for net in changed for line in routed_nets[net])
            if used:
                vias.append((name, text))
                added += 1
    print(f"splice: {added} vias added")

    # Write the base DEF with both sections replaced
    if added and "VIAS" not in base_sections:
        sys.exit(f"splice: {args.base} has no VIAS section for the router's vias")
    replaced = {"NETS": nets}
    if "VIAS" in base_sections:
        replaced["VIAS"] = vias
    out = []
    position = 0
    for section in sorted(replaced, key=lambda name: base_sections[name][0]):
        first, last = base_sections[section]
        out.extend(base_lines[position:first])
        out.append(f"{section} {len(replaced[section])} ;")
        out.extend(line for _, text in replaced[section] for line in text)
        out.append(f"END {section}")
        position = last + 1
    out.extend(base_lines[position:])
    open(args.out, "w").write("\n".join(out))
    print(f"splice: wrote {args.out}")


if __name__ == "__main__":
    main()
