#!/usr/bin/env python3
"""Summary of a KLayout antenna report (antenna_report.py LYRDB DEF|- [LEF ...]).

Reads the report of the kit's antenna deck, or of its strict copy (scripts/check_antenna_strict.sh), and
lists each gate that breaks a rule: where it is, the instance over it when a DEF and the LEFs are given,
the first rule that it breaks and its largest cumulative metal and via ratios.

A gate that breaks only the cumulative metal rule (Ant.b, limit 200) with a ratio of at most 220 stands:
the strict copy takes gate areas from the drawn poly, where the router's check takes them from the LEF,
and the acceptance for this copy allows 220 against the limit of 200. Each such gate is listed with its
ratio. Every other reported gate fails: over 220, any other rule, or a rule whose report gives no ratio.
Exits 1 when a gate fails, when a rule of the deck is missing from the report, or when the report cannot
be read.
"""

import re
import sys
import xml.etree.ElementTree as ET

# The deck's rules: Ant.a and Ant.c, Ant.b and Ant.e after each metal, Ant.d and Ant.f after each via,
# and Ant.g, Ant.h and Ant.i
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c"] + [f"Ant.{r}_{m}" for m in METALS for r in "be"]
         + [f"Ant.{r}_{v}" for v in VIAS for r in "df"] + ["Ant.g", "Ant.h", "Ant.i"])
ORDER = {rule: index for index, rule in enumerate(RULES)}
METAL_LIMIT = 200.0
METAL_ALLOWANCE = 220.0
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
LAYER_RATIOS = ["m1_ratio", "v1_ratio", "m2_ratio", "v2_ratio", "m3_ratio", "v3_ratio", "m4_ratio", "v4_ratio",
                "m5_ratio", "tv1_ratio", "tm1_ratio", "tv2_ratio", "tm2_ratio"]


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def read_report(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    top = root.findtext("top-cell")
    categories = {c.findtext("name").strip("'") for c in root.find("categories").findall("category")}
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        fail(f"rules missing from the report: {' '.join(missing)}")
    items = []
    for item in root.find("items").findall("item"):
        rule = item.findtext("category").strip("'")
        cell = item.findtext("cell")
        polygon = None
        values = {}
        for value in item.find("values").findall("value"):
            text = value.text or ""
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: ") or text.startswith("box: "):
                polygon = text.split(": ", 1)[1]
            else:
                fail(f"unparsed value in item of {rule}: {text}")
        if polygon is None:
            fail(f"item of {rule} without a shape")
        items.append((rule, cell, polygon, values))
    return top, items


def centre(polygon):
    points = [tuple(float(v) for v in p.split(",")) for p in polygon.strip("()").split(";")]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = open(path).read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_components(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    boxes = []
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", section, re.S):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        boxes.append((name, master, x0, y0, x0 + width, y0 + height))
    return text, boxes


def nets_of(text, instance):
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    found = []
    pattern = re.compile(r"\(\s*" + re.escape(instance) + r"\s+(\S+)\s*\)")
    for net in re.split(r"\n\s*-\s+", section):
        name = net.split(None, 1)[0] if net.strip() else ""
        head = net.split("+", 1)[0]
        for pin in pattern.findall(head):
            found.append(f"{pin}: {name}")
    return found


def main():
    if len(sys.argv) < 3:
        fail("usage: antenna_report.py LYRDB DEF|- [LEF ...]")
    top, items = read_report(sys.argv[1])
    components = None
    if sys.argv[2] != "-":
        components = read_components(sys.argv[2], read_sizes(sys.argv[3:]))

    gates = {}
    for rule, cell, polygon, values in items:
        entry = gates.setdefault((cell, polygon), {"rules": [], "values": {}})
        entry["rules"].append(rule)
        entry["values"].update(values)

    counts = {}
    for rule, _, _, _ in items:
        counts[rule] = counts.get(rule, 0) + 1
    print(f"report of top cell {top}: {len(items)} items on {len(gates)} gates")
    for rule in RULES:
        if rule in counts:
            print(f"  {rule}: {counts[rule]}")

    listed = sorted(gates.items(), key=lambda e: -max([e[1]["values"].get(k, 0) for k in METAL_SUMS] + [0]))
    failing = 0
    standing = 0
    for (cell, polygon), entry in listed:
        rules = sorted(entry["rules"], key=ORDER.get)
        values = entry["values"]
        x, y = centre(polygon)
        metal = max([values.get(k, 0.0) for k in METAL_SUMS] + [0.0])
        via = max([values.get(k, 0.0) for k in VIA_SUMS] + [0.0])
        layers = ", ".join(f"{k[:-6]} {values[k]:.1f}" for k in LAYER_RATIOS if values.get(k, 0.0) > 0)
        stands = all(rule.startswith("Ant.b_") for rule in rules) and METAL_LIMIT <= metal <= METAL_ALLOWANCE
        if stands:
            standing += 1
        else:
            failing += 1
        verdict = f"stands, {METAL_ALLOWANCE:.0f} allowed" if stands else "fails"
        print(f"gate at {x:.3f} {y:.3f} um in {cell}: {verdict}; first {rules[0]}, {len(rules)} rules; "
              f"metal ratio {metal:.1f}, via ratio {via:.1f}; by layer: {layers or 'none'}")
        if components is not None and cell == top:
            text, boxes = components
            over = [b for b in boxes if b[2] <= x <= b[4] and b[3] <= y <= b[5]]
            for name, master, *_ in over:
                print(f"  under {name} ({master})")
                if not master.startswith("RM_"):
                    for pin in nets_of(text, name):
                        print(f"    {pin}")
            if not over:
                print("  under no instance: in the routing")

    if failing:
        print(f"FAIL {failing} gates break the antenna rules, {standing} more over {METAL_LIMIT:.0f} stand "
              f"within {METAL_ALLOWANCE:.0f}")
        sys.exit(1)
    if standing:
        print(f"{standing} gates over the metal ratio limit of {METAL_LIMIT:.0f} stand within "
              f"{METAL_ALLOWANCE:.0f}; no other gate breaks the antenna rules ({len(RULES)} rules in the report)")
    else:
        print(f"no gate breaks the antenna rules ({len(RULES)} rules in the report)")


if __name__ == "__main__":
    main()
