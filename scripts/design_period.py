#!/usr/bin/env python3
# ==============================================================================
# design_period.py
# Set one clock's period in a design file
# ==============================================================================

"""design_period.py DESIGN_JSON PORT PERIOD_NS

Sets period_ns and target_ns of the clock on PORT, in place. The period is
written as given, so 8.333 stays 8.333.
"""

import json
import sys

path, port, period = sys.argv[1:4]
value = float(period)
if value <= 0:
    sys.exit(f"design_period.py: period {period} is not positive")
design = json.load(open(path))
clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == port]
if len(clocks) != 1:
    sys.exit(f"design_period.py: {len(clocks)} clocks on port {port} in {path}")
clocks[0]["period_ns"] = value
clocks[0]["target_ns"] = value
with open(path, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
print(f"design_period.py: {port} at {period} ns in {path}")
