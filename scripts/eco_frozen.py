#!/usr/bin/env python3
"""Except list of the ECO's frozen table"""
import re
import sys

removed_path, config_path = sys.argv[1:3]

# Cells of the swept cones and their antenna diodes; fill cells are not judged
names = []
for line in open(removed_path):
    words = line.split()
    if len(words) == 2 and words[1] != "fill":
        names.append(words[0])
names.sort()

rows = []
for start in range(0, len(names), 8):
    rows.append("    " + ", ".join(f'"{name}"' for name in names[start:start + 8]) + ",")
block = "except = [\n" + "\n".join(rows) + "\n]"

text = open(config_path).read()
text, count = re.subn(r"except = \[[^\]]*\]", lambda match: block, text, count=1)
if count != 1:
    sys.exit(f"eco_frozen: no except list in {config_path}")
open(config_path, "w").write(text)
print(f"eco_frozen: {config_path} excepts the {len(names)} cells that the ECO removed")
