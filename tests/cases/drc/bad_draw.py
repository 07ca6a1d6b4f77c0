#!/usr/bin/env python3
"""Write a copy of a sign-off DRC draw whose report gives markers in a judged rule, for the window tally's failing case."""

import json
import os
import sys

source, target = sys.argv[1], sys.argv[2]
os.makedirs(target, exist_ok=True)
report = json.load(open(os.path.join(source, "report.json")))
check = report["checks"]["drc"]
check["status"] = "fail"
check["figures"]["drc_violations"]["value"] = 2
json.dump(report, open(os.path.join(target, "report.json"), "w"))
link = os.path.join(target, "drc")
if not os.path.lexists(link):
    os.symlink(os.path.abspath(os.path.join(source, "drc")), link)
