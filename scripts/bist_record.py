#!/usr/bin/env python3
# TAP and memory BIST lines of the gate-level bist runs

import pathlib
import re
import sys

MEMORIES = ["u_ovl_mem0", "u_ovl_mem1", "u_fdl_mem0", "u_fdl_mem1", "u_bin_mem0", "u_bin_mem1",
            "u_wgt_mem", "u_out_mem0", "u_out_mem1", "u_out_mem2", "u_out_mem3"]

# Lines kept for the record, by topic
TOPICS = [
    ("tap", re.compile(r"IDCODE|BYPASS|instruction|BIST_CTRL|TMS reset|TAP instruction")),
    ("march", re.compile(r"March C-")),
    ("fault", re.compile(r"BIST finds|BIST_RESULT with")),
    ("abort", re.compile(r"trst_n aborts|after the abort")),
    ("result", re.compile(r"^\d+ checks, |^BENCH (PASS|FAIL)")),
]

# Lines that every bist run must hold
REQUIRED = [
    ("IDCODE after trst_n", re.compile(r"^check IDCODE 0x[0-9a-f]+ is selected after trst_n ok")),
    ("BYPASS", re.compile(r"^check BYPASS captures 0 and delays TDI by one bit ok")),
    ("BIST registers after reset", re.compile(r"^check BIST_CTRL and BIST_STATUS read 0 after reset ok")),
    ("March C- on every memory", re.compile(r"^check every memory saw the [\d,]+ operations of March C-.* ok")),
    ("BIST abort by trst_n", re.compile(r"^check trst_n aborts BIST.* ok")),
] + [(f"fault in {memory}", re.compile(rf"^check BIST finds {memory} bit \d+ stuck at [01] and only that memory ok"))
     for memory in MEMORIES]


def netlist_of(folder):
    command = folder / "flatten.log.cmd"
    if not command.exists():
        return "unknown (no flatten.log.cmd)"
    found = re.search(r'read_verilog "?([^";]+)', command.read_text())
    return found.group(1) if found else "unknown"


def main():
    if len(sys.argv) != 2:
        print("usage: bist_record.py GATESIM_FOLDER")
        return 1
    folder = pathlib.Path(sys.argv[1])
    logs = sorted(folder.glob("run.test=bist*.log"))
    if not logs:
        print(f"{folder}: no run.test=bist log")
        return 1
    print(f"netlist {netlist_of(folder)}")

    # Judge each start
    status = 0
    kept = {}
    print(f"{'run':32s} {'checks':>6s} {'faults':>6s} {'result':>6s}")
    for log in logs:
        lines = log.read_text(errors="replace").splitlines()
        missing = [name for name, pattern in REQUIRED if not any(pattern.match(line) for line in lines)]
        failed = [line for line in lines if line.startswith("BENCH FAIL")]
        passed = [line for line in lines if line.startswith("BENCH PASS")]
        summary = next((line for line in lines if re.match(r"^\d+ checks, ", line)), "")
        checks = summary.split()[0] if summary else "?"
        faults = sum(1 for memory in MEMORIES
                     if any(re.match(rf"^check BIST finds {memory} bit", line) for line in lines))
        result = "pass" if passed and not failed and not missing else "FAIL"
        print(f"{log.name:32s} {checks:>6s} {faults:>3d}/{len(MEMORIES):<2d} {result:>6s}")
        for name in missing:
            print(f"  missing: {name}")
        for line in failed[:5]:
            print(f"  {line}")
        if result != "pass":
            status = 1
        kept[log.name] = lines

    # Quote the lines of one start, by topic
    first = logs[0].name
    command = logs[0].with_name(logs[0].name + ".cmd")
    print()
    print(f"lines of {first}")
    if command.exists():
        print(f"  command: {command.read_text().strip()}")
    for topic, pattern in TOPICS:
        for line in kept[first]:
            if pattern.search(line):
                print(f"  {topic:6s} {line}")
    if not any("TAP instructions shifted" in line for line in kept[first]):
        print("  note   this bench prints no count of the instructions shifted")
    if not any(re.search(r"ran March C- with", line) for line in kept[first]):
        print("  note   this bench prints no operation count for each memory, only the check over all of them")

    print("BIST RECORD FAIL" if status else "BIST RECORD PASS")
    return status


sys.exit(main())
