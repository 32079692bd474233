#!/usr/bin/env python3
"""Agreement of the hand-off views"""

import hashlib
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

DESIGN = "whimbrel_fcc"
MODES = ["func", "shift", "mbist"]
# Kit corner of each model: voltage, temperature, and sign-off's capacitance factor on the nominal extraction
CORNERS = {
    "slow": (1.08, 125.0, 1.12),
    "typ": (1.20, 25.0, 1.0),
    "fast": (1.32, -40.0, 0.88),
}
SUPPLIES = {"VDD": "inout", "VSS": "inout"}
SUPPLY_USE = {"VDD": "POWER", "VSS": "GROUND"}
SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
OBSTRUCTED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
PHYSICAL_CELLS = re.compile(r"^\s*sg13g2_(fill|decap|antenna)\w*\s", re.M)
# Setup and hold arcs come from the block's own paths and differ from them by rounding alone. The model
# lumps a port wire's capacitance onto the cell that drives it and leaves out the wire's resistance, so its
# clock-to-output delays lie up to about 0.1 ns either side of the block's own at 20 fF.
CONSTRAINT_TOLERANCE_NS = 0.002
OUTPUT_TOLERANCE_NS = 0.100
EPSILON_UM = 0.001
SPARE_HEADER = "instance,master,x_um,y_um,orientation,state,finding"
SPARE_TIE = re.compile(r"spare_(.+)_tie\d+")
SPARE_GATE = re.compile(r"spare_(.+)_([a-z0-9]+)")
# A free spare flop keeps its clock, and its reset is tied high, so only its other pins show a use
SPARE_CLOCK_PINS = {"CLK"}
# Line of the ECO's list: finding, instance, cell, centre, then each connected pin with its distance
USED_SPARE_LINE = re.compile(r"(\S+)\s+(\S+)\s+(\S+)\s+\(\s*(-?[0-9.]+),\s*(-?[0-9.]+)\)\s+"
                             r"(\S+ [0-9.]+(?:, \S+ [0-9.]+)*)\s*")

failures = []


