#!/usr/bin/env python3
# Design file list

import json
import sys

# Print the RTL files or include folders of design.json, one a line
try:
    design = json.load(open(sys.argv[1]))
except (OSError, ValueError) as error:
    sys.exit(f"design_files: can't read {sys.argv[1]}: {error}")
key = sys.argv[2] if len(sys.argv) > 2 else "files"
for name in design.get(key) or []:
    print(name)
