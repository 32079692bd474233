#!/usr/bin/env python3
"""Typical-load power check"""

import json
import sys


def fail(message):
    print(f"FAIL {message}")
    print("POWER TYPICAL FAIL")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: check_power_typical.py REPORT_JSON WORKLOAD LIMIT_MW")
    path, workload, limit_text = sys.argv[1:]
    try:
        limit = float(limit_text)
    except ValueError:
        fail(f"limit '{limit_text}' is not a number")

    # Read the power run's report
    print(f"power typical: reading {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not isinstance(report, dict):
        fail(f"{path} holds no report")
    check = report.get("checks", {}).get("power")
    if not isinstance(check, dict):
        fail(f"{path} has no power check")
    if check.get("status") != "pass":
        fail(f"the power check ended with status {check.get('status')!r}")

    # The total must come from the typical workload, not from the virus of the main configuration
    items = {item.get("name"): item.get("text", "") for item in check.get("items", []) if isinstance(item, dict)}
    total_text = items.get("total")
    if total_text is None:
        fail(f"{path} has no total line in its power check")
    if f"the run {workload}," not in total_text:
        fail(f"the total is not from the workload {workload}: {total_text}")
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)) or isinstance(power, bool) or power <= 0:
        fail(f"{path} gives no power_mw figure ({power!r})")

    # Judge
    print(f"power typical: {power:.2f} mW at {workload} ({total_text}), limit {limit:.2f} mW")
    if power > limit:
        fail(f"{power:.2f} mW is above {limit:.2f} mW")
    print("POWER TYPICAL PASS")


if __name__ == "__main__":
    main()
