#!/usr/bin/env python3
# ==============================================================================
# eco1_record.py                    Record of the layer cap ECO
# ==============================================================================

import collections
import os
import re
import sys

eco_dir = os.environ.get("ECO1_DIR", "build/lochsa_sus_eco1")


def read_lines(name):
    path = os.path.join(eco_dir, name)
    if not os.path.exists(path):
        sys.exit(f"eco1 record: {path} is missing")
    with open(path) as file:
        return [line.rstrip("\n") for line in file if line.strip()]


insert = read_lines("reports/eco1_insert.txt")
cells = [line.split() for line in read_lines("eco1_cells.txt")]
rerouted = read_lines("eco1_rerouted.txt")
swept = read_lines("eco1_swept.txt")
retried = read_lines("eco1_retried.txt") if os.path.exists(os.path.join(eco_dir, "eco1_retried.txt")) else None
if retried is None:
    sys.exit("eco1 record: the route step left no list of retried nets")

paths = {}
clock = {}
for mode in ("func", "shift"):
    for corner in ("ss", "ff"):
        for line in read_lines(f"logs/eco1_paths_{mode}_{corner}.log"):
            match = re.match(r"ECO PATH (\S+) (\S+) (max|min) (\S+) (\S+) (\S+)$", line)
            if match:
                paths[mode, corner, match.group(3)] = (float(match.group(4)), match.group(5), match.group(6))
            match = re.match(r"ECO CLOCK (\S+) (\S+) (\S+)$", line)
            if match:
                clock[mode, corner] = float(match.group(3))
        for delay in ("max", "min"):
            if (mode, corner, delay) not in paths:
                sys.exit(f"eco1 record: no {delay} path of {mode} at {corner}")

kinds = collections.Counter(master for name, master in cells)
lines = ["Layer cap ECO record", ""]
lines.append(f"Cells added        {len(cells)} (new logic and repair buffers; fill not counted)")
for master, count in sorted(kinds.items()):
    lines.append(f"  {count:4d}  {master}")
lines.append(f"Cells swept        {len(swept)} (the old next-state cones of the changed registers)")
lines.append(f"Nets rerouted      {len(rerouted)} by the ECO, {len(retried)} more after DRT-1231")
for line in insert:
    if line.startswith(("placed", "scan", "clock net", "scan enable", "repair", "nets rerouted")):
        lines.append(f"  {line}")
lines.append("")
lines.append(f"{'Mode':6} {'Setup SS (ps)':>14} {'Hold FF (ps)':>14}  Worst paths")
for mode in ("func", "shift"):
    setup, hold = paths[mode, "ss", "max"], paths[mode, "ff", "min"]
    lines.append(f"{mode:6} {setup[0]:14.1f} {hold[0]:14.1f}  setup {setup[1]} to {setup[2]}; "
                 f"hold {hold[1]} to {hold[2]}")
lines.append("")
lines.append(f"New flop clock arrival: {clock['func', 'ss']:.1f} ps at SS, {clock['func', 'ff']:.1f} ps at FF")

text = "\n".join(lines) + "\n"
with open(os.path.join(eco_dir, "reports", "eco1_record.txt"), "w") as file:
    file.write(text)
print(text, end="")
failed = [f"{mode} {corner} {delay}" for (mode, corner, delay), value in paths.items() if value[0] < 0]
if failed:
    sys.exit(f"eco1 record: negative slack on new paths: {', '.join(failed)}")