class ViewError(Exception):
    pass


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_text(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise ViewError(f"missing or empty {path}")
    return path.read_text()


# Liberty

LIBERTY_TOKEN = re.compile(r'\s*(?:/\*.*?\*/|"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = []
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    text = text.replace("\\\n", " ")
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            raise ViewError(f"{path}: cannot read past offset {position}")
        position = match.end()
        if match.group(1) is not None:
            tokens.append(("string", match.group(1)))
        elif match.group(2) is not None:
            tokens.append(("punct", match.group(2)))
        elif match.group(3) is not None:
            tokens.append(("word", match.group(3)))
    return tokens


def read_liberty(path):
    tokens = liberty_tokens(read_text(path), path)
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index] != ("punct", value):
            found = tokens[index][1] if index < len(tokens) else "end of file"
            raise ViewError(f"{path}: expected '{value}' at token {index}, found '{found}'")
        index += 1

    def statements(group):
        nonlocal index
        while index < len(tokens) and tokens[index] != ("punct", "}"):
            kind, name = tokens[index]
            if kind == "punct":
                raise ViewError(f"{path}: unexpected '{name}' at token {index}")
            index += 1
            if tokens[index] == ("punct", ":"):
                index += 1
                value = []
                while index < len(tokens) and tokens[index] != ("punct", ";"):
                    if tokens[index][0] == "punct" and tokens[index][1] in "{}:":
                        raise ViewError(f"{path}: attribute {name} is not closed by ';' (token {index})")
                    value.append(tokens[index][1])
                    index += 1
                expect(";")
                group.attributes[name] = " ".join(value)
                continue
            expect("(")
            args = []
            while index < len(tokens) and tokens[index] != ("punct", ")"):
                if tokens[index] != ("punct", ","):
                    args.append(tokens[index][1])
                index += 1
            expect(")")
            if index < len(tokens) and tokens[index] == ("punct", "{"):
                index += 1
                child = Group(name, args)
                statements(child)
                expect("}")
                group.groups.append(child)
            else:
                expect(";")
                group.complex.append((name, args))

    root = Group("root", [])
    statements(root)
    if index != len(tokens):
        raise ViewError(f"{path}: unbalanced braces at token {index}")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def table_value(table, load, path):
    values = numbers(" ".join(args[0] for name, args in table.complex if name == "values"))
    indexes = [numbers(args[0]) for name, args in table.complex if name == "index_1"]
    if table.args == ["scalar"] and len(values) == 1:
        return values[0]
    if len(indexes) != 1 or len(indexes[0]) != len(values) or len(values) < 2:
        raise ViewError(f"{path}: a {table.kind} table that is neither scalar nor indexed by load alone")
    points = indexes[0]
    for low in range(len(points) - 1):
        if load <= points[low + 1] or low == len(points) - 2:
            fraction = (load - points[low]) / (points[low + 1] - points[low])
            return values[low] + fraction * (values[low + 1] - values[low])


def liberty_pins(cell):
    pins = {}
    for pin in cell.find("pin"):
        pins[pin.args[0]] = pin
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            pins[pin.args[0]] = pin
            pin.attributes.setdefault("direction", bus.attributes.get("direction", ""))
    return pins


ARC_KINDS = {
    "setup_rising": ("setup", "rise"),
    "setup_falling": ("setup", "fall"),
    "hold_rising": ("hold", "rise"),
    "hold_falling": ("hold", "fall"),
    "rising_edge": ("clock_to_output", "rise"),
    "falling_edge": ("clock_to_output", "fall"),
}
CLOCK_TREE_ARCS = {"min_clock_tree_path", "max_clock_tree_path"}


def liberty_arcs(pins, loads, path):
    arcs = {}
    for name, pin in pins.items():
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind in CLOCK_TREE_ARCS:
                continue
            if kind not in ARC_KINDS:
                raise ViewError(f"{path}: pin {name} has a {kind} arc, which the port report does not cover")
            check, edge = ARC_KINDS[kind]
            clock = timing.attributes.get("related_pin", "").strip('"')
            for table in timing.groups:
                if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    data = "rise" if table.kind.endswith("rise") or table.kind.startswith("rise") else "fall"
                    if check == "clock_to_output" and name not in loads:
                        raise ViewError(f"{path}: output {name} has no set_load in the func constraints")
                    value = table_value(table, loads.get(name, 0.0), path)
                    arcs[(name, check, clock, edge, data)] = value
    return arcs


def read_port_report(path):
    rows = {}
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        if line.startswith("#") or line.startswith("port "):
            continue
        fields = line.split()
        if len(fields) != 6:
            raise ViewError(f"{path}:{number}: unreadable line '{line}'")
        try:
            rows[tuple(fields[:5])] = float(fields[5])
        except ValueError:
            raise ViewError(f"{path}:{number}: unreadable value '{fields[5]}'")
    if not rows:
        raise ViewError(f"{path}: no arcs")
    return rows


# LEF, netlist, DEF, SDC


def read_lef(path):
    words = re.sub(r"#[^\n]*", "", read_text(path)).split()
    macro = None
    pins = {}
    obstructions = {}
    size = None
    index = 0
    pin = None
    layer = None
    in_obstruction = False
    while index < len(words):
        word = words[index]
        if word == "MACRO":
            macro = words[index + 1]
            index += 2
            continue
        if macro is None:
            index += 1
            continue
        if word == "SIZE":
            size = (float(words[index + 1]), float(words[index + 3]))
            index += 5
        elif word == "PIN":
            pin = {"name": words[index + 1], "direction": "", "use": "", "shapes": []}
            pins[pin["name"]] = pin
            index += 2
        elif word == "OBS":
            in_obstruction = True
            index += 1
        elif word == "DIRECTION" and pin:
            pin["direction"] = words[index + 1]
            index += 3
        elif word == "USE" and pin:
            pin["use"] = words[index + 1]
            index += 3
        elif word == "LAYER":
            layer = words[index + 1]
            index += 3
        elif word == "RECT":
            box = tuple(float(value) for value in words[index + 1:index + 5])
            if in_obstruction:
                obstructions.setdefault(layer, []).append(box)
            elif pin:
                pin["shapes"].append((layer, box))
            else:
                raise ViewError(f"{path}: a RECT outside any pin or obstruction")
            index += 6
        elif word == "END" and index + 1 < len(words) and pin and words[index + 1] == pin["name"]:
            pin = None
            index += 2
        elif word == "END" and in_obstruction and index + 1 < len(words) and words[index + 1] in ("END", DESIGN):
            in_obstruction = False
            index += 1
        else:
            index += 1
    if macro != DESIGN or size is None:
        raise ViewError(f"{path}: no MACRO {DESIGN} with a SIZE")
    return size, pins, obstructions


def read_netlist_ports(path):
    text = read_text(path)
    match = re.search(rf"^module {DESIGN}\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise ViewError(f"{path}: no module {DESIGN}")
    body = match.group(1)
    ports = {}
    for direction, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^\s;]+)\s*;", body, re.M):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise ViewError(f"{path}: module {DESIGN} declares no ports")
    return ports, len(PHYSICAL_CELLS.findall(body))


