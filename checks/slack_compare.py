#!/usr/bin/env python3
# ==============================================================================
# slack_compare.py                  Worst slack of a level against its start
# ==============================================================================

import argparse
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


# Setup and hold items of the slack check in one scene, with their paths
def scene_items(report_path, mode, corner):
    with open(report_path) as stream:
        report = json.load(stream)
    items = report.get("checks", {}).get("slack", {}).get("items", [])
    return [f"{item['name']}: {item['text']}" for item in items
            if item.get("name") in (f"setup/{mode}/{corner}", f"hold/{mode}/{corner}")]


signoff_dir = os.environ.get("SIGNOFF_OUT", "build/signoff")
design = os.environ.get("DESIGN", "lochsa_sus")
parser = argparse.ArgumentParser()
parser.add_argument("--base", default=f"{design}={os.environ.get('CLOSED', 'build/lochsa_sus/6_final.odb')}",
                    help="LEVEL=DATABASE that the level is held to")
parser.add_argument("--level", default=f"{design}_recovered="
                    f"{os.environ.get('RECOVERED', 'build/lochsa_sus/7_recovered.odb')}")
parser.add_argument("--allowed-loss-ps", type=float, default=None,
                    help="a scene may lose this much against the base, but none may go below zero")
args = parser.parse_args()
base_level, base_db = args.base.split("=", 1)
level, level_db = args.level.split("=", 1)

base = figures(f"{signoff_dir}/{base_level}/report.json", base_db)
result_figures = figures(f"{signoff_dir}/{level}/report.json", level_db)

print(f"Base  {base_db}, sign-off report {signoff_dir}/{base_level}/report.json")
print(f"Level {level_db}, sign-off report {signoff_dir}/{level}/report.json")
print(f"{'Mode':6} {'Corner':6} {'Setup (ps)':>12} {'Level':>12} "
      f"{'Hold (ps)':>12} {'Level':>12}  Result")
losses = 0
traced = []
for mode in MODES:
    for corner in CORNERS:
        setup_base, hold_base = base[mode, corner]
        setup, hold = result_figures[mode, corner]
        result = "pass"
        if args.allowed_loss_ps is None:
            if setup < setup_base or hold < hold_base:
                result = "LOSS"
                losses += 1
        elif setup < 0 or hold < 0:
            result = "NEGATIVE"
            losses += 1
        elif setup < setup_base - args.allowed_loss_ps or hold < hold_base - args.allowed_loss_ps:
            result = f"loses over {args.allowed_loss_ps:g} ps"
            traced.append((mode, corner))
        print(f"{mode:6} {corner:6} {setup_base:12.3f} {setup:12.3f} "
              f"{hold_base:12.3f} {hold:12.3f}  {result}")

for mode, corner in traced:
    items = scene_items(f"{signoff_dir}/{level}/report.json", mode, corner)
    if not items:
        fail(f"{mode} at {corner} loses over {args.allowed_loss_ps:g} ps and its report gives no path")
    print(f"{mode} {corner}:")
    for text in items:
        print(f"  {text}")

if losses:
    fail(f"{losses} of {len(MODES) * len(CORNERS)} scenes lose worst slack")
if args.allowed_loss_ps is None:
    print("SLACK COMPARE PASS: no scene loses worst setup or hold slack")
else:
    print(f"SLACK COMPARE PASS: no scene below zero, {len(traced)} losing over "
          f"{args.allowed_loss_ps:g} ps, each with its paths above")
