#!/usr/bin/env python3
# Netlist port removal

import re
import sys

# Turn an output port of a flat netlist into an inner wire
source, target, port = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

# Drop the name from the module's port list
start = text.index("module ")
header_end = text.index(");", start)
header = text[start:header_end]
names = re.findall(r"\b" + re.escape(port) + r"\b", header)
if len(names) != 1:
    sys.exit(f"remove_port: {port} appears {len(names)} times in the port list of {source}")
header = re.sub(r",\s*\b" + re.escape(port) + r"\b(?=\s*$)", "", header)
header = re.sub(r"\b" + re.escape(port) + r"\b\s*,\s*", "", header)
text = text[:start] + header + text[header_end:]

# Declare it as a wire
declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text)
if count != 1:
    sys.exit(f"remove_port: found {count} output declarations of {port} in {source}")
open(target, "w").write(text)
print(f"remove_port: {port} is a wire in {target}")
