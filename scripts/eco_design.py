#!/usr/bin/env python3
"""Design description of the patched sources"""
import json
import sys

design_path, source_dir, out_path = sys.argv[1:4]
patched = ("rtl/", "model/", "tb/")


def moved(path):
    return f"{source_dir}/{path}" if path.startswith(patched) else path


with open(design_path) as handle:
    design = json.load(handle)

# Point the RTL, the model and the bench at the patched copies
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

with open(out_path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco_design: {out_path} reads the RTL, model and bench from {source_dir}")
