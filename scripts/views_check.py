#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_check.py  Checks of one revision's hand-off views
# ----------------------------------------------------------------------------

import argparse
import gzip
import importlib.util
import json
import math
import os
import re
import shutil
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "l3_lco"
CORNERS = ["SS", "TT", "FF"]
CHECKS = ["files", "lef", "pins", "gds", "netlist", "spef", "sdc", "liberty"]
TOOL_MINUTES = 20


class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0
        self.passed = 0

    def say(self, text):
        self.lines.append(text)
        print(text, flush=True)

    def ok(self, check, text):
        self.passed += 1
        self.say(f"ok   {check}: {text}")

    def fail(self, check, text):
        self.failed += 1
        self.say(f"FAIL {check}: {text}")

    def note(self, check, text):
        self.say(f"     {check}: {text}")

    # A list of misses gives one line, with the first few named.
    def judge(self, check, misses, passed, noun, where):
        if misses:
            count = f"{len(misses)} {noun}{'' if len(misses) == 1 else 's'}{where}"
            self.fail(check, f"{count}: {', '.join(misses[:6])}{' ...' if len(misses) > 6 else ''}")
        else:
            self.ok(check, passed)


def run(argv, log, environment=None, minutes=TOOL_MINUTES):
    """A tool's exit code (None on a time-out) and output, which the log keeps."""
    try:
        done = subprocess.run(argv, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT,
                              env=dict(os.environ, **(environment or {})), timeout=minutes * 60)
    except subprocess.TimeoutExpired:
        log.write_text(f"timed out after {minutes} minutes\n")
        return None, ""
    log.write_text(done.stdout)
    return done.returncode, done.stdout


# ============================================================================
# Readers
# ============================================================================

LIBERTY_TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def each(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = Path(path).read_text()
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"unreadable text at offset {position}")
            break
        position = match.end()
        if match.group(1) or match.group(4):
            continue
        tokens.append(match.group(2) or match.group(3) or match.group(5))

    index = 0

    def arguments():
        nonlocal index
        found = []
        index += 1
        while tokens[index] != ")":
            if tokens[index] != ",":
                found.append(tokens[index].strip('"'))
            index += 1
        index += 1
        return found

    def body(group):
        nonlocal index
        while tokens[index] != "}":
            name = tokens[index]
            index += 1
            if tokens[index] == ":":
                index += 1
                value = []
                while tokens[index] != ";":
                    value.append(tokens[index])
                    index += 1
                index += 1
                group.attributes[name] = " ".join(value).strip('"')
            elif tokens[index] == "(":
                values = arguments()
                if tokens[index] == "{":
                    index += 1
                    group.groups.append(body(Group(name, values)))
                else:
                    if tokens[index] == ";":
                        index += 1
                    group.attributes[name] = values
            else:
                raise ValueError(f"unexpected {tokens[index]!r} after {name}")
        index += 1
        return group

    if tokens[:2] != ["library", "("]:
        raise ValueError("no library group")
    index = 1
    name = arguments()
    index += 1
    library = body(Group("library", name))
    if index != len(tokens):
        raise ValueError("text after the library group")
    return library


def liberty_pins(cell):
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            for member in group.each("pin"):
                pins[member.args[0]] = member
    return pins


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_verilog(path):
    text = Path(path).read_text()
    module = re.search(rf"^module {DESIGN}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise ValueError(f"no module {DESIGN}")
    body = module.group(2)
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", body, re.M):
        for bit in bits(unescape(name), int(msb) if msb else None, int(lsb) if lsb else None):
            ports[bit] = direction
    connections = {}
    instances = 0
    for statement in re.finditer(r"^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);", body, re.S | re.M):
        if statement.group(1) in ("input", "output", "inout", "wire", "assign"):
            continue
        instances += 1
        for net in re.findall(r"\.\w+\(\s*(\\\S+ |[^()\s]+)\s*\)", statement.group(3)):
            net = unescape(net.strip())
            connections[net] = connections.get(net, 0) + 1
    for port in ports:
        connections[port] = connections.get(port, 0) + 1
    return ports, connections, instances


def read_lef(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M)
    if not macro:
        raise ValueError("no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    kind = re.search(r"^\s*CLASS (\w+)", body, re.M)
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", pin.group(2))
        use = re.search(r"USE (\w+)", pin.group(2))
        shapes = []
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *[float(value) for value in words[1:5]]))
        pins[pin.group(1)] = {"direction": direction.group(1) if direction else None,
                              "use": use.group(1) if use else None, "shapes": shapes}
    obstructions = re.search(r"^  OBS\s*$(.*?)^  END\s*$", body, re.S | re.M)
    return {"name": macro.group(1), "class": kind.group(1) if kind else None,
            "size": (float(size.group(1)), float(size.group(2))) if size else None,
            "pins": pins,
            "obstruction_layers": sorted(set(re.findall(r"LAYER (\S+)", obstructions.group(1)))) if obstructions else []}


