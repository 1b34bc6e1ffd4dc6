#!/usr/bin/env python3
# ==============================================================================
# slack_compare.py                  Worst slack of the recovered level
# ==============================================================================

import hashlib
import json
import os
import sys

MODES = ("func", "shift")
CORNERS = ("TT", "SS", "FF")


def fail(text):
    print(f"SLACK COMPARE FAIL: {text}")
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# Sign-off's figures of one level, in ps, after its inputs are matched
def figures(report_path, database):
    if not os.path.exists(report_path):
        fail(f"no sign-off report {report_path}")
    if not os.path.exists(database):
        fail(f"no database {database}")
    with open(report_path) as stream:
        report = json.load(stream)

    inputs = report.get("inputs", {})
    if database not in inputs:
        fail(f"{report_path} was not made from {database}")
    if inputs[database] != digest(database):
        fail(f"{database} changed after {report_path} was made")

    values = report.get("figures", {})
    result = {}
    for mode in MODES:
        for corner in CORNERS:
            pair = []
            for kind in ("setup", "hold"):
                key = f"{kind}_slack_{mode}_{corner}_ns"
                if not isinstance(values.get(key), (int, float)):
                    fail(f"{report_path} has no figure {key}")
                pair.append(values[key] * 1000.0)
            result[mode, corner] = pair
    return result


signoff_dir = os.environ.get("SIGNOFF_OUT", "build/signoff")
design = os.environ.get("DESIGN", "lochsa_sus")
closed_db = os.environ.get("CLOSED", "build/lochsa_sus/6_final.odb")
recovered_db = os.environ.get("RECOVERED", "build/lochsa_sus/7_recovered.odb")

closed = figures(f"{signoff_dir}/{design}/report.json", closed_db)
recovered = figures(f"{signoff_dir}/{design}_recovered/report.json", recovered_db)

print(f"Closed    {closed_db}, sign-off report {signoff_dir}/{design}/report.json")
print(f"Recovered {recovered_db}, sign-off report {signoff_dir}/{design}_recovered/report.json")
print(f"{'Mode':6} {'Corner':6} {'Setup (ps)':>12} {'Recovered':>12} "
      f"{'Hold (ps)':>12} {'Recovered':>12}  Result")
losses = 0
for mode in MODES:
    for corner in CORNERS:
        setup_closed, hold_closed = closed[mode, corner]
        setup, hold = recovered[mode, corner]
        result = "pass"
        if setup < setup_closed or hold < hold_closed:
            result = "LOSS"
            losses += 1
        print(f"{mode:6} {corner:6} {setup_closed:12.3f} {setup:12.3f} "
              f"{hold_closed:12.3f} {hold:12.3f}  {result}")

if losses:
    fail(f"{losses} of {len(MODES) * len(CORNERS)} scenes lose worst slack")
print("SLACK COMPARE PASS: no scene loses worst setup or hold slack")
