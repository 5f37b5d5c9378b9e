#!/usr/bin/env python3
# Content stamp

import hashlib
import os
import sys

# Hash every input, so that a stage reruns on a change of content and not of date
# An argument such as value:N_MASTERS=16 stands for itself.
stamp = sys.argv[1]
lines = []
for name in sys.argv[2:]:
    if name.startswith("value:"):
        lines.append(f"{name}\n")
        continue
    if not os.path.isfile(name):
        sys.exit(f"content_stamp: {name} is missing")
    digest = hashlib.sha256(open(name, "rb").read()).hexdigest()
    lines.append(f"{digest}  {name}\n")
text = "".join(lines)

# Rewrite the stamp only when the hashes change
old = open(stamp).read() if os.path.exists(stamp) else None
if text != old:
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as out:
        out.write(text)
    print(f"content_stamp: {stamp} changed")