def read_spef(path):
    header = {}
    names = {}
    nets = {}
    with open(path) as handle:
        section = "header"
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = "nets"
                _, name, capacitance = line.split()
                name = names.get(name, name).replace("\\", "")
                nets[name] = float(capacitance)
            elif section == "header" and line.startswith("*"):
                words = line.split(None, 1)
                header[words[0]] = words[1].strip() if len(words) > 1 else ""
            elif section == "names" and line.startswith("*"):
                key, name = line.split(None, 1)
                names[key] = name.strip()
    return header, nets


def sdc_commands(path):
    commands = []
    current = ""
    for line in Path(path).read_text().splitlines():
        current += line.rstrip("\\") + " "
        if not line.endswith("\\"):
            if current.strip() and not current.lstrip().startswith("#"):
                commands.append(current.strip())
            current = ""
    return commands


def sdc_ports(command):
    found = []
    for group in re.findall(r"\[get_ports \{([^}]*)\}\]", command):
        found += group.split()
    return found


def sdc_clock(command):
    match = re.search(r"-clock \[get_clocks \{(\S+)\}\]", command)
    return match.group(1) if match else None


def read_pin_file(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r'^place_pin -pin_name \{([^}]+)\} -layer (\S+) -location "(\S+) (.+)" -pin_size \{(\S+) (\S+)\}$', line)
        if match:
            name, layer, x, y, width, height = match.groups()
            found.setdefault(name, []).append((layer, x, y, float(width), float(height)))
    return found


def platform(folder):
    text = (folder / "work/platform.tcl").read_text()
    libraries = {corner: files.split() for corner, files in re.findall(r"^set libraries\((\w+)\) \{(.*)\}$", text, re.M)}
    return libraries


