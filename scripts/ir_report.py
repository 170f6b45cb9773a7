#!/usr/bin/env python3
# ============================================================================
# ir_report.py : static drop report at 1.25 times peak load
# ============================================================================

# The drop of a resistive grid with its loads drawn as currents is linear in
# the load, so the figures at 1.25 x follow from sign-off's at the workload.

import json
import re
import sys

SCALE = 1.25
LIMIT_PCT = 3.0

report_path, output_path = sys.argv[1:3]
with open(report_path) as source:
    report = json.load(source)

check = report["checks"].get("ir")
power = report["figures"].get("power_mw")
if not check or not check.get("items") or power is None:
    sys.exit(f"FAIL  {report_path} holds no ir check or no power figure")

lines = [
    "Static IR drop of the uoq block at 1.25 x peak-load power (written by scripts/ir_report.py)",
    f"Scaled from sign-off's drop at the workload's power ({report_path}),",
    f"power {power:.2f} mW at 1 x.",
    "",
    f"{'Rail':<6}{'1 x (%)':>10}{'1 x (mV)':>10}{'1.25 x (%)':>12}{'1.25 x (mV)':>13}  Limit  Worst point",
]
failed = False
drops = [item for item in check["items"] if item["name"].startswith("drop/")]
if not drops:
    sys.exit(f"FAIL  {report_path} holds no drop item")
for item in drops:
    match = re.match(r"drop/(\w+)$", item["name"])
    figures = re.match(r"([0-9.]+) % \(at most [0-9.]+\), ([0-9.]+) mV at (.*)$", item["text"])
    if not match or not figures:
        sys.exit(f"FAIL  unreadable ir item: {item}")
    percent, millivolts = float(figures.group(1)), float(figures.group(2))
    scaled = percent * SCALE
    failed |= scaled > LIMIT_PCT
    lines.append(f"{match.group(1):<6}{percent:>10.3f}{millivolts:>10.2f}{scaled:>12.3f}"
                 f"{millivolts * SCALE:>13.2f}  {LIMIT_PCT:.1f}%   {figures.group(3)}")

with open(output_path, "w") as output:
    output.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
