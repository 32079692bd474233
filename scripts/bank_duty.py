#!/usr/bin/env python3
"""Register-bank duty from the synthesized netlist and RTL simulation dumps."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

MODULE = re.compile(r"^module\s+\\?([^\s(]+)")
INSTANCE = re.compile(r"^\s+\\?(\S+)\s+\\?(\S+)\s*\($")
FLOP_CELL = re.compile(r"^sg13g2_s?df")
# Yosys names each flip-flop after its RTL register and cell type, e.g. count[3]$_SDFFCE_PN0P_
FLOP_NAME = re.compile(r"^(.+)\$_((?:AL|S)?DFF(?:SR)?C?(E?))_([PN01]+)_$")
INDICES = re.compile(r"^(.*?)((?:\[\d+\])*)$")
RANGE = re.compile(r"^\[(\d+)(?::(\d+))?\]$")

CLOCKS = ["clk", "pclk", "tck"]
# Units on the APB and test clocks; every other unit runs on clk
UNIT_CLOCKS = {"u_apb": "pclk", "u_rst_pclk": "pclk", "u_tap": "tck", "u_rst_tck": "tck"}
WINDOW_PORTS = ["adc_valid", "m_axis_tvalid", "m_axis_tready", "m_axis_tlast"]


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def read_netlist(path, top):
    """Return every flip-flop as (module path, register, indices, enable)."""
    if not Path(path).is_file():
        fail(f"missing netlist {path}")
    flops = []
    unnamed = []
    instances = defaultdict(int)
    module = None
    with open(path) as handle:
        for line in handle:
            match = MODULE.match(line)
            if match:
                module = match.group(1)
                continue
            match = INSTANCE.match(line.rstrip())
            if not match or module is None:
                continue
            cell, name = match.groups()
            instances[cell] += 1
            if not FLOP_CELL.match(cell):
                continue
            flop = FLOP_NAME.match(name)
            if not flop:
                unnamed.append(f"{module} {name}")
                continue
            if module == top:
                scope = ""
            elif "$" in module and module.split("$", 1)[1].startswith(top + "."):
                scope = module.split("$", 1)[1][len(top) + 1:]
            else:
                fail(f"{path}: flip-flop {name} in module {module}, which names no instance path under {top}")
            register, indices = INDICES.match(flop.group(1)).groups()
            indices = [int(index) for index in re.findall(r"\d+", indices)]
            flops.append((scope, register, indices, flop.group(3) == "E"))
    if unnamed:
        fail(f"{path}: {len(unnamed)} flip-flops without a register name, e.g. {unnamed[0]}")
    if not flops:
        fail(f"{path}: no flip-flop found")
    # Each uniquified module must be placed exactly once
    for scope in {flop[0] for flop in flops if flop[0]}:
        count = sum(value for cell, value in instances.items() if cell.endswith(f"${top}.{scope}"))
        if count != 1:
            fail(f"{path}: module of {scope} is instantiated {count} times")
    return flops


def read_header(path):
    """Return the VCD variables by scope and name, and the file positioned after the header."""
    if not Path(path).is_file():
        fail(f"missing VCD {path}")
    handle = open(path)
    scope = []
    variables = {}
    timescale = None
    for number, line in enumerate(handle, 1):
        tokens = line.split()
        if not tokens:
            continue
        if tokens[0] == "$scope":
            if len(tokens) < 4:
                fail(f"{path}:{number}: unparsed scope line")
            scope.append(tokens[2])
        elif tokens[0] == "$upscope":
            if not scope:
                fail(f"{path}:{number}: $upscope outside any scope")
            scope.pop()
        elif tokens[0] == "$var":
            if tokens[-1] != "$end" or len(tokens) not in (6, 7) or not tokens[2].isdigit():
                fail(f"{path}:{number}: unparsed variable line: {line.strip()}")
            width = int(tokens[2])
            left, right = width - 1, 0
            if len(tokens) == 7:
                bounds = RANGE.match(tokens[5])
                if not bounds:
                    fail(f"{path}:{number}: unparsed range {tokens[5]}")
                left = int(bounds.group(1))
                right = int(bounds.group(2)) if bounds.group(2) is not None else left
                if abs(left - right) + 1 != width:
                    fail(f"{path}:{number}: range {tokens[5]} is not {width} bits")
            variables[(".".join(scope), tokens[4])] = (tokens[3], width, left, right)
        elif tokens[0] == "$timescale":
            timescale = " ".join(tokens[1:-1]) if tokens[-1] == "$end" else next(handle).strip()
        elif tokens[0] == "$enddefinitions":
            break
    else:
        fail(f"{path}: no $enddefinitions")
    if timescale != "1ps":
        fail(f"{path}: timescale {timescale}, expected 1ps")
    return variables, handle


def bit_of(variable, index):
    _, width, left, right = variable
    if not min(left, right) <= index <= max(left, right):
        return None
    return abs(index - right)


def read_recoded(path, top):
    """Return the state registers that synthesis re-encoded, from its log."""
    recoded = set()
    if not Path(path).is_file():
        return recoded
    pattern = re.compile(r"^Recoding FSM `\$fsm\$\\(\S+?)\$\d+' from module `\\?[^$']+\$" + re.escape(top) + r"\.([^']+)'")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                recoded.add((match.group(2), match.group(1)))
    return recoded


def locate(flop, variables, dut, recoded, widest):
    """Return (VCD variable, word index or None, bit or None for every bit) for one flip-flop, or None."""
    scope, register, indices, _ = flop
    parts = register.split(".")
    where = ".".join([dut] + ([scope] if scope else []) + parts[:-1])
    name = parts[-1]
    plain = variables.get((where, name))
    if plain is not None:
        # A re-encoded state register changes exactly when its RTL state does
        if (scope, register) in recoded:
            return plain, None, None
        if not indices:
            return (plain, None, 0) if plain[1] == 1 else None
        if len(indices) != 1:
            return None
        bit = bit_of(plain, indices[0])
        return None if bit is None else (plain, None, bit)

    # Unpacked arrays appear as one variable per word
    words = sorted((int(key[1][len(name) + 1:-1]), value) for key, value in variables.items()
                   if key[0] == where and key[1].startswith(name + "[") and key[1][len(name) + 1:-1].isdigit())
    if not words or any(value[1] != words[0][1][1] for _, value in words):
        return None
    width = words[0][1][1]
    if len(indices) == 2:
        # Synthesis may merge the words into wider ones, word 0 in the low bits: tail[0][32] is bit 0 of tail[1]
        factor = max(1, -(-widest[(scope, register)] // width))
        position = indices[0] * factor + indices[1] // width
        if not 0 <= position < len(words):
            return None
        index, word = words[position]
        return word, index, indices[1] % width
    if len(indices) == 1:
        # A flattened index counts from the last word: word 0 of logic [31:0] data [12] is data[383:352]
        position = len(words) - 1 - indices[0] // width
        if not 0 <= position < len(words):
            return None
        index, word = words[position]
        return word, index, indices[0] % width
    return None


def unit_of(scope, split):
    parts = scope.split(".") if scope else []
    if not parts:
        return "(top level)", ""
    if parts[0] in split and len(parts) > 1:
        return f"{parts[0]}/{parts[1]}", ".".join(parts[2:])
    return parts[0], ".".join(parts[1:])


def measure(path, variables, handle, watchers, slot_clocks, dut):
    """Count, per slot, the cycles of its clock in which a watched bit changes."""
    ports = {}
    for name in CLOCKS + WINDOW_PORTS:
        variable = variables.get((dut, name))
        if variable is None or variable[1] != 1:
            fail(f"{path}: no one-bit {name} in {dut}")
        ports[name] = variable[0]
    clock_of_code = {ports[name]: name for name in CLOCKS}
    window_codes = {ports[name] for name in WINDOW_PORTS}
    values = {code: None for code in set(watchers) | set(clock_of_code) | window_codes}

    slots = len(slot_clocks)
    active = [0] * slots
    off_clock = [0] * slots
    cycles = dict.fromkeys(CLOCKS, 0)
    changed = set()
    rising = set()
    toggled = set()
    before = {}
    start = None
    end = None
    time = None
    lines = 0
    words = 0

    def commit(now):
        nonlocal start, end, words
        if "clk" in rising and before.get(ports["m_axis_tvalid"]) == 1 and before.get(ports["m_axis_tready"]) == 1:
            words += 1
        if start is None:
            if values[ports["adc_valid"]] == 1:
                start = now
        else:
            for clock in rising:
                cycles[clock] += 1
            for slot in changed:
                active[slot] += 1
                if slot_clocks[slot] not in toggled:
                    off_clock[slot] += 1
            if "clk" in rising and all(before.get(ports[name]) == 1
                                       for name in ("m_axis_tvalid", "m_axis_tready", "m_axis_tlast")):
                end = (now, list(active), dict(cycles), list(off_clock))
        changed.clear()
        rising.clear()
        toggled.clear()
        for code in window_codes:
            before[code] = values[code]

    for line in handle:
        lines += 1
        first = line[:1]
        if first == "#":
            if time is not None:
                commit(time)
            if not line[1:].strip().isdigit():
                fail(f"{path}: unparsed time after {lines} value lines: {line.strip()}")
            time = int(line[1:])
            continue
        if first == "b":
            fields = line[1:].split()
            if len(fields) != 2:
                fail(f"{path}: unparsed line after {lines} value lines: {line.strip()}")
            text, code = fields
            if text.strip("01"):
                if text.strip("01xzXZ"):
                    fail(f"{path}: unparsed line after {lines} value lines: {line.strip()}")
                if code in values:
                    fail(f"{path}: value {line.strip()} of a watched signal")
                continue
        elif first in ("0", "1"):
            text, code = first, line[1:].strip()
        elif first in ("$", "\n", ""):
            continue
        elif first in "xzXZ" or first == "r":
            code = line[1:].strip() if first != "r" else line.split()[-1]
            if code in values:
                fail(f"{path}: value {line.strip()} of a watched signal")
            continue
        else:
            fail(f"{path}: unparsed line after {lines} value lines: {line.strip()}")
        if code not in values:
            continue
        new = int(text, 2)
        old = values[code]
        values[code] = new
        if old is None or old == new:
            continue
        clock = clock_of_code.get(code)
        if clock is not None:
            toggled.add(clock)
            if new == 1:
                rising.add(clock)
        difference = old ^ new
        for slot, mask in watchers.get(code, ()):
            if difference & mask:
                changed.add(slot)
    if time is not None:
        commit(time)
    handle.close()
    if start is None:
        fail(f"{path}: adc_valid never rises")
    if end is None:
        fail(f"{path}: no last output word after the first sample")
    return start, end, words


def main():
    parser = argparse.ArgumentParser(description="Register-bank duty")
    parser.add_argument("--netlist", required=True, help="synthesized netlist (1_synth.v)")
    parser.add_argument("--vcd", action="append", required=True, metavar="LABEL=PATH",
                        help="RTL dump of one workload, in table order")
    parser.add_argument("--words", action="append", default=[], metavar="LABEL=COUNT",
                        help="output words that the bench took, which the dump must hold")
    parser.add_argument("--run", required=True, help="run label for the caption")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--synth-log", help="synthesis log naming re-encoded state registers "
                        "(default: the netlist's name with .log)")
    parser.add_argument("--top", default="whimbrel_fcc")
    parser.add_argument("--dut", default="whimbrel_fcc_tb.dut", help="scope of the design in the dumps")
    parser.add_argument("--min-flops", type=int, default=8)
    parser.add_argument("--split", default="u_fft,u_output,u_bin_path", help="units shown by their second level")
    args = parser.parse_args()
    split = set(args.split.split(","))

    # Registers of the netlist
    flops = read_netlist(args.netlist, args.top)
    enabled = sum(flop[3] for flop in flops)
    print(f"{len(flops)} flip-flops in {args.netlist}, {enabled} with an enable from synthesis")

    expected = {}
    for item in args.words:
        label, separator, count = item.partition("=")
        if not separator or not count.isdigit():
            fail(f"word count {item} is not LABEL=COUNT")
        expected[label] = int(count)

    loads = []
    for item in args.vcd:
        label, separator, path = item.partition("=")
        if not separator or not label or not path:
            fail(f"dump {item} is not LABEL=PATH")
        loads.append((label, path))

    # State registers that synthesis re-encoded, and the widest word of each array
    synth_log = args.synth_log or str(Path(args.netlist).with_suffix(".log"))
    recoded = read_recoded(synth_log, args.top)
    print(f"{len(recoded)} re-encoded state registers in {synth_log}: "
          + ", ".join(f"{scope}.{register}" for scope, register in sorted(recoded)))
    widest = defaultdict(int)
    for scope, register, indices, _ in flops:
        if len(indices) == 2:
            widest[(scope, register)] = max(widest[(scope, register)], indices[1] + 1)

    # Map every flip-flop to a bit of the first dump; the others must declare the same variables
    variables, first_handle = read_header(loads[0][1])
    banks = {}
    words = {}
    unmatched = []
    placement = []
    for flop in flops:
        scope, register, _, enable = flop
        found = locate(flop, variables, args.dut, recoded, widest)
        if found is None:
            unmatched.append(flop)
            continue
        variable, word, bit = found
        key = (scope, register)
        bank = banks.setdefault(key, {"flops": 0, "enabled": 0, "words": set()})
        bank["flops"] += 1
        bank["enabled"] += enable
        if word is not None:
            bank["words"].add(word)
            entry = words.setdefault((scope, register, word), {"flops": 0, "enabled": 0})
            entry["flops"] += 1
            entry["enabled"] += enable
        placement.append((key, word, variable, bit))
    for scope, register, indices, _ in unmatched[:20]:
        print(f"unmatched flip-flop {scope}.{register}{''.join(f'[{index}]' for index in indices)}")
    print(f"{len(flops) - len(unmatched)} flip-flops matched to {loads[0][1]}, {len(unmatched)} unmatched")
    if unmatched:
        fail(f"{len(unmatched)} flip-flops match no dumped signal")

    # Watch the banks of min-flops or more, and each word of those that are arrays
    chosen = sorted((key for key, bank in banks.items() if bank["flops"] >= args.min_flops),
                    key=lambda key: (unit_of(key[0], split)[0], natural(key[0]), natural(key[1])))
    slot_of = {}
    slot_clocks = []
    for key in chosen:
        unit = key[0].split(".")[0] if key[0] else ""
        clock = UNIT_CLOCKS.get(unit, "clk")
        slot_of[key] = len(slot_clocks)
        slot_clocks.append(clock)
        for word in sorted(banks[key]["words"]):
            slot_of[key + (word,)] = len(slot_clocks)
            slot_clocks.append(clock)
    masks = defaultdict(int)
    for key, word, variable, bit in placement:
        if key in slot_of:
            mask = (1 << variable[1]) - 1 if bit is None else 1 << bit
            masks[(variable[0], slot_of[key])] |= mask
            if word is not None:
                masks[(variable[0], slot_of[key + (word,)])] |= mask
    watchers = defaultdict(list)
    for (code, slot), mask in masks.items():
        watchers[code].append((slot, mask))
    watched = sum(banks[key]["flops"] for key in chosen)
    print(f"{len(banks)} registers, {len(chosen)} of {args.min_flops} or more flip-flops holding {watched}; "
          f"{len(slot_clocks) - len(chosen)} array words")

    # Measure every load
    results = []
    for index, (label, path) in enumerate(loads):
        if index == 0:
            handle = first_handle
        else:
            others, handle = read_header(path)
            if others != variables:
                fail(f"{path} declares other signals than {loads[0][1]}")
        print(f"{label}: reading {path}")
        start, (end, active, cycles, off_clock), taken = measure(path, variables, handle, watchers, slot_clocks,
                                                                args.dut)
        print(f"{label}: {taken} output words in the dump")
        if label in expected and taken != expected[label]:
            fail(f"{label}: {taken} output words in {path}, the bench took {expected[label]}")
        print(f"{label}: window {start / 1000:.3f} to {end / 1000:.3f} ns, "
              + ", ".join(f"{cycles[clock]} {clock} cycles" for clock in CLOCKS))
        strays = [slot for slot, count in enumerate(off_clock) if count]
        if strays:
            names = [key for key, slot in slot_of.items() if slot in strays][:5]
            fail(f"{label}: {len(strays)} banks change off their clock's edges, e.g. {names}")
        for clock in set(slot_clocks):
            if cycles[clock] == 0:
                fail(f"{label}: no {clock} cycle in the window")
        results.append((label, start, end, cycles,
                        [active[slot] / cycles[slot_clocks[slot]] for slot in range(len(slot_clocks))]))

    # Rows: each bank, then its words
    def enable_text(entry):
        if entry["enabled"] == 0:
            return "no"
        if entry["enabled"] == entry["flops"]:
            return "yes"
        return f"partly ({entry['enabled']} of {entry['flops']})"

    rows = []
    for key in chosen:
        scope, register = key
        unit, below = unit_of(scope, split)
        name = f"{below}.{register}" if below else register
        slot = slot_of[key]
        note = "one-hot after synthesis" if key in recoded else ""
        rows.append(["bank", unit, name, note, banks[key]["flops"], slot_clocks[slot], enable_text(banks[key])] +
                    [duties[slot] for *_, duties in results])
        for word in sorted(banks[key]["words"]):
            entry = words[key + (word,)]
            slot = slot_of[key + (word,)]
            rows.append(["word", unit, f"{name}[{word}]", "", entry["flops"], slot_clocks[slot], enable_text(entry)] +
                        [duties[slot] for *_, duties in results])

    # CSV
    Path(args.csv).parent.mkdir(parents=True, exist_ok=True)
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["entry", "unit", "register", "flops", "clock", "existing_enable"] +
                        [f"duty_{label}" for label, *_ in results] + ["note"])
        for entry, unit, name, note, count, clock, enable, *duties in rows:
            writer.writerow([entry, unit, name, count, clock, enable] + [f"{duty:.4f}" for duty in duties] + [note])
    print(f"wrote {args.csv}")

    # Text
    lines = [f".. generated by scripts/bank_duty.py from {args.run}; do not edit", "",
             f".. list-table:: Measurement windows from the first ADC sample to the last output word, {args.run}", "   :header-rows: 1", "   :widths: 14 14 14 12 12 12",
             "", "   * - Load", "     - From (ns)", "     - To (ns)"] + [f"     - ``{clock}`` cycles" for clock in CLOCKS]
    for label, start, end, cycles, _ in results:
        lines += [f"   * - {label}", f"     - {start / 1000:.3f}", f"     - {end / 1000:.3f}"] + \
                 [f"     - {cycles[clock]}" for clock in CLOCKS]
    lines += ["", f".. list-table:: Register banks of {args.min_flops} or more flip-flops and the fraction of their "
              f"clock's cycles in which a bit changes, {args.run}", "   :header-rows: 1",
              "   :widths: " + " ".join(["16", "30", "7", "7", "10"] + ["9"] * len(results)), "",
              "   * - Unit", "     - Register", "     - Flops", "     - Clock", "     - Existing enable"] + \
             [f"     - Duty at {label}" for label, *_ in results]
    for entry, unit, name, note, count, clock, enable, *duties in rows:
        lines += [f"   * - ``{unit}``" if not unit.startswith("(") else f"   * - {unit}",
                  f"     - ``{name}``, {note}" if note else f"     - ``{name}``",
                  f"     - {count}", f"     - ``{clock}``", f"     - {enable}"] + [f"     - {duty:.3f}" for duty in duties]
    Path(args.rst).parent.mkdir(parents=True, exist_ok=True)
    Path(args.rst).write_text("\n".join(lines) + "\n")
    print(f"wrote {args.rst}")


if __name__ == "__main__":
    main()
