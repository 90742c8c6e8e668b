#!/usr/bin/env python3
# ==============================================================================
# goal_failed.py
# Check that a sign-off run failed one goal at a given figure
# ==============================================================================

"""goal_failed.py REPORT_JSON FIGURE VALUE

Passes when the goals check of the report failed, its item FIGURE failed (not
merely went unmeasured), and the run measured FIGURE as VALUE.
"""

import json
import sys

path, figure, value = sys.argv[1:4]
try:
    report = json.load(open(path))
except (OSError, ValueError) as error:
    sys.exit(f"goal_failed.py: {path} cannot be read: {error}")
goals = report.get("checks", {}).get("goals")
if goals is None:
    sys.exit(f"goal_failed.py: {path} has no goals check")
items = [item for item in goals.get("items", []) if item.get("name") == figure]
if len(items) != 1:
    sys.exit(f"goal_failed.py: {len(items)} goal items named {figure}")
measured = report.get("figures", {}).get(figure)
if measured is None or abs(float(measured) - float(value)) > 1e-6:
    sys.exit(f"goal_failed.py: {figure} measured {measured}, expected {value}")
if goals.get("status") != "fail" or items[0].get("status") != "fail":
    sys.exit(f"goal_failed.py: goal {figure} is {items[0].get('status')}, expected fail")
print(f"goal_failed.py: goal {figure} failed at {measured}: {items[0].get('text')}")