def read_die(path):
    with open(path) as stream:
        units = None
        for line in stream:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                return tuple(int(value) / units for value in match.groups())
            if line.startswith("COMPONENTS"):
                break
    raise ViewError(f"{path}: no UNITS and DIEAREA before the components")


def read_sdc(path):
    text = read_text(path)
    bare = re.sub(r"\{[^{}\n]*\}", "{}", text)
    for number, line in enumerate(bare.splitlines(), start=1):
        if re.match(r"\s*(source|set|proc|if|foreach)\s", line) or "$" in line or "expr" in line:
            fail(f"{path}:{number}: not a plain constraint: {text.splitlines()[number - 1].strip()}")
    if not re.search(rf"^current_design {DESIGN}$", text, re.M):
        fail(f"{path}: no 'current_design {DESIGN}'")
    clocks = set(re.findall(r"^create_clock .*\[get_ports \{([^}]+)\}\]", text, re.M))
    if not clocks:
        fail(f"{path}: no clock")
    loads = {name: float(value) for value, name in
             re.findall(r"^set_load -pin_load ([0-9.]+) \[get_ports \{([^}]+)\}\]", text, re.M)}
    return clocks, loads


def read_spare_table(path):
    lines = read_text(path).splitlines()
    if lines[0] != SPARE_HEADER:
        raise ViewError(f"{path}: header '{lines[0]}'")
    spares = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split(",")
        if len(fields) != 7 or not fields[0].startswith("spare_"):
            raise ViewError(f"{path}:{number}: unreadable line '{line}'")
        name, master, x, y, orientation, state, finding = fields
        if name in spares:
            raise ViewError(f"{path}:{number}: {name} listed twice")
        tie = SPARE_TIE.fullmatch(name) is not None
        if state not in ("free", "used", "tie") or (state == "tie") != tie or (state == "used") != (finding != ""):
            raise ViewError(f"{path}:{number}: {name} is '{state}' with finding '{finding}'")
        spares[name] = (master, float(x), float(y), orientation, state, finding)
    return spares


def read_used_spares(path):
    used = {}
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = USED_SPARE_LINE.fullmatch(line)
        if not match:
            raise ViewError(f"{path}:{number}: unreadable line '{line}'")
        if match.group(2) in used:
            raise ViewError(f"{path}:{number}: {match.group(2)} listed twice")
        used[match.group(2)] = match.group(1)
    if not used:
        raise ViewError(f"{path}: lists no spare")
    return used


