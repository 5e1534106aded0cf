#!/usr/bin/env python3
"""Rewrite the RTL file list of design.json from rtl/files.f."""
import json
import sys

design_path = sys.argv[1] if len(sys.argv) > 1 else "design.json"
list_path = sys.argv[2] if len(sys.argv) > 2 else "rtl/files.f"

files = []
with open(list_path) as handle:
    for line in handle:
        word = line.split("//")[0].split("#")[0].strip()
        if word:
            files.append(word)

with open(design_path) as handle:
    design = json.load(handle)
if design.get("files") != files:
    design["files"] = files
    with open(design_path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"design_files: {design_path} now lists the {len(files)} files of {list_path}")
else:
    print(f"design_files: {design_path} already lists the {len(files)} files of {list_path}")
