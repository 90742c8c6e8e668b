#!/usr/bin/env python3
# ==============================================================================
# signoff_worst_paths.py
# Worst path of each sign-off timing report
# ==============================================================================

"""signoff_worst_paths.py TIMING_DIR > paths.tsv

Reads TIMING_DIR/MODE/CORNER/{setup,hold}.rpt as the sign-off run left them
and prints one line for each: mode, corner, check, slack, startpoint, endpoint
of the path with the least slack. A report without a path stops the script.
"""

import pathlib
import re
import sys

root = pathlib.Path(sys.argv[1])
reports = sorted(root.glob("*/*/setup.rpt")) + sorted(root.glob("*/*/hold.rpt"))
if not reports:
    sys.exit(f"signoff_worst_paths: no setup or hold report under {root}")

for report in reports:
    mode, corner, check = report.parts[-3], report.parts[-2], report.stem
    worst = None
    start = end = None
    for line in report.read_text().splitlines():
        found = re.match(r"^Startpoint: (\S+)", line)
        if found:
            start = found.group(1)
            continue
        found = re.match(r"^Endpoint: (\S+)", line)
        if found:
            end = found.group(1)
            continue
        found = re.match(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
        if found:
            if start is None or end is None:
                sys.exit(f"signoff_worst_paths: {report}: slack without a path")
            slack = float(found.group(1))
            if worst is None or slack < worst[0]:
                worst = (slack, start, end)
            start = end = None
    if worst is None:
        sys.exit(f"signoff_worst_paths: {report}: no path")
    print(f"{mode}\t{corner}\t{check}\t{worst[0]:.4f}\t{worst[1]}\t{worst[2]}")
