#!/usr/bin/env python3
# Exception totals over the modes

import re
import sys

SUMMARY = re.compile(r"^mode (\S+): (\d+) path exceptions cover (\d+) endpoints of (\d+) timed, "
                     r"(\d+) case analyses, (\d+) exceptions failed$")

totals = [0, 0, 0, 0, 0]
status = 0
for path in sys.argv[1:]:
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"{path}: {error.strerror}")
        status = 1
        continue

    # Take the closing line, which a session writes only once it has finished
    found = SUMMARY.match(lines[-1]) if lines else None
    if not found:
        print(f"{path}: no summary line, so the session did not finish")
        status = 1
        continue
    mode = found.group(1)
    exceptions, endpoints, timed, cases, failed = (int(value) for value in found.groups()[1:])
    print(f"{mode:6s} {exceptions:3d} path exceptions {cases:2d} case analyses {endpoints:6d} of {timed:6d} "
          f"endpoints {failed} failed")
    totals = [a + b for a, b in zip(totals, (exceptions, cases, endpoints, timed, failed))]
    if failed:
        status = 1

exceptions, cases, endpoints, timed, failed = totals
print(f"all    {exceptions:3d} path exceptions {cases:2d} case analyses {endpoints:6d} of {timed:6d} "
      f"endpoints {failed} failed ({exceptions + cases} exceptions as sign-off counts them)")
if len(sys.argv) < 2:
    print("no report given")
    status = 1
print("EXCEPTIONS FAIL" if status else "EXCEPTIONS PASS")
sys.exit(status)
