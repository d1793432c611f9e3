#!/usr/bin/env python3
"""The grade's design description, written from release 1.4's.

usage: design.py RELEASE_1_4.json RELEASE_1_4_SOURCE GRADE_SOURCE GRADE_SDC GRADE_SETTINGS PERIOD OUT.json
Paths into release 1.4's patched copy move to the grade's copy; core_clk and the lane clocks take
PERIOD as period and target; reg_clk keeps its period; the flow's constraints and settings are the
grade's. Fails if a clock it changes is missing.
"""
import json
import sys

source_json, old_root, new_root, sdc, settings, period, out = sys.argv[1:8]
design = json.load(open(source_json))


def moved(path):
    return new_root + path[len(old_root):] if path.startswith(old_root + "/") else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
changed = 0
for clock in design["clocks"]:
    if clock["port"] == "core_clk" or clock["port"].startswith("lane_clk"):
        clock["period_ns"] = clock["target_ns"] = float(period)
        changed += 1
if changed != 5:
    sys.exit(f"grade design: {changed} of the 5 core and lane clocks found in {source_json}")
design["flow"] = {"config": settings, "sdc": [sdc]}
json.dump(design, open(out, "w"), indent=2)
