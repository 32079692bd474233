#!/usr/bin/env python3
"""Memory path table from the report of scripts/memory_paths.tcl."""

import re
import sys

LATENCY = re.compile(r"^\s+([-\d.]+)\s+[-\d.]+\s+clock network delay", re.M)
SLACK = re.compile(r"^\s+([-\d.]+)\s+slack \((MET|VIOLATED)\)", re.M)


def main():
    text = open(sys.argv[1]).read()
    if "=== end" not in text:
        sys.exit(f"{sys.argv[1]}: report is incomplete")
    sections = re.split(r"^=== ", text, flags=re.M)[1:-1]
    print(f"{'corner':6} {'memory':11} {'check':6} {'paths':>5} {'worst slack':>11} "
          f"{'capture - launch latency ns':>28}")
    failed = 0
    for section in sections:
        corner, memory, check = section.split("\n", 1)[0].split()
        paths = section.split("Startpoint:")[1:]
        slacks = []
        skews = []
        for path in paths:
            latencies = [float(value) for value in LATENCY.findall(path)]
            slack = SLACK.search(path)
            if len(latencies) != 2 or not slack:
                sys.exit(f"unparsed path in {corner} {memory} {check}")
            slacks.append(float(slack.group(1)))
            skews.append(latencies[1] - latencies[0])
        if not paths:
            sys.exit(f"no path in {corner} {memory} {check}")
        failed += min(slacks) < 0
        skews.sort()
        print(f"{corner:6} {memory:11} {check:6} {len(paths):5d} {min(slacks):11.3f} "
              f"{skews[0]:+9.2f} to {skews[-1]:+.2f}, median {skews[len(skews) // 2]:+.2f}")
    if failed:
        sys.exit(f"{failed} groups with negative slack")


if __name__ == "__main__":
    main()
