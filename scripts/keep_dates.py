#!/usr/bin/env python3

import hashlib
import json
import os
import sys

record_path = sys.argv[1]
roots = sys.argv[2:]

try:
    with open(record_path) as handle:
        record = json.load(handle)
except FileNotFoundError:
    record = {}

paths = []
for root in roots:
    if os.path.isfile(root):
        paths.append(root)
        continue
    for folder, _, names in os.walk(root):
        paths.extend(os.path.join(folder, name) for name in names)

# A fresh checkout dates every file now. An input whose content matches the record gets its
# recorded date back, so the flow redoes a stage only when the content of one of its inputs changes.
kept = 0
for path in sorted(paths):
    with open(path, "rb") as handle:
        digest = hashlib.sha1(handle.read()).hexdigest()
    entry = record.get(path)
    if entry and entry["sha1"] == digest:
        os.utime(path, ns=(entry["mtime_ns"], entry["mtime_ns"]))
        kept += 1
    else:
        record[path] = {"sha1": digest, "mtime_ns": os.stat(path).st_mtime_ns}

os.makedirs(os.path.dirname(record_path) or ".", exist_ok=True)
with open(record_path, "w") as handle:
    json.dump(record, handle, indent=1, sort_keys=True)
print(f"keep_dates: {kept} of {len(paths)} inputs unchanged")
