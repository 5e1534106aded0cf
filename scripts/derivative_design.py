#!/usr/bin/env python3
"""Design description of the two-channel derivative"""
import json
import sys

design_path, source_dir, top, channels, out_path = sys.argv[1:6]
copied = ("rtl/", "model/", "tb/")


def moved(path):
    return f"{source_dir}/{path}" if path.startswith(copied) else path


with open(design_path) as handle:
    design = json.load(handle)

# RTL, model and bench from the patched copy
design["top"] = top
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

# Restart cases that name both channels
if int(channels) > 1:
    design["bench"]["data"] = design["bench"]["data"] + ["tests/cases/restart_2ch.memh"]

# The bench takes its channel count and the module it instantiates from defines, since it never overrides the
# design's parameters
own = ("BBRX_CHANNELS=", "BBRX_TOP=")
defines = [item for item in design["bench"].get("defines") or [] if not item.startswith(own)]
design["bench"]["defines"] = defines + [f"BBRX_CHANNELS={channels}", f"BBRX_TOP={top}"]

with open(out_path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"derivative_design: {out_path} describes {top} at {channels} channels from {source_dir}")