def read_def_spares(path):
    units = None
    spares = {}
    nets = []
    pins = []
    collecting = False
    section = None
    with open(path) as stream:
        for line in stream:
            match = units is None and re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("COMPONENTS") or line.startswith("NETS"):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS" and line.lstrip().startswith("- spare_"):
                match = re.match(r"\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", line)
                if not match or not units:
                    raise ViewError(f"{path}: unreadable component line '{line.strip()}'")
                name, master, x, y, orientation = match.groups()
                spares[name] = (master, int(x) / units, int(y) / units, orientation)
            elif section == "NETS":
                text = line.strip()
                if text.startswith("- "):
                    words = text.split(None, 2)
                    text = words[2] if len(words) == 3 else ""
                    pins = []
                    collecting = True
                if collecting:
                    head = re.split(r"(?:^|\s)[+;]", text, maxsplit=1)
                    pins += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])
                    if len(head) > 1:
                        collecting = False
                        if any(instance.startswith("spare_") for instance, _ in pins):
                            nets.append(pins)
    if not spares:
        raise ViewError(f"{path}: no spare in the COMPONENTS section")
    if not nets:
        raise ViewError(f"{path}: no net of a spare in the NETS section")

    # A spare is wired in when a pin other than a flop's clock shares a net with another pin, and
    # that net is not held by a tie of its own cluster
    wired = set()
    for pins in nets:
        for instance, pin in pins:
            gate = SPARE_GATE.fullmatch(instance)
            if not gate or SPARE_TIE.fullmatch(instance) or pin in SPARE_CLOCK_PINS or len(pins) < 2:
                continue
            if not any(SPARE_TIE.fullmatch(other) and other.startswith(f"spare_{gate.group(1)}_tie")
                       for other, _ in pins):
                wired.add(instance)
    return spares, wired


def section(title, action):
    print(f"== {title}")
    before = len(failures)
    try:
        action()
    except (ViewError, OSError, ValueError, IndexError, KeyError, subprocess.TimeoutExpired) as error:
        fail(f"{title}: {error}")
    if len(failures) == before:
        print(f"ok {title}")


