#!/usr/bin/env python3
import re
import sys

listing, config = sys.argv[1], sys.argv[2]
removed = [name.strip() for name in open(listing) if name.strip()]
if not removed:
    sys.exit(f"no removed gates in {listing}")

names = ['"u_errors.*"', '"u_ecc.group_*"'] + [f'"{name}"' for name in removed]
lines = []
for start in range(0, len(names), 8):
    lines.append(", ".join(names[start:start + 8]))
entry = "except = [" + (",\n          ".join(lines)) + "]"

text = open(config).read()
pattern = re.compile(r"^except = \[.*?\]$", re.S | re.M)
if len(pattern.findall(text)) != 1:
    sys.exit(f"expected exactly one except list in {config}")
open(config, "w").write(pattern.sub(lambda match: entry, text))
print(f"{config}: except list of {len(removed)} removed gates from {listing}")
