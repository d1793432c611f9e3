#!/usr/bin/env python3
"""The four-stage derivative's design description, written from release 1.4's.

usage: design.py RELEASE_1_4.json RELEASE_1_4_SOURCE DERIVATIVE_SOURCE SETTINGS OUT.json
Paths into release 1.4's patched copy move to the derivative's copy, and the flow reads the
derivative's settings. The clocks (13.02 ns), the constraints of both modes and everything else
stay release 1.4's. Fails if a path of the copy is missing after the move.
"""
import json
import os
import sys

source_json, old_root, new_root, settings, out = sys.argv[1:6]
design = json.load(open(source_json))


def moved(path):
    if not path.startswith(old_root + "/"):
        return path
    new = new_root + path[len(old_root):]
    if not os.path.exists(new):
        sys.exit(f"four-stage design: {new} is missing from the derivative's copy")
    return new


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
design["flow"]["config"] = settings
json.dump(design, open(out, "w"), indent=2)