def main():
    if len(sys.argv) != 4:
        print("usage: check_views.py VIEWS_DIR FLOW_BUILD SIGNOFF_CONFIG")
        sys.exit(2)
    views, flow, config = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    base = views / DESIGN
    found = {}

    def netlists():
        logical, logical_cells = read_netlist_ports(f"{base}.v")
        physical, physical_cells = read_netlist_ports(f"{base}_physical.v")
        if logical_cells:
            fail(f"{base}.v holds {logical_cells} physical-only cells")
        if not physical_cells:
            fail(f"{base}_physical.v holds no physical-only cell")
        if physical != logical:
            fail(f"the two netlists' ports differ: {sorted(set(physical.items()) ^ set(logical.items()))}")
        found["ports"] = logical
        print(f"{len(logical)} ports; {physical_cells} physical-only cells in the physical netlist only")

    def gds():
        view = hashlib.sha256(Path(f"{base}.gds").read_bytes()).hexdigest()
        signed = hashlib.sha256((flow / "6_final.gds").read_bytes()).hexdigest()
        if view != signed:
            fail(f"{base}.gds is not the GDS that sign-off reads ({flow / '6_final.gds'})")

    def sdc():
        for mode in MODES:
            clocks, loads = read_sdc(f"{base}_{mode}.sdc")
            if mode == "func":
                found["clocks"] = clocks
                found["loads"] = loads
        handed = [line for line in read_text(f"{base}_func.sdc").splitlines()
                  if not line.startswith("set_driving_cell ")]
        modelled = read_text(views / "work" / f"{DESIGN}_func_model.sdc").splitlines()
        if handed != modelled:
            fail("the models' constraints are not the func constraints less their driving cells")
        print(f"func clocks {sorted(found['clocks'])}, {len(found['loads'])} output loads")

    def lef():
        size, pins, obstructions = read_lef(f"{base}.lef")
        x0, y0, x1, y1 = read_die(flow / "6_final.def")
        print(f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, LEF {size[0]:.2f} x {size[1]:.2f} um, {len(pins)} pins")
        if abs(size[0] - (x1 - x0)) > EPSILON_UM or abs(size[1] - (y1 - y0)) > EPSILON_UM:
            fail(f"LEF size {size} differs from the die {x1 - x0:.3f} x {y1 - y0:.3f}")
        width, height = x1 - x0, y1 - y0
        expected = dict(found["ports"])
        expected.update(SUPPLIES)
        for name in sorted(set(expected) - set(pins)):
            fail(f"netlist port {name} has no LEF pin")
        for name in sorted(set(pins) - set(expected)):
            fail(f"LEF pin {name} is no netlist port")
        for name, pin in sorted(pins.items()):
            if name not in expected:
                continue
            if pin["direction"].lower() != expected[name]:
                fail(f"LEF pin {name} is {pin['direction']}, the netlist says {expected[name]}")
            if not pin["shapes"]:
                fail(f"LEF pin {name} has no shape")
            for layer, (left, bottom, right, top) in pin["shapes"]:
                if min(left, bottom, width - right, height - top) < -EPSILON_UM:
                    fail(f"LEF pin {name} leaves the die on {layer}")
                if name in SUPPLIES:
                    if layer != "TopMetal1":
                        fail(f"supply pin {name} has a shape on {layer}")
                    continue
                if layer not in SIGNAL_LAYERS:
                    fail(f"LEF pin {name} is on {layer}")
                if min(left, bottom, width - right, height - top) > EPSILON_UM:
                    fail(f"LEF pin {name} does not reach the die edge")
        for name, use in SUPPLY_USE.items():
            if name in pins and pins[name]["use"] != use:
                fail(f"LEF pin {name} is USE {pins[name]['use']}")
        for layer in OBSTRUCTED_LAYERS:
            if layer not in obstructions:
                fail(f"the LEF has no obstruction on {layer}")
        if any(layer.startswith("TopMetal2") for layer in obstructions):
            fail("the LEF obstructs TopMetal2, which is the chip's")
        found["lef_pins"] = pins

    def taps():
        tap_width = float(re.search(r"^set tap_width (\S+)", read_text("flow/config.tcl"), re.M).group(1))
        sources = tomllib.loads(read_text(config))["power"]["sources"]
        pins = found["lef_pins"]
        for net, points in sorted(sources.items()):
            for layer, x, y in points:
                covering = [box for shape_layer, box in pins.get(net, {"shapes": []})["shapes"]
                            if shape_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]]
                widths = [min(box[2] - box[0], box[3] - box[1]) for box in covering]
                if not any(abs(width - tap_width) <= EPSILON_UM for width in widths):
                    fail(f"no {tap_width} um {net} pin on {layer} under the chip's tap at ({x}, {y})")
            print(f"{net}: {len(points)} taps on pin shapes")

    def models():
        for corner in CORNERS:
            try:
                model(corner)
            except ViewError as error:
                fail(str(error))

    def model(corner):
        voltage, temperature, scale = CORNERS[corner]
        path = f"{base}_{corner}.lib"
        library = read_liberty(path)
        if abs(float(library.attributes.get("nom_voltage", "nan")) - voltage) > 1e-6 or \
                abs(float(library.attributes.get("nom_temperature", "nan")) - temperature) > 1e-6:
            fail(f"{path} is characterized at {library.attributes.get('nom_voltage')} V, "
                 f"{library.attributes.get('nom_temperature')} C, not {voltage} V, {temperature} C")
        units = (library.attributes.get("time_unit"), dict(library.complex).get("capacitive_load_unit"))
        if units != ("1ns", ["1", "pF"]):
            raise ViewError(f"{path}: units {units}, not 1ns and 1 pF")
        cells = [cell for cell in library.find("cell") if cell.args == [DESIGN]]
        if len(cells) != 1:
            raise ViewError(f"{path}: no cell {DESIGN}")
        pins = liberty_pins(cells[0])
        for name in sorted(set(found["ports"]) - set(pins)):
            fail(f"{path}: netlist port {name} has no pin")
        for name in sorted(set(pins) - set(found["ports"])):
            fail(f"{path}: pin {name} is no netlist port")
        for name, pin in pins.items():
            if name in found["ports"] and pin.attributes.get("direction") != found["ports"][name]:
                fail(f"{path}: pin {name} is {pin.attributes.get('direction')}, "
                     f"the netlist says {found['ports'][name]}")
        supplies = {group.args[0] for group in cells[0].find("pg_pin")}
        if supplies != {"VDD", "VSS"}:
            fail(f"{path}: pg_pins {sorted(supplies)}, not VDD and VSS")
        clocks = {name for name, pin in pins.items() if pin.attributes.get("clock") == "true"}
        if clocks != found["clocks"]:
            fail(f"{path}: clock pins {sorted(clocks)}, the constraints clock {sorted(found['clocks'])}")
        arcs = liberty_arcs(pins, found["loads"], path)
        report = read_port_report(views / "work" / f"{DESIGN}_{corner}_ports.rpt")
        for key in sorted(set(report) - set(arcs)):
            fail(f"{path}: no arc for {' '.join(key)} from the port report")
        for key in sorted(set(arcs) - set(report)):
            fail(f"{path}: arc {' '.join(key)} is not in the port report")
        worst = {}
        for key in sorted(set(arcs) & set(report)):
            kind = "clock-to-output" if key[1] == "clock_to_output" else "setup and hold"
            tolerance = OUTPUT_TOLERANCE_NS if key[1] == "clock_to_output" else CONSTRAINT_TOLERANCE_NS
            difference = arcs[key] - report[key]
            worst[kind] = max(worst.get(kind, 0.0), abs(difference))
            if abs(difference) > tolerance:
                fail(f"{path}: {' '.join(key)} is {arcs[key]:.4f} ns, the block's timing {report[key]:.4f} ns")
        print(f"{corner}: {len(pins)} pins, {len(arcs)} port arcs; largest difference " +
              ", ".join(f"{kind} {value * 1000:.1f} ps" for kind, value in sorted(worst.items())))

    def parasitics():
        for corner, (voltage, temperature, scale) in CORNERS.items():
            path = f"{base}_{corner}.spef"
            with open(path) as stream:
                header = [stream.readline() for _ in range(20)]
            if f'*DESIGN "{DESIGN}"\n' not in header:
                fail(f"{path}: not a SPEF of {DESIGN}")
            units = [line.split()[1] for line in header if line.startswith("*C_UNIT")]
            if len(units) != 1 or abs(float(units[0]) - scale) > 1e-9:
                fail(f"{path}: C_UNIT {units}, not {scale} PF")

    def readback():
        kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
        script = f"read_lef {kit / 'sg13g2_stdcell' / 'lef' / 'sg13g2_tech.lef'}\nread_lef {base}.lef\n"
        run = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "/dev/stdin"], input=script,
                             capture_output=True, text=True, timeout=300)
        complaints = [line for line in (run.stdout + run.stderr).splitlines() if re.match(r"\[(WARNING|ERROR)", line)]
        if run.returncode or complaints or f"{base}.lef, created 1 library cells" not in run.stdout:
            fail(f"openroad reads {base}.lef with exit {run.returncode}: " +
                 "; ".join(complaints[:5] or [run.stderr.strip()[-300:]]))
        else:
            print("abstract: read cleanly in openroad")
        libraries = [kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"]
        libraries += sorted((kit / "sg13g2_sram" / "lib").glob("RM_IHPSG13_*_slow_1p08V_125C.lib"))
        for mode in MODES:
            script = [f"read_liberty {library}" for library in libraries]
            # The SPEF names the antenna diodes, so it goes with the physical netlist
            if mode == "func":
                script += [f"read_verilog {base}_physical.v", f"link_design {DESIGN}", f"read_spef {base}_slow.spef"]
                script += [f"read_liberty {base}_{corner}.lib" for corner in CORNERS]
            else:
                script += [f"read_verilog {base}.v", f"link_design {DESIGN}"]
            script += [f"read_sdc {base}_{mode}.sdc", "report_worst_slack -max", "report_worst_slack -min"]
            run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "/dev/stdin"], input="\n".join(script),
                                 capture_output=True, text=True, timeout=900)
            complaints = [line for line in (run.stdout + run.stderr).splitlines()
                          if re.match(r"\s*(Warning|Error)", line)]
            if run.returncode or complaints or len(re.findall(r"^worst slack ", run.stdout, re.M)) != 2:
                fail(f"sta reads the {mode} views with exit {run.returncode}: " +
                     "; ".join(complaints[:5] or [run.stderr.strip()[-300:]]))
            else:
                print(f"{mode}: read cleanly and timed in sta")

    def spares():
        table = read_spare_table(f"{base}_spares.csv")
        layout, wired = read_def_spares(flow / "6_final.def")
        for name in sorted(set(layout) - set(table)):
            fail(f"spare {name} of the layout is not in the table")
        for name in sorted(set(table) - set(layout)):
            fail(f"spare {name} of the table is not in the layout")
        for name in sorted(set(table) & set(layout)):
            master, x, y, orientation = table[name][:4]
            if master != layout[name][0] or orientation != layout[name][3] or \
                    abs(x - layout[name][1]) > EPSILON_UM or abs(y - layout[name][2]) > EPSILON_UM:
                fail(f"spare {name} is {table[name][:4]} in the table, {layout[name]} in the layout")

        # Used rows against the ECO's list, and every state against the wiring of the layout
        listed = read_used_spares(os.environ["SPARES_USED"]) if "SPARES_USED" in os.environ else {}
        used = {name: row[5] for name, row in table.items() if row[4] == "used"}
        for name in sorted(set(listed) - set(used)):
            fail(f"spare {name}, listed as used by {listed[name]}, is "
                 f"{table[name][4] if name in table else 'missing'} in the table")
        for name in sorted(set(used) - set(listed)):
            fail(f"spare {name} is used by {used[name]} in the table but not listed")
        for name in sorted(set(used) & set(listed)):
            if used[name] != listed[name]:
                fail(f"spare {name} is used by {used[name]} in the table, by {listed[name]} in the list")
        for name, row in sorted(table.items()):
            if row[4] != "tie" and row[4] != ("used" if name in wired else "free"):
                fail(f"spare {name} is {row[4]} in the table but {'' if name in wired else 'not '}wired in the layout")
        for name in sorted(wired - set(table)):
            fail(f"spare {name} is wired in the layout but not in the table")

        states = {}
        masters = {}
        for master, x, y, orientation, state, finding in table.values():
            masters[master] = masters.get(master, 0) + 1
            states[state] = states.get(state, 0) + 1
        print(f"{len(table)} spare cells in the table, {len(layout)} in the layout: " +
              ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
        print("states: " + ", ".join(f"{count} {state}" for state, count in sorted(states.items())) +
              f"; {len(wired)} wired in the layout, {len(listed)} listed as used"
              f"{' in ' + os.environ['SPARES_USED'] if 'SPARES_USED' in os.environ else ''}")

    section("netlists", netlists)
    if "ports" not in found:
        print("CHECK VIEWS FAIL")
        sys.exit(1)
    section("GDS", gds)
    section("constraints", sdc)
    section("abstract", lef)
    if "lef_pins" in found:
        section("tap pins", taps)
    if "clocks" in found:
        section("timing models", models)
    section("spare cells", spares)
    section("parasitics", parasitics)
    section("reading back", readback)

    if failures:
        print(f"{len(failures)} failures")
        print("CHECK VIEWS FAIL")
        sys.exit(1)
    print("CHECK VIEWS PASS")


if __name__ == "__main__":
    main()