def nominal(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    found = {}
    with opener(path, "rt") as handle:
        for number, line in enumerate(handle):
            match = re.match(r"\s*(nom_voltage|nom_temperature)\s*:\s*([-\d.]+)", line)
            if match:
                found[match.group(1)] = float(match.group(2))
            if len(found) == 2 or number > 2000:
                break
    return found


# ============================================================================
# Context
# ============================================================================

class Views:
    def __init__(self, folder, config, revision):
        self.folder = Path(folder)
        self.revision = revision
        configuration = tomllib.loads(Path(config).read_text())
        self.modes = [mode["name"] for mode in configuration.get("mode", [])]
        self.allowed = {}
        for entry in configuration.get("allow", []):
            self.allowed.setdefault(entry["what"], set()).update(entry["names"])
        design = ROOT / configuration.get("design", "design.json")
        self.clocks = [clock["port"] for clock in json.loads(design.read_text())["clocks"]]
        self._cache = {}

    def path(self, name):
        return self.folder / name

    def files(self):
        names = ["l3_lco.gds", "l3_lco.lef", "l3_lco.v", f"pins_rev{self.revision}.tcl"]
        names += [f"l3_lco_{corner}.spef" for corner in CORNERS]
        names += [f"l3_lco_{mode}.sdc" for mode in self.modes]
        names += [f"l3_lco_{mode}_{corner}.lib" for mode in self.modes for corner in CORNERS]
        return names

    def cached(self, key, reader):
        if key not in self._cache:
            self._cache[key] = reader()
        return self._cache[key]

    def netlist(self):
        return self.cached("netlist", lambda: read_verilog(self.path("l3_lco.v")))

    def lef(self):
        return self.cached("lef", lambda: read_lef(self.path("l3_lco.lef")))


# ============================================================================
# Checks
# ============================================================================

def check_files(views, report):
    missing = [name for name in views.files() if not views.path(name).is_file() or not views.path(name).stat().st_size]
    if not views.modes:
        report.fail("files", "the configuration defines no [[mode]]")
    report.judge("files", missing, f"{len(views.files())} views present", "view", " missing or empty")


def check_lef(views, report):
    lef = views.lef()
    ports, _, _ = views.netlist()
    misses = []
    if lef["name"] != DESIGN or lef["class"] != "BLOCK":
        misses.append(f"macro {lef['name']} of class {lef['class']}")
    if not lef["size"]:
        misses.append("no SIZE")
    for port, direction in sorted(ports.items()):
        pin = lef["pins"].get(port)
        if not pin:
            misses.append(f"{port} missing")
        elif (pin["direction"] or "").lower() != direction:
            misses.append(f"{port} is {pin['direction']}, the netlist says {direction}")
        elif not pin["shapes"]:
            misses.append(f"{port} has no shape")
    supplies = {name: pin["use"] for name, pin in lef["pins"].items() if name not in ports}
    misses += [f"{name} is in no netlist port list and not a supply" for name, use in supplies.items() if use not in ("POWER", "GROUND")]
    for use in ("POWER", "GROUND"):
        if use not in supplies.values():
            misses.append(f"no {use.lower()} pin")
    width, height = lef["size"] or (0, 0)
    for name, pin in lef["pins"].items():
        if name in ports:
            for layer, xmin, ymin, xmax, ymax in pin["shapes"]:
                if not (min(xmin, ymin) == 0 or abs(xmax - width) < 1e-6 or abs(ymax - height) < 1e-6):
                    misses.append(f"{name} off the edge at ({xmin}, {ymin})")
    if not lef["obstruction_layers"]:
        misses.append("no obstruction")
    report.judge("lef", misses,
                 f"{DESIGN} {width} x {height} um, {len(ports)} signal pins and supplies {', '.join(sorted(supplies))}, "
                 f"obstructions on {' '.join(lef['obstruction_layers'])}", "problem", " in l3_lco.lef")


def check_pins(views, report):
    name = f"pins_rev{views.revision}.tcl"
    placed = read_pin_file(views.path(name))
    text = views.path(name).read_text()
    ports, _, _ = views.netlist()
    lef = views.lef()
    height = lef["size"][1]
    misses = [f"{port} has no place_pin" for port in sorted(ports) if port not in placed]
    misses += [f"{pin} is no port" for pin in sorted(placed) if pin not in ports]
    misses += [f"{pin} placed {len(places)} times" for pin, places in sorted(placed.items()) if len(places) > 1]
    misses += [line[2:] for line in text.splitlines() if line.endswith("is not in the layout")]
    for pin, places in sorted(placed.items()):
        layer, x, y, pin_width, pin_height = places[0]
        from_top = re.fullmatch(r"\[expr \{\$die_top - ([\d.]+)\}\]", y)
        try:
            x = float(x)
            y = height - float(from_top.group(1)) if from_top else float(y)
        except ValueError:
            misses.append(f"{pin} at an unread location")
            continue
        box = (layer, round(x - pin_width / 2, 3), round(y - pin_height / 2, 3), round(x + pin_width / 2, 3), round(y + pin_height / 2, 3))
        shapes = [(shape[0], *[round(value, 3) for value in shape[1:]]) for shape in lef["pins"].get(pin, {}).get("shapes", [])]
        if box not in shapes:
            misses.append(f"{pin} at {box} but {shapes} in the LEF")
    report.judge("pins", misses, f"{name}: {len(placed)} pins, each where the LEF has it", "problem", f" in {name}")


GDS_SCRIPT = ROOT / "scripts/views_check_gds.py"


def check_gds(views, report):
    log = views.path("work/check_gds.log")
    code, output = run(["klayout", "-b", "-r", str(GDS_SCRIPT), "-rd", f"gds={views.path('l3_lco.gds')}"], log)
    facts = {}
    labels = {}
    for line in output.splitlines():
        words = line.split("\t")
        if words[0] == "label" and len(words) == 4:
            labels.setdefault(words[1], []).append((float(words[2]), float(words[3])))
        elif words[0] in ("top", "bbox", "empty"):
            facts[words[0]] = words[1:]
    if code != 0 or "top" not in facts or "bbox" not in facts:
        report.fail("gds", f"klayout could not read l3_lco.gds, see {log}")
        return
    lef = views.lef()
    misses = []
    if facts["top"] != [DESIGN]:
        misses.append(f"top cells {facts['top']}")
    bbox = [float(value) for value in facts["bbox"]]
    if any(abs(a - b) > 0.001 for a, b in zip(bbox, [0, 0, *lef["size"]])):
        misses.append(f"bounding box {bbox} against the LEF's size {lef['size']}")
    for name, pin in sorted(lef["pins"].items()):
        inside = [(x, y) for x, y in labels.get(name, []) for _, xmin, ymin, xmax, ymax in pin["shapes"]
                  if xmin - 0.001 <= x <= xmax + 0.001 and ymin - 0.001 <= y <= ymax + 0.001]
        if not inside:
            misses.append(f"no label {name} on its pin")
    misses += [f"label {name} names no pin" for name in sorted(labels) if name not in lef["pins"]]
    empty = facts.get("empty", [])
    report.judge("gds", misses, f"top cell {DESIGN}, {bbox[2]} x {bbox[3]} um as in the LEF, a label on each of "
                 f"{len(lef['pins'])} pins; cells without layout (merged at the top): {', '.join(empty) or 'none'}",
                 "problem", " in l3_lco.gds")


def check_spef(views, report):
    _, connections, _ = views.netlist()
    wired = {net for net, count in connections.items() if count >= 2}
    every = {}
    for corner in CORNERS:
        name = f"l3_lco_{corner}.spef"
        header, nets = read_spef(views.path(name))
        misses = []
        if header.get("*DESIGN") != f'"{DESIGN}"':
            misses.append(f"design {header.get('*DESIGN')}")
        for key, unit in (("*T_UNIT", "1 NS"), ("*C_UNIT", "1 PF"), ("*R_UNIT", "1 OHM")):
            if header.get(key) != unit:
                misses.append(f"{key} {header.get(key)}")
        misses += [f"{net} missing" for net in sorted(wired - set(nets))]
        misses += [f"{net} has no capacitance" for net, value in sorted(nets.items()) if not value > 0 and net in wired]
        every[corner] = set(nets)
        report.judge("spef", misses, f"{name}: {len(nets):,} nets, every one of the netlist's {len(wired):,} "
                     f"connected nets among them", "problem", f" in {name}")
    if len({frozenset(nets) for nets in every.values()}) > 1:
        report.fail("spef", "the corners' SPEF files hold different nets")


STA_SCRIPT = ROOT / "scripts/views_check_sta.tcl"


def sta_session(views, mode):
    """One sta session a mode: the netlist with the SS cells, the SS parasitics and the mode's SDC."""
    key = f"sta_{mode}"
    if key not in views._cache:
        log = views.path(f"work/check_sta_{mode}.log")
        environment = {"VIEWS_CHECK_TASK": "netlist", "VIEWS_CHECK_FOLDER": str(views.folder.resolve()),
                       "VIEWS_CHECK_MODE": mode, "VIEWS_CHECK_LIBS": " ".join(platform(views.folder)["SS"])}
        code, output = run(["sta", "-no_init", "-no_splash", "-exit", str(STA_SCRIPT)], log, environment)
        views._cache[key] = (code, output, log)
    return views._cache[key]


def sta_markers(output, marker):
    return [line[len(marker):].strip() for line in output.splitlines() if line.startswith(marker)]


def check_netlist(views, report):
    ports, connections, instances = views.netlist()
    misses = []
    directions = {}
    for direction in ports.values():
        directions[direction] = directions.get(direction, 0) + 1
    if not views.modes:
        report.fail("netlist", "no mode to link the netlist in")
        return
    code, output, log = sta_session(views, views.modes[0])
    linked = sta_markers(output, "views_check: linked")
    if code is None or not linked:
        report.fail("netlist", f"sta did not link l3_lco.v, see {log}")
        return
    before = output.split("views_check: linked", 1)[0]
    misses += [f"sta: {line.strip()}" for line in before.splitlines() if re.match(r"^\s*(Error|Warning)", line)]
    count = int(linked[0].split()[0])
    if count != instances:
        misses.append(f"sta linked {count} instances, the file has {instances}")
    report.judge("netlist", misses, f"l3_lco.v links in sta: {instances:,} instances, "
                 f"{directions.get('input', 0)} inputs, {directions.get('output', 0)} outputs", "problem", " in l3_lco.v")


def check_sdc(views, report):
    ports, _, _ = views.netlist()
    for mode in views.modes:
        name = f"l3_lco_{mode}.sdc"
        commands = sdc_commands(views.path(name))
        misses = []
        clocks = {}
        delays = {}
        held = set()
        driven = set()
        loaded = set()
        for command in commands:
            word = command.split()[0]
            if word == "create_clock":
                for port in sdc_ports(command):
                    clocks[port] = command
            elif word in ("set_input_delay", "set_output_delay"):
                side = "max" if " -max" in command else "min" if " -min" in command else "both"
                for port in sdc_ports(command):
                    for one in (("max", "min") if side == "both" else (side,)):
                        delays.setdefault(port, set()).add((word, one))
            elif word == "set_case_analysis":
                held.update(sdc_ports(command))
            elif word == "set_driving_cell":
                driven.update(sdc_ports(command))
            elif word == "set_load":
                loaded.update(sdc_ports(command))
        misses += [f"no clock on {port}" for port in views.clocks if port not in clocks]
        for port, direction in sorted(ports.items()):
            if port in clocks or port in held:
                continue
            wanted = "set_input_delay" if direction == "input" else "set_output_delay"
            for side in ("max", "min"):
                if (wanted, side) not in delays.get(port, set()):
                    misses.append(f"{port} has no {wanted} -{side}")
            if direction == "input" and port not in driven:
                misses.append(f"{port} has no driving cell")
            if direction == "output" and port not in loaded:
                misses.append(f"{port} has no load")

        code, output, log = sta_session(views, mode)
        if code != 0 or not sta_markers(output, "views_check: constrained"):
            report.fail("sdc", f"sta did not read {name} on the netlist and SPEF, see {log}")
            continue
        after = output.split("views_check: linked", 1)[-1].split("views_check: constrained", 1)[0]
        misses += [f"sta: {line.strip()}" for line in after.splitlines() if re.match(r"^\s*(Error|Warning)", line)]
        unclean = sta_markers(output, "views_check: check_setup")
        misses += [f"check_setup: {line}" for line in unclean]
        for line in sta_markers(output, "views:"):
            report.note("sdc", f"{name}: {line}")
        slack = sta_markers(output, "views_check: slack")
        report.judge("sdc", misses, f"{name}: clocks on {', '.join(sorted(clocks))}, "
                     f"{len(held)} ports held, every other port budgeted; check_setup clean; "
                     f"SS worst {' '.join(slack)}", "problem", f" in {name}")


def arcs(pin):
    found = {}
    for timing in pin.each("timing"):
        kind = timing.attributes.get("timing_type", "combinational")
        found.setdefault(kind, set()).add(timing.attributes.get("related_pin"))
    return found


def table_values(timing, names):
    values = []
    for group in timing.groups:
        if group.kind in names:
            for row in group.attributes.get("values", []):
                values += [float(value) for value in row.split(",")]
    return values


def first_load(timing, names):
    values = []
    for group in timing.groups:
        if group.kind in names:
            rows = group.attributes.get("values", [])
            if rows:
                values.append(float(rows[0].split(",")[0]))
    return max(values) if values else None


def expectations(views, mode):
    """The arcs that each port must have, from the mode's SDC and the configuration."""
    commands = sdc_commands(views.path(f"l3_lco_{mode}.sdc"))
    clock_of = {}
    held = set()
    no_hold = set()
    for command in commands:
        word = command.split()[0]
        if word in ("set_input_delay", "set_output_delay"):
            for port in sdc_ports(command):
                clock_of[port] = sdc_clock(command)
        elif word == "set_case_analysis":
            held.update(sdc_ports(command))
        elif word == "set_false_path" and " -hold" in command and " -to " not in command:
            no_hold.update(sdc_ports(command.split(" -from ", 1)[-1]))
    allowed = views.allowed.get("unread_input", set()) | views.allowed.get("constant_output", set())
    silent = held | {port for port in clock_of if port in allowed or re.sub(r"\[\d+\]$", "", port) in allowed}
    return clock_of, silent, no_hold


GROUPS = [("south", r"^south_"), ("north", r"^north_"), ("ring", r"^ring_(in|out)_"), ("scan", r"^scan_(in|out)\["),
          ("reset", r"_rst_n$")]


def at_load(timing, names, load):
    """The largest of the named tables at the load index nearest to load, and that index (fF)."""
    values = []
    for group in timing.groups:
        if group.kind in names:
            index = [float(value) for value in group.attributes.get("index_1", ["0"])[0].split(",")]
            rows = group.attributes.get("values", [])
            if rows:
                column = min(range(len(index)), key=lambda position: abs(index[position] - load))
                values.append((float(rows[0].split(",")[column]), index[column]))
    return max(values) if values else (None, None)


def interface_figures(pins, ports):
    """Worst setup, hold and clock-to-output (near 10 fF) of each interface, in ps."""
    figures = {}
    for port, direction in ports.items():
        pin = pins.get(port)
        group = next((name for name, pattern in GROUPS if re.search(pattern, port)), None)
        if pin is None or group is None:
            continue
        for timing in pin.each("timing"):
            kind = timing.attributes.get("timing_type")
            if kind in ("setup_rising", "hold_rising"):
                value = max(table_values(timing, ("rise_constraint", "fall_constraint")))
            elif kind == "rising_edge":
                value, load = at_load(timing, ("cell_rise", "cell_fall"), 10.0)
                port_and_load = f"{port} at {load:g} fF"
            else:
                continue
            key = (group, kind)
            if key not in figures or value > figures[key][0]:
                figures[key] = (value, port_and_load if kind == "rising_edge" else port)
    return figures


def check_liberty_file(views, mode, corner, report, nominals, output):
    name = f"l3_lco_{mode}_{corner}.lib"
    try:
        library = read_liberty(views.path(name))
    except (ValueError, IndexError) as error:
        report.fail("liberty", f"{name} does not parse: {error}")
        return None
    ports, _, _ = views.netlist()
    supplies = {pin for pin, data in views.lef()["pins"].items() if data["use"] in ("POWER", "GROUND")}
    clock_of, silent, no_hold = expectations(views, mode)
    misses = []
    if f"views_check: library {name} {DESIGN}" not in output:
        misses.append("sta did not read it")
    if library.args != [f"{DESIGN}_{mode}_{corner}"]:
        misses.append(f"library named {library.args}")
    for key in ("nom_voltage", "nom_temperature"):
        if key in nominals and abs(float(library.attributes.get(key, "nan")) - nominals[key]) > 1e-6:
            misses.append(f"{key} {library.attributes.get(key)}, the corner's cells say {nominals[key]}")
    cells = library.each("cell")
    if [cell.args for cell in cells] != [[DESIGN]]:
        report.fail("liberty", f"{name}: cells {[cell.args for cell in cells]}")
        return None
    pins = liberty_pins(cells[0])
    misses += [f"{port} missing" for port in sorted(ports) if port not in pins]
    misses += [f"{pin} is no port" for pin in sorted(pins) if pin not in ports and pin not in supplies]

    figures = {}
    for port, direction in sorted(ports.items()):
        pin = pins.get(port)
        if pin is None:
            continue
        if pin.attributes.get("direction") != direction:
            misses.append(f"{port} is {pin.attributes.get('direction')}")
        found = arcs(pin)
        for timing in pin.each("timing"):
            if any(not math.isfinite(value) for value in table_values(timing, ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"))):
                misses.append(f"{port} has a value that is not a number")
        if port in views.clocks:
            if pin.attributes.get("clock") != "true":
                misses.append(f"{port} is not a clock")
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if kind not in found:
                    misses.append(f"{port} has no {kind}")
            tree = [timing for timing in pin.each("timing") if timing.attributes.get("timing_type") == "max_clock_tree_path"]
            if tree:
                figures[port] = max(table_values(tree[0], ("cell_rise", "cell_fall")))
        elif port in silent:
            continue
        elif direction == "input":
            clock = clock_of.get(port)
            wanted = ["setup_rising"] if port in no_hold else ["setup_rising", "hold_rising"]
            misses += [f"{port} has no {kind} to {clock}" for kind in wanted if clock not in found.get(kind, set())]
        else:
            clock = clock_of.get(port)
            if clock not in found.get("rising_edge", set()):
                misses.append(f"{port} has no clock-to-output arc from {clock}")
            else:
                edge = [timing for timing in pin.each("timing") if timing.attributes.get("timing_type") == "rising_edge"]
                figures[port] = max(first_load(timing, ("cell_rise", "cell_fall")) for timing in edge)
    with_arcs = sum(1 for pin in pins.values() if pin.each("timing"))
    report.judge("liberty", misses, f"{name}: {len(pins)} pins, {with_arcs} with arcs, the rest held, unread, "
                 f"constant or supplies", "problem", f" in {name}")
    worst = interface_figures(pins, ports)
    for group, _ in GROUPS:
        words = [f"{label} {worst[(group, kind)][0]:.1f} ({worst[(group, kind)][1]})"
                 for kind, label in (("setup_rising", "setup"), ("hold_rising", "hold"), ("rising_edge", "clock-to-output"))
                 if (group, kind) in worst]
        if words:
            report.note("liberty", f"{name} {group}, worst: {', '.join(words)} ps")
    return figures


def check_liberty(views, report):
    libraries = platform(views.folder)
    names = [views.path(f"l3_lco_{mode}_{corner}.lib") for mode in views.modes for corner in CORNERS]
    log = views.path("work/check_sta_liberty.log")
    environment = {"VIEWS_CHECK_TASK": "liberty", "VIEWS_CHECK_LIBS": " ".join(str(name) for name in names)}
    _, output = run(["sta", "-no_init", "-no_splash", "-exit", str(STA_SCRIPT)], log, environment)
    for mode in views.modes:
        by_corner = {}
        for corner in CORNERS:
            nominals = nominal(libraries[corner][0]) if corner in libraries else {}
            if not nominals:
                report.fail("liberty", f"no nominal conditions for {corner} from the platform's Liberty")
            by_corner[corner] = check_liberty_file(views, mode, corner, report, nominals, output)
        if any(figures is None for figures in by_corner.values()):
            continue
        # Each clock-to-output and insertion delay must fall from SS to TT to FF:
        # a model written with several corners loaded takes the slow ones.
        misses = []
        shared = set.intersection(*[set(figures) for figures in by_corner.values()])
        for port in sorted(shared):
            values = [by_corner[corner][port] for corner in CORNERS]
            if not values[0] > values[1] > values[2]:
                misses.append(f"{port} {' / '.join(f'{value:.1f}' for value in values)} ps")
        report.judge("liberty", misses, f"{mode}: every clock-to-output and insertion delay falls from SS to TT to FF "
                     f"({len(shared)} ports)", "port", " whose delay does not fall from SS to TT to FF")
        for port in [clock for clock in views.clocks if clock in shared]:
            report.note("liberty", f"{mode} {port} insertion, max: " +
                        " / ".join(f"{by_corner[corner][port]:.1f}" for corner in CORNERS) + " ps at SS / TT / FF")


RUNNERS = {"files": check_files, "lef": check_lef, "pins": check_pins, "gds": check_gds, "netlist": check_netlist,
           "spef": check_spef, "sdc": check_sdc, "liberty": check_liberty}


def check(views, only, report):
    # The sta sessions of the modes run side by side, one thread each.
    if {"netlist", "sdc"} & set(only) and views.modes and views.path("l3_lco.v").is_file():
        try:
            with ThreadPoolExecutor(len(views.modes)) as pool:
                list(pool.map(lambda mode: sta_session(views, mode), views.modes))
        except (OSError, KeyError) as error:
            report.fail("sdc", f"could not start sta: {type(error).__name__}: {error}")
    for name in only:
        try:
            RUNNERS[name](views, report)
        except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
            report.fail(name, f"could not run: {type(error).__name__}: {error}")


# ============================================================================
# Damaged cases
# ============================================================================

def own(folder, name):
    """Replaces the case folder's link to a view with a copy that a case may damage."""
    path = Path(folder) / name
    source = path.resolve()
    path.unlink()
    shutil.copyfile(source, path)
    return path


def run_cases(arguments):
    folder = Path(arguments.views)
    cases = sorted(Path(arguments.cases).glob("*.py"))
    if not cases:
        print(f"FAIL {arguments.cases} holds no case")
        return 1
    failed = 0
    for case in cases:
        spec = importlib.util.spec_from_file_location(case.stem, case)
        module = importlib.util.module_from_spec(spec)
        sys.path.insert(0, str(Path(__file__).resolve().parent))
        spec.loader.exec_module(module)
        target = folder / "cases" / case.stem
        shutil.rmtree(target, ignore_errors=True)
        (target / "work").mkdir(parents=True)
        for item in folder.iterdir():
            if item.is_file():
                (target / item.name).symlink_to(item.resolve())
        for item in (folder / "work").iterdir():
            if item.is_file() and not item.name.startswith("check"):
                (target / "work" / item.name).symlink_to(item.resolve())
        try:
            module.damage(target)
        except (AssertionError, OSError, ValueError, subprocess.CalledProcessError) as error:
            print(f"FAIL {case.name}: the damage could not be made: {type(error).__name__}: {error}")
            failed += 1
            continue
        argv = [sys.executable, __file__, "--views", str(target), "--config", arguments.config,
                "--revision", arguments.revision, "--only", ",".join(module.CHECKS)]
        done = subprocess.run(argv, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT)
        (target / "check.log").write_text(done.stdout)
        lines = done.stdout.splitlines()
        unmet = [pattern for pattern in module.EXPECT if not any(re.search(pattern, line) for line in lines)]
        if done.returncode == 0:
            print(f"FAIL {case.name}: accepted")
            failed += 1
        elif unmet:
            print(f"FAIL {case.name}: rejected for another reason, see {target / 'check.log'} (no line matches {unmet[0]})")
            failed += 1
        else:
            print(f"ok   {case.name}: rejected")
            for line in lines:
                if line.startswith("FAIL"):
                    print(f"       {line[:200]}")
    print(f"views cases: {len(cases) - failed} of {len(cases)} rejected as they should be")
    return 1 if failed else 0


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check a revision's hand-off views")
    parser.add_argument("--views", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--only", default=",".join(CHECKS))
    parser.add_argument("--report")
    parser.add_argument("--cases")
    arguments = parser.parse_args()

    if arguments.cases:
        return run_cases(arguments)

    only = arguments.only.split(",")
    unknown = [name for name in only if name not in RUNNERS]
    if unknown:
        print(f"FAIL no check {', '.join(unknown)}")
        return 1
    report = Report()
    views = Views(arguments.views, arguments.config, arguments.revision)
    report.say(f"views of rev {arguments.revision.upper()} in {arguments.views}")
    check(views, only, report)
    verdict = "PASS" if not report.failed else "FAIL"
    report.say(f"views: {verdict}, {report.passed} passed, {report.failed} failed")
    if arguments.report:
        Path(arguments.report).write_text("\n".join(report.lines) + "\n")
    return 0 if not report.failed else 1


if __name__ == "__main__":
    sys.exit(main())
