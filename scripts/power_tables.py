#!/usr/bin/env python3
"""Power of one level by group, unit and clock gate, from its sign-off folder.

usage: power_tables.py SIGNOFF_FOLDER [--root DIR] [--reference FILE] [--rst] [--area]
"""

import argparse
import gzip
import itertools
import json
import re
import sys
import textwrap
import tomllib
from collections import defaultdict
from fractions import Fraction
from pathlib import Path

# Sums of sign-off's figures and of instances.tsv must agree to this, in mW
TOLERANCE_MW = 0.01

# The cells' LEF sizes must add up to sign-off's areas to this, in um2
TOLERANCE_UM2 = 0.1

# The kit's clock pin tables change by under 2% between 13 and 29 ps, the leaf
# slews that sign-off's typical timing reports show, so one slew serves.
CLOCK_SLEW_PS = 20.0

REPAIR_GROUPS = [
    ("repair: hold", re.compile(r"hold\d+$")),
    ("repair: load_slew", re.compile(r"load_slew\d+$")),
    ("repair: rebuffer", re.compile(r"rebuffer\d+$")),
    ("repair: ports, length, wire, remap", re.compile(r"(input|output|max_length|wire|remap)\d+$")),
]

TOP_UNITS = [
    ("SRAMs", re.compile(r"u_frontend\.u_bin_manager\.u_bin_\w+\.")),
    ("u_frontend.u_input", re.compile(r"u_frontend\.u_input\.")),
    ("u_frontend.u_binner", re.compile(r"u_frontend\.u_binner\.")),
    ("u_frontend.u_bin_manager", re.compile(r"u_frontend\.u_bin_manager\.")),
    ("u_frontend.u_dispatch", re.compile(r"u_frontend\.u_dispatch\.")),
    ("merge", re.compile(r"(g_slice\[\d+\]\.u_merge)\.")),
    ("banks", re.compile(r"g_slice\[\d+\]\.u_bank\.")),
    ("lanes", re.compile(r"g_slice\[\d+\]\.u_lane$")),
    ("u_drain", re.compile(r"u_drain\.")),
    ("u_apb", re.compile(r"u_apb\.")),
    ("u_reset", re.compile(r"u_reset\.")),
]
STAGE = re.compile(r"(?:^|[._])s(\d+)_")
SPARE = re.compile(r"spare_")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def need(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing {path}")
    return path


def read_json(path):
    try:
        return json.loads(need(path).read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")


def read_toml(path):
    try:
        return tomllib.loads(need(path).read_text())
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")


def near(a, b, tolerance=TOLERANCE_MW):
    return abs(a - b) <= tolerance


# Sign-off's report

def read_report(folder):
    report = read_json(folder / "report.json")
    check = report.get("checks", {}).get("power")
    if not check:
        fail(f"{folder}/report.json has no power check")
    figures = {}
    for name, entry in check.get("figures", {}).items():
        figures[name] = entry.get("value") if isinstance(entry, dict) else None
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns",
              "workload_energy_nj"]
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{folder}/report.json: power check lacks {', '.join(missing)}")
    run = None
    for item in check.get("items", []):
        if item.get("name") == "total":
            match = re.search(r" on the run (.+), mode (\S+), corner (\S+)$", item.get("text", ""))
            if not match:
                fail(f"{folder}/report.json: unparsed power item: {item.get('text')}")
            run = match.group(1)
    if run is None:
        fail(f"{folder}/report.json: power check has no total item")
    block_notes = {}
    for note in check.get("notes", []):
        match = re.fullmatch(r"each (\S+) counts with the ([\d.]+) mW of its own run", note)
        if match:
            block_notes[match.group(1)] = float(match.group(2))
    return {"name": report.get("name"), "top": report.get("top"), "verdict": report.get("verdict"),
            "figures": figures, "run": run, "block_notes": block_notes}


def read_placement(folder):
    report = read_json(folder / "report.json")
    check = report.get("checks", {}).get("placement")
    if not check:
        fail(f"{folder}/report.json has no placement check, whose areas the area table needs")
    figures = {}
    for name in ("placed_cells", "cell_area_um2", "macro_area_um2"):
        entry = check.get("figures", {}).get(name)
        figures[name] = entry.get("value") if isinstance(entry, dict) else None
    missing = [name for name, value in figures.items() if not isinstance(value, (int, float))]
    if missing:
        fail(f"{folder}/report.json: placement check lacks {', '.join(missing)}")
    return figures


# Configuration of the level

def merge_power(table, into, source):
    for key, value in table.items():
        if isinstance(value, dict):
            merge_power(value, into.setdefault(key, {}), source)
        elif key in into:
            fail(f"{source}: [power] key {key} is set twice")
        else:
            into[key] = value


def read_config(root, level):
    power, macros, designs = {}, [], []
    pending = [f"signoff/{level}.toml"]
    seen = set()
    while pending:
        relative = pending.pop(0)
        if relative in seen:
            continue
        seen.add(relative)
        path = root / relative
        config = read_toml(path)
        include = config.get("include", [])
        pending += [include] if isinstance(include, str) else include
        merge_power(config.get("power", {}), power, path)
        macros += config.get("macro", [])
        if "design" in config:
            designs.append(config["design"])
    if len(designs) != 1:
        fail(f"signoff/{level}.toml and its includes name {len(designs)} designs, not one")
    return power, macros, root / designs[0]


def workload_plusargs(design_path, workload):
    design = read_json(design_path)
    runs = design.get("bench", {}).get("plusargs")
    if not runs:
        fail(f"{design_path} has no bench plusargs")
    wanted = set(workload.split())
    chosen = [run for run in runs if wanted <= set(run.split())]
    if len(chosen) != 1:
        fail(f"{design_path}: {len(chosen)} bench runs match the power workload '{workload}', not one")
    return chosen[0]


def flatten(table, prefix=""):
    flat = {}
    for key, value in table.items():
        if isinstance(value, dict):
            flat.update(flatten(value, f"{prefix}{key}."))
        else:
            flat[prefix + key] = value
    return flat


def check_configuration(root, level, report, reference_path):
    references = read_toml(reference_path)
    reference = references.get(level)
    keys = ("power", "workload_plusargs", "workload_ns")
    if not isinstance(reference, dict) or any(key not in reference for key in keys):
        fail(f"{reference_path} has no table [{level}] with {', '.join(keys)}")
    name = reference.get("reference", references.get("reference", "release 1.2"))
    power, macros, design_path = read_config(root, level)
    faults = []
    found, wanted = flatten(power), flatten(reference["power"])
    for key in sorted(set(found) | set(wanted)):
        if found.get(key) != wanted.get(key):
            faults.append(f"[power] {key} of signoff/{level}.toml and its includes is {found.get(key, 'unset')}, "
                          f"{name}'s {wanted.get(key, 'unset')}")
    plusargs = workload_plusargs(design_path, power.get("workload", ""))
    if plusargs != reference["workload_plusargs"]:
        faults.append(f"the workload runs '{plusargs}' in {design_path.name}, "
                      f"{name}'s '{reference['workload_plusargs']}'")
    if report["run"] != reference["workload_plusargs"]:
        faults.append(f"sign-off's power ran '{report['run']}', {name}'s '{reference['workload_plusargs']}'")
    window = report["figures"]["workload_ns"]
    if abs(window - reference["workload_ns"]) > 1e-6:
        faults.append(f"the window is {window} ns, {name}'s {reference['workload_ns']} ns")
    if faults:
        fail(f"not comparable with {name}: " + "; ".join(faults))
    return power, macros, name


# Files of sign-off's power check

def read_instances(folder):
    path = need(folder / "power" / "instances.tsv")
    instances = {}
    with open(path) as lines:
        header = next(lines, "").rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path}: unexpected header '{header}'")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: unparsed line")
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed line")
            instances[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not instances:
        fail(f"{path} lists no instance")
    return instances


def read_libraries(folder):
    path = need(folder / "power" / "power.tcl")
    match = re.search(r"^set ::so::libs \[list (.*)\]$", path.read_text(), re.MULTILINE)
    if not match:
        fail(f"{path}: no list of libraries")
    libraries = re.findall(r'"([^"]+)"', match.group(1))
    if not libraries:
        fail(f"{path}: empty list of libraries")
    return [need(library) for library in libraries]


def read_clocks(folder):
    path = need(folder / "power" / "clocks.log")
    clocks, groups, finished = set(), {"clock": set(), "sequential": set()}, False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or line.startswith(("[WARNING", "[INFO")):
            continue
        if words[0] == "GROUP" and len(words) == 3 and words[1] in groups:
            groups[words[1]].add(words[2])
        elif words[0] == "CLOCK" and len(words) == 4:
            clocks.add(words[1])
        elif line == "SCRIPT FINISHED":
            finished = True
        else:
            fail(f"{path}:{number}: unparsed line")
    if not finished or not clocks:
        fail(f"{path}: no clocks, or the script did not finish")
    return clocks, groups


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_activity(folder):
    path = need(folder / "activity" / "activity.tcl")
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    lines = path.read_text().splitlines()
    tail = len(lines)
    # The file ends with the loop that applies the table, which holds no data
    for number, line in enumerate(lines):
        if line.startswith("foreach "):
            tail = number
            break
    if tail == len(lines) or lines[-1] != "}":
        fail(f"{path}: no closing loop after the activity table")
    for number, line in enumerate(lines[:tail], 1):
        match = pattern.match(line)
        if not match:
            if line.strip():
                fail(f"{path}:{number}: unparsed line")
            continue
        try:
            activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail(f"{path}:{number}: unparsed line")
    if not activity:
        fail(f"{path} holds no activity")
    return activity


# Cell sizes
# Sign-off takes its areas from the layout's boxes, which are the LEF sizes.
# Liberty gives the kit's cells the same areas, but the memories and lanes
# smaller ones (cov_lane 3846.044 um2 against 6282.580 in its LEF), so the
# LEF files are read.

def read_lef_paths(folder):
    path = need(folder / "layout" / "export.tcl")
    match = re.search(r"^set ::so::lefs \[list (.*)\]$", path.read_text(), re.MULTILINE)
    paths = re.findall(r'"([^"]+)"', match.group(1)) if match else []
    if not paths:
        fail(f"{path}: no list of LEF files")
    return [need(lef) for lef in paths]


LEF_MACRO = re.compile(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", re.MULTILINE | re.DOTALL)
LEF_NESTED = re.compile(r"^\s*(?:PIN\s+(\S+)\s*\n.*?^\s*END\s+\1|OBS\b.*?^\s*END)\s*$", re.MULTILINE | re.DOTALL)


def read_sizes(paths):
    """{macro: (class, area in um2)} from the LEF files, the area exact."""
    sizes = {}
    for path in paths:
        text = re.sub(r"#[^\n]*", "", path.read_text())
        text = re.sub(r"^\s*PROPERTYDEFINITIONS\b.*?^\s*END\s+PROPERTYDEFINITIONS\s*$", "", text,
                      flags=re.MULTILINE | re.DOTALL)
        for match in LEF_MACRO.finditer(text):
            name, body = match.group(1), LEF_NESTED.sub("", match.group(2))
            kind = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", body, re.MULTILINE)
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.MULTILINE)
            if not kind or not size:
                fail(f"{path}: macro {name} has no CLASS or SIZE")
            entry = (kind.group(1).split()[0], Fraction(size.group(1)) * Fraction(size.group(2)))
            if sizes.get(name, entry) != entry:
                fail(f"{path}: macro {name} differs from the one in an earlier LEF file")
            sizes[name] = entry
    return sizes


# Flat netlist

class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


CONNECTION = re.compile(r"\s*\.\s*(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^\s()]*)\s*\)\s*(,|$)")
INSTANCE = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.DOTALL)
DECLARATION = re.compile(r"(input|output|inout)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)", re.DOTALL)


def read_netlist(path):
    text = need(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", "", text)
    netlist = Netlist()
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        if statement.startswith("module "):
            modules += 1
            continue
        declaration = DECLARATION.fullmatch(statement)
        if declaration:
            kind, _, high, low, names = declaration.groups()
            for name in (net_name(name) for name in names.split(",")):
                if high is None:
                    netlist.ports[name] = kind
                else:
                    step = 1 if int(low) >= int(high) else -1
                    for bit in range(int(high), int(low) + step, step):
                        netlist.ports[f"{name}[{bit}]"] = kind
            continue
        if statement.startswith("wire "):
            continue
        if statement.startswith("assign "):
            left, equals, right = statement[len("assign "):].partition("=")
            if not equals:
                fail(f"{path}: unparsed assign: {statement[:80]}")
            left, right = net_name(left), net_name(right)
            if left != right:
                netlist.aliases[left] = right
            continue
        instance = INSTANCE.fullmatch(statement)
        if not instance:
            fail(f"{path}: unparsed statement: {statement[:80]}")
        cell, name, body = instance.groups()
        connections = []
        position = 0
        while position < len(body) and body[position:].strip():
            match = CONNECTION.match(body, position)
            if not match:
                fail(f"{path}: unparsed connection of {name}: {body[position:position + 60]}")
            pin, net = match.group(1), match.group(2).strip()
            if net.startswith("{"):
                bits = [net_name(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    connections.append((pin, f"{pin}[{len(bits) - 1 - index}]", bit))
            elif net:
                connections.append((pin, pin, net_name(net)))
            position = match.end()
        netlist.instances[net_name(name)] = (cell, connections)
    if modules != 1:
        fail(f"{path} holds {modules} modules, not one flat module")
    return netlist


# Liberty

class LibertyGroup:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(
    r'\s*(?:(?P<close>\}\s*;?)'
    r'|(?P<group>[A-Za-z_][\w.]*)\s*\((?P<group_arguments>[^)]*)\)\s*\{'
    r'|(?P<complex>[A-Za-z_][\w.]*)\s*\((?P<complex_arguments>[^)]*)\)\s*;?'
    r'|(?P<simple>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;\n{}]*?)[ \t]*(?:;|(?=\r?\n)))')


def liberty_arguments(text):
    return [word.strip().strip('"').strip() for word in text.split(",") if word.strip()]


def parse_liberty_group(text, position, path):
    """Group that opens at position, and the position after its end."""
    match = LIBERTY_TOKEN.match(text, position)
    if not match or not match.group("group"):
        fail(f"{path}: no group at line {text.count(chr(10), 0, position) + 1}")
    root = LibertyGroup(match.group("group"), liberty_arguments(match.group("group_arguments")))
    stack = [root]
    position = match.end()
    while stack:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            fail(f"{path}: unparsed text near line {text.count(chr(10), 0, position) + 1}: "
                 f"{text[position:position + 60].strip()}")
        position = match.end()
        if match.group("close"):
            stack.pop()
        elif match.group("group"):
            group = LibertyGroup(match.group("group"), liberty_arguments(match.group("group_arguments")))
            stack[-1].groups.append(group)
            stack.append(group)
        elif match.group("complex"):
            stack[-1].complex[match.group("complex")].append(liberty_arguments(match.group("complex_arguments")))
        else:
            stack[-1].attributes[match.group("simple")] = match.group("value").strip().strip('"')
    return root, position


UNITS = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


class Pin:
    def __init__(self, name, group):
        self.name = name
        self.direction = group.attributes.get("direction")
        self.clock = group.attributes.get("clock") == "true"
        self.function = group.attributes.get("function")
        self.gate_clock = group.attributes.get("clock_gate_clock_pin") == "true"
        self.gate_out = group.attributes.get("clock_gate_out_pin") == "true"
        self.power = group.children("internal_power")


class Cell:
    def __init__(self, group, library):
        self.name = group.arguments[0]
        self.library = library
        self.pins = {}
        for pin in group.children("pin"):
            self.pins[pin.arguments[0]] = Pin(pin.arguments[0], pin)
        for bus in group.children("bus"):
            self.pins[bus.arguments[0]] = Pin(bus.arguments[0], bus)
        self.icg = "clock_gating_integrated_cell" in group.attributes
        storage = group.children("ff") + group.children("latch")
        self.clock_pin = None
        if storage and not self.icg:
            clock = storage[0].attributes.get("clocked_on") or storage[0].attributes.get("enable", "")
            self.clock_pin = re.sub(r"[^\w]", "", clock)
            if self.clock_pin not in self.pins:
                fail(f"{library.path}: cell {self.name} is clocked by {clock}, which is no pin of it")
        self.register = self.clock_pin is not None
        inputs = [pin for pin in self.pins.values() if pin.direction == "input"]
        outputs = [pin for pin in self.pins.values() if pin.direction == "output"]
        self.buffer = False
        if len(inputs) == 1 and len(outputs) == 1 and not storage and not self.icg:
            function = re.sub(r"[\s()]", "", outputs[0].function or "")
            self.buffer = function in (inputs[0].name, "!" + inputs[0].name, inputs[0].name + "'")
        self.gate_clock = next((pin.name for pin in inputs if pin.gate_clock), None)
        self.gate_out = next((pin.name for pin in outputs if pin.gate_out), None)
        if self.icg and not (self.gate_clock and self.gate_out):
            fail(f"{library.path}: clock gate {self.name} lacks its clock or gated clock pin")

    def direction(self, pin):
        entry = self.pins.get(pin)
        if entry is None or entry.direction not in ("input", "output", "inout"):
            fail(f"{self.library.path}: cell {self.name} has no pin {pin} with a direction")
        return entry.direction


class Library:
    def __init__(self, path):
        self.path = path
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment.group().count("\n"), text, flags=re.DOTALL)
        self.text = re.sub(r"\\[ \t]*\r?\n", " ", text)
        self.offsets = {}
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', self.text):
            self.offsets[match.group(1)] = match.start()
        if not self.offsets:
            fail(f"{path}: no cell")
        start = re.search(r"\blibrary\s*\(", self.text)
        if not start:
            fail(f"{path}: no library group")
        # The header up to the first cell holds the units and templates
        header_end = min(self.offsets.values())
        header = self.text[start.start():header_end] + "}"
        group, _ = parse_liberty_group(header, 0, path)
        capacitance = group.complex.get("capacitive_load_unit")
        voltage = re.fullmatch(r"1?([a-z]?)V", group.attributes.get("voltage_unit", "1V"))
        time = re.fullmatch(r"1([a-z]?)s", group.attributes.get("time_unit", ""))
        if not capacitance or not voltage or not time:
            fail(f"{path}: no capacitance, voltage or time unit")
        prefix = capacitance[0][1].lower()[:-1] if len(capacitance[0]) == 2 else "?"
        if prefix not in UNITS or voltage.group(1) not in UNITS or time.group(1) not in UNITS:
            fail(f"{path}: unknown capacitance, voltage or time unit")
        farads = float(capacitance[0][0]) * UNITS[prefix]
        volts = UNITS[voltage.group(1)]
        self.energy_unit = farads * volts * volts
        self.time_unit = UNITS[time.group(1)]
        self.templates = {template.arguments[0]: template for template in group.children("power_lut_template")}
        self.cells = {}

    def cell(self, name):
        if name not in self.cells:
            group, _ = parse_liberty_group(self.text, self.offsets[name], self.path)
            self.cells[name] = Cell(group, self)
        return self.cells[name]


def find_cells(libraries, names):
    cells = {}
    for library in libraries:
        for name in names:
            if name not in cells and name in library.offsets:
                cells[name] = library.cell(name)
    missing = sorted(set(names) - set(cells))
    if missing:
        fail(f"no Liberty among power.tcl's libraries for {', '.join(missing)}")
    return cells


# Boolean when conditions, evaluated as OpenSTA does: inputs independent, each
# high for its duty

def parse_condition(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*&+|^()']|[01]", text)
    if "".join(tokens) != re.sub(r"\s", "", text):
        fail(f"unparsed condition {text}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [both()]
        while peek() in ("+", "|"):
            take()
            terms.append(both())
        return lambda values: any(term(values) for term in terms)

    def both():
        factors = [inverted()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&", "^"):
                operator = take()
                right = inverted()
                if operator == "^":
                    left = factors.pop()
                    factors.append(lambda values, left=left, right=right: left(values) != right(values))
                    continue
                factors.append(right)
            else:
                factors.append(inverted())
        return lambda values: all(factor(values) for factor in factors)

    def inverted():
        if peek() == "!":
            take()
            inner = inverted()
            return lambda values: not inner(values)
        term = atom()
        while peek() == "'":
            take()
            term = (lambda inner: lambda values: not inner(values))(term)
        return term

    def atom():
        token = take() if peek() is not None else None
        if token == "(":
            inner = either()
            if take() != ")":
                fail(f"unbalanced condition {text}")
            return inner
        if token in ("0", "1"):
            return lambda values, constant=token == "1": constant
        if token is None or not re.fullmatch(r"[A-Za-z_]\w*", token):
            fail(f"unparsed condition {text}")
        return lambda values, name=token: values[name]

    expression = either()
    if position != len(tokens):
        fail(f"unparsed condition {text}")
    names = sorted(set(token for token in tokens if re.fullmatch(r"[A-Za-z_]\w*", token)))
    return names, expression


CONDITIONS = {}


def condition_probability(text, duties):
    if text not in CONDITIONS:
        CONDITIONS[text] = parse_condition(text)
    names, expression = CONDITIONS[text]
    unknown = [name for name in names if name not in duties]
    if unknown:
        fail(f"condition {text} names {', '.join(unknown)}, which the cell lacks")
    probability = 0.0
    for values in itertools.product((False, True), repeat=len(names)):
        weight = 1.0
        for name, value in zip(names, values):
            weight *= duties[name] if value else 1.0 - duties[name]
        if weight and expression(dict(zip(names, values))):
            probability += weight
    return probability


def table_value(library, table, slew):
    if table is None:
        return 0.0
    values = [float(value) for row in table.complex.get("values", []) for value in ",".join(row).split(",")]
    if len(values) == 1:
        return values[0]
    index = table.complex.get("index_1")
    if not index and table.arguments and table.arguments[0] in library.templates:
        index = library.templates[table.arguments[0]].complex.get("index_1")
    if not index:
        fail(f"{library.path}: power table without index")
    points = [float(value) for value in ",".join(index[0]).split(",")]
    if len(points) != len(values):
        fail(f"{library.path}: power table is not indexed by slew alone")
    position = max(1, min(len(points) - 1, sum(1 for point in points if point <= slew)))
    low, high = points[position - 1], points[position]
    share = (slew - low) / (high - low)
    return values[position - 1] + share * (values[position] - values[position - 1])


def clock_pin_mw(cell, instance, pins, activity):
    """Internal power of a register's clock pin at its activity, in mW."""
    pin = cell.pins[cell.clock_pin]
    density, _ = activity_of(activity, instance, cell.clock_pin)
    slew = CLOCK_SLEW_PS * 1e-12 / cell.library.time_unit
    # An open pin keeps the activity that sign-off gave it, if any
    duties = {}
    for name in cell.pins:
        if name in pins or f"{instance}.{name}" in activity:
            duties[name] = activity_of(activity, instance, name)[1]
        else:
            duties[name] = 0.0
    energy = 0.0
    for group in pin.power:
        average = sum(table_value(cell.library, (group.children(kind) or [None])[0], slew)
                      for kind in ("rise_power", "fall_power")) / 2
        when = group.attributes.get("when")
        energy += average * (condition_probability(when, duties) if when else 1.0)
    return energy * cell.library.energy_unit * density * 1e3


def activity_of(activity, instance, pin):
    key = f"{instance}.{pin}"
    if key not in activity:
        fail(f"activity.tcl has no activity for {key}")
    return activity[key]


# Connectivity and the clock trace

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        self.pins = defaultdict(dict)
        for name, kind in netlist.ports.items():
            net = netlist.net(name)
            if kind == "input":
                self.driver[net] = ("port", name)
            else:
                self.loads[net].append(("port", name))
        for name, (cell_name, connections) in netlist.instances.items():
            cell = cells[cell_name]
            for pin, bit, net_text in connections:
                net = netlist.net(net_text)
                self.pins[name][bit] = net
                if cell.direction(pin) == "output":
                    self.driver[net] = (name, bit)
                    self.outputs[name].append(net)
                else:
                    self.loads[net].append((name, bit))
                    self.inputs[name].append(net)

    def cell(self, instance):
        return self.cells[self.netlist.instances[instance][0]]


def trace_clocks(design, roots):
    """Buffers and gates on the nets from the clock ports, and other pins that they reach."""
    tree, gates, stray = set(), set(), []
    for root in roots:
        if design.netlist.ports.get(root) != "input":
            fail(f"clock source {root} is no input port of the netlist")
        stack = [design.netlist.net(root)]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in design.loads[net]:
                if instance == "port":
                    continue
                cell = design.cell(instance)
                if cell.buffer:
                    tree.add(instance)
                    stack += design.outputs[instance]
                elif cell.icg and pin == cell.gate_clock:
                    gates.add(instance)
                    if cell.gate_out in design.pins[instance]:
                        stack.append(design.pins[instance][cell.gate_out])
                elif not (cell.register and pin == cell.clock_pin) and \
                        not cell.pins[re.sub(r"\[\d+\]$", "", pin)].clock:
                    stray.append(f"{instance}.{pin}")
    return tree, gates, stray


def gate_behind(design, instance, pin, memo):
    """Trace a clock pin back through buffers and inverters to a gate or a port."""
    net = design.pins[instance].get(pin)
    path = []
    result = ("none", None)
    while net is not None:
        if net in memo:
            result = memo[net]
            break
        path.append(net)
        driver = design.driver.get(net)
        if driver is None:
            break
        source, source_pin = driver
        if source == "port":
            result = ("port", source_pin)
            break
        cell = design.cell(source)
        if cell.icg and source_pin == cell.gate_out:
            result = ("gate", source)
            break
        if not cell.buffer:
            result = ("other", source)
            break
        net = design.inputs[source][0]
    for step in path:
        memo[step] = result
    return result


# Units

def unit_name(level_top, instance, cell):
    if SPARE.match(instance):
        return "spare cells"
    if level_top == "cov_lane":
        match = STAGE.search(instance)
        if match:
            return f"s{match.group(1)}"
        return "rest" if cell.register or cell.icg else None
    for unit, pattern in TOP_UNITS:
        match = pattern.match(instance)
        if match:
            return match.group(1) if unit == "merge" else unit
    return "rest" if "." in instance or cell.register or cell.icg else None


def bank_select(design, named, order):
    """Cells fed by the banks alone, through buffers, with a bank register among them."""
    found = set()
    for instance in order:
        sources, pending, seen = set(), list(design.inputs[instance]), set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = design.driver.get(net)
            source = driver[0] if driver else "port"
            if source != "port" and source not in named and design.cell(source).buffer:
                pending += design.inputs[source]
            else:
                sources.add(source)
        if sources and all(named.get(source) == "banks" for source in sources) and \
                any(design.cell(source).register for source in sources):
            found.add(instance)
    return found


def attribute(design, named, through, order):
    """Shares of each instance without a unit among the units it reaches.

    Forward from an instance, each path to a named load counts once, and the
    paths go on through clock gates, so on a buffer or clock tree a unit's
    share is the number of clock pins that it feeds there. An instance whose
    outputs reach no named load takes the units of its drivers, traced back
    the same way.
    """
    forward, backward = {}, {}

    def walk(start, memo, step, passes):
        stack = [(start, False)]
        while stack:
            instance, done = stack.pop()
            if instance in memo:
                continue
            neighbours = step(instance)
            if not done:
                stack.append((instance, True))
                stack += [(other, False) for other in neighbours
                          if (other not in named or other in passes) and other not in memo]
                continue
            counts = defaultdict(float)
            for other in neighbours:
                if other in named:
                    counts[named[other]] += 1.0
                if other not in named or other in passes:
                    for unit, count in memo.get(other, {}).items():
                        counts[unit] += count
            memo[instance] = counts
        return memo[start]

    def loads(instance):
        return [other for net in design.outputs[instance] for other, _ in design.loads[net] if other != "port"]

    def drivers(instance):
        result = []
        for net in design.inputs[instance]:
            driver = design.driver.get(net)
            if driver and driver[0] != "port":
                result.append(driver[0])
        return result

    shares = {}
    for instance in order:
        counts = walk(instance, forward, loads, through)
        if not counts:
            counts = walk(instance, backward, drivers, set())
        total = sum(counts.values())
        shares[instance] = {unit: count / total for unit, count in counts.items()} if total else {"unattributed": 1.0}
    return shares


# Tables

def render(title, headers, rows, rst):
    text_rows = [[str(value) for value in row] for row in rows]
    widths = [max(len(headers[column]), *(len(row[column]) for row in text_rows)) for column in range(len(headers))]

    def line(values):
        cells = [values[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(values[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    if not rst:
        return [title, line(headers)] + [line(row) for row in text_rows] + [""]
    rule = "  ".join("=" * width for width in widths)
    body = [rule, line(headers), rule] + [line(row) for row in text_rows] + [rule]
    return [f".. table:: {title}", ""] + ["   " + row for row in body] + [""]


def paragraph(text, rst):
    return textwrap.wrap(text, 100, break_on_hyphens=False) + [""]


def mw(value):
    return "-" if value is None else f"{value:.3f}"


def um2(value):
    return f"{value:.3f}"


def percent(value):
    return f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description="Power of one level by group, unit and clock gate")
    parser.add_argument("signoff", help="sign-off folder of one level, such as build/signoff/cov_lane_1250")
    parser.add_argument("--root", default=".", help="project root whose signoff/ and designs/ configure the level")
    parser.add_argument("--reference", default=str(Path(__file__).with_name("power_tables_reference.toml")))
    parser.add_argument("--rst", action="store_true", help="reStructuredText tables")
    parser.add_argument("--area", action="store_true",
                        help="cell area by group from the LEF sizes, checked against sign-off's cell_area_um2")
    arguments = parser.parse_args()
    try:
        lines = tables(Path(arguments.signoff), Path(arguments.root), Path(arguments.reference), arguments.rst,
                       arguments.area)
    except Failure as failure:
        print(f"power_tables: FAIL: {failure}")
        return 1
    print("\n".join(lines))
    return 0


def tables(folder, root, reference, rst, area=False):
    if not folder.is_dir():
        fail(f"missing {folder}")
    report = read_report(folder)
    level, top = report["name"], report["top"]
    if top not in ("cov_lane", "cov_engine"):
        fail(f"{folder}/report.json: top {top} is neither cov_lane nor cov_engine")
    figures = report["figures"]
    power_table, macros, reference_name = check_configuration(root, level, report, reference)

    # Hardened blocks and memories
    # A block has a layout of its own, and its run stands at its report or,
    # as sign-off's levels check looks for it, beside the level's own run
    instances = read_instances(folder)
    blocks = {macro["name"]: macro for macro in macros if "report" in macro or "gds" in macro}
    memories = {macro["name"] for macro in macros if macro["name"] not in blocks}
    allowance_table = power_table.get("macro_mw", {})
    block_power, block_parts = {}, {}
    for name, macro in blocks.items():
        run_folder = Path(macro["report"]).parent.name if "report" in macro else name
        block_report = folder.parent / run_folder / "report.json"
        block_figures = read_report(block_report.parent)["figures"]
        block_power[name] = block_figures["power_mw"]
        block_parts[name] = [block_figures[f"{part}_power_mw"] for part in ("internal", "switching", "leakage")]
        noted = report["block_notes"].get(name)
        # The note rounds to 1 uW
        if noted is None or abs(noted - block_power[name]) > 0.0005:
            fail(f"sign-off counts each {name} with {noted} mW, its run {block_report} says {block_power[name]:.4f}")
    block_instances = defaultdict(list)
    memory_instances = defaultdict(list)
    for name, row in instances.items():
        if row[0] in blocks:
            block_instances[row[0]].append(name)
        elif row[0] in memories:
            memory_instances[row[0]].append(name)
    lanes_mw = sum(block_power[name] * len(found) for name, found in block_instances.items())
    allowance = {name: allowance_table.get(name, 0.0) for name in memory_instances}
    allowances_mw = sum(allowance[name] * len(found) for name, found in memory_instances.items())
    memory_rows = [instances[name] for found in memory_instances.values() for name in found]
    memories_mw = sum(row[4] for row in memory_rows)
    own_mw = sum(row[4] for row in instances.values() if row[0] not in blocks and row[0] not in memories)

    # Sums against sign-off's figures
    sums = [("own cells + lanes + memories", own_mw + lanes_mw + memories_mw + allowances_mw,
             figures["power_mw"], "power_mw")]
    for column, part in enumerate(("internal", "switching", "leakage"), 1):
        sums.append((f"{part} of instances.tsv", sum(row[column] for row in instances.values()),
                     figures[f"{part}_power_mw"], f"{part}_power_mw"))
    sums += [
        ("own cells of instances.tsv", own_mw,
         figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"],
         "clock + sequential + combinational"),
        ("lanes + memories", lanes_mw + memories_mw + allowances_mw, figures["macro_power_mw"], "macro_power_mw"),
        ("power x window", figures["power_mw"] * figures["workload_ns"] * 1e-3, figures["workload_energy_nj"],
         "workload_energy_nj"),
    ]
    faults = [f"{label} {value:.4f} against {figure_name} {figure:.4f}"
              for label, value, figure, figure_name in sums if not near(value, figure)]
    if faults:
        fail("the report's parts don't add up: " + "; ".join(faults))

    # Netlist, libraries and activity
    libraries = [Library(path) for path in read_libraries(folder)]
    clocks, signoff_groups = read_clocks(folder)
    activity = read_activity(folder)
    netlist = read_netlist(folder / "layout" / "final.v")
    cells = find_cells(libraries, {cell for cell, _ in netlist.instances.values()})
    design = Design(netlist, cells)
    for name, (cell_name, _) in netlist.instances.items():
        if name not in instances:
            fail(f"instances.tsv lacks {name} of the netlist")
        if instances[name][0] != cell_name:
            fail(f"instances.tsv gives {name} the cell {instances[name][0]}, the netlist {cell_name}")
    physical = [name for name, row in instances.items() if name not in netlist.instances and row[4] != 0.0]
    if physical:
        fail(f"instances.tsv gives power to {len(physical)} instances that the netlist lacks, such as {physical[0]}")
    own_names = [name for name in netlist.instances
                 if netlist.instances[name][0] not in blocks and netlist.instances[name][0] not in memories]

    # Clock trace
    tree, gates, stray = trace_clocks(design, sorted(clocks))
    registers = [name for name in own_names if cells[netlist.instances[name][0]].register]
    memo = {}
    behind = {}
    for name in registers:
        cell = cells[netlist.instances[name][0]]
        behind[name] = gate_behind(design, name, cell.clock_pin, memo)
    root_of_gate = {}
    for gate in gates:
        found = gate_behind(design, gate, cells[netlist.instances[gate][0]].gate_clock, memo)
        while found[0] == "gate":
            found = gate_behind(design, found[1], cells[netlist.instances[found[1]][0]].gate_clock, memo)
        root_of_gate[gate] = found[1] if found[0] == "port" else None

    # Register clock pins
    clock_pin = {}
    for name in registers:
        cell = cells[netlist.instances[name][0]]
        clock_pin[name] = clock_pin_mw(cell, name, design.pins[name], activity)
    spare_registers = [name for name in registers if SPARE.match(name)]
    check_internal = sum(instances[name][1] for name in spare_registers)
    check_estimate = sum(clock_pin[name] for name in spare_registers)

    # Groups
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])

    def add(group, row, count=1, internal=None):
        entry = groups[group]
        entry[0] += count
        entry[1] += row[1] if internal is None else internal
        entry[2] += row[2]
        entry[3] += row[3]
        entry[4] += (row[1] if internal is None else internal) + row[2] + row[3]

    own_group = {}
    for name in own_names:
        row = instances[name]
        cell = cells[netlist.instances[name][0]]
        if SPARE.match(name):
            group = "spare cells"
        elif name in tree:
            group = "clock tree buffers"
        elif cell.icg:
            group = "clock gates"
        elif cell.register:
            group = "registers"
        else:
            group = next((group for group, pattern in REPAIR_GROUPS if pattern.match(name)),
                         "combinational, synthesis and flow")
        own_group[name] = group
        if group == "registers":
            add("register clock pins (estimate)", (None, 0.0, 0.0, 0.0), internal=clock_pin[name])
            add("registers, other power", row, internal=row[1] - clock_pin[name])
        else:
            add(group, row)
    for row in memory_rows:
        add("memories, Liberty", row)
    # An allowance has no parts, and a lane takes those of its own run
    if memory_rows:
        groups["memories, allowances"] = [sum(len(found) for found in memory_instances.values()),
                                          None, None, None, allowances_mw]
    for name, found in block_instances.items():
        groups["lanes, own runs"] = [len(found), *(len(found) * part for part in block_parts[name]), lanes_mw]

    order = ["clock tree buffers", "clock gates", "register clock pins (estimate)", "registers, other power",
             "combinational, synthesis and flow"] + [group for group, _ in REPAIR_GROUPS] + \
            ["spare cells", "memories, Liberty", "memories, allowances", "lanes, own runs"]
    total = figures["power_mw"]
    group_rows = []
    for group in order:
        if group in groups:
            count, internal, switching, leakage, power = groups[group]
            group_rows.append([group, count, mw(internal), mw(switching), mw(leakage), mw(power),
                               percent(100 * power / total)])
    sums_of_groups = [sum(groups[group][column] or 0.0 for group in groups) for column in range(1, 5)]
    if not near(sums_of_groups[3], total):
        fail(f"the groups add up to {sums_of_groups[3]:.4f} mW, not to power_mw {total:.4f}")
    group_rows.append(["total", sum(groups[group][0] for group in groups), *(mw(value) for value in sums_of_groups),
                       percent(100.0)])

    # Units
    named = {}
    for name in netlist.instances:
        unit = unit_name(top, name, cells[netlist.instances[name][0]])
        if unit is not None:
            named[name] = unit
    unnamed = [name for name in own_names if name not in named]
    # A bank of two halves reads through a mux on its registered half select,
    # which synthesis leaves without a name. Its outputs reach the merge unit,
    # but it is the bank's logic.
    select = bank_select(design, named, unnamed)
    shares = attribute(design, named, set(gates), [name for name in unnamed if name not in select])
    shares.update({name: {"banks": 1.0} for name in select})
    units = defaultdict(lambda: {"registers": 0, "named": 0.0, "attributed": 0.0, "macros": 0.0})
    for name in own_names:
        if name in named:
            units[named[name]]["named"] += instances[name][4]
            if name in behind:
                units[named[name]]["registers"] += 1
        else:
            for unit, share in shares[name].items():
                units[unit]["attributed"] += share * instances[name][4]
    for cell_name, found in memory_instances.items():
        for name in found:
            units[named[name]]["macros"] += instances[name][4] + allowance[cell_name]
    for cell_name, found in block_instances.items():
        for name in found:
            units[named[name]]["macros"] += block_power[cell_name]

    if top == "cov_lane":
        unit_order = sorted((unit for unit in units if re.fullmatch(r"s\d+", unit)), key=lambda unit: int(unit[1:]))
        summaries = {}
    else:
        slices = sorted((unit for unit in units if unit.startswith("g_slice[")),
                        key=lambda unit: int(re.search(r"\d+", unit).group()))
        unit_order = [unit for unit, _ in TOP_UNITS[:5]] + ["g_slice[*].u_merge"] + slices + \
                     ["banks", "lanes", "u_drain", "u_apb", "u_reset"]
        summaries = {"g_slice[*].u_merge": slices}
    unit_order += ["rest", "spare cells", "unattributed"]
    # A cell that starts with spaces would break a table in reStructuredText
    indent = "" if rst else "  "
    unit_rows = []
    unit_total = 0.0
    for unit in unit_order:
        if unit in summaries:
            parts = [units[part] for part in summaries[unit]]
            entry = {key: sum(part[key] for part in parts) for key in ("registers", "named", "attributed", "macros")}
        elif unit in units:
            entry = units[unit]
            unit_total += entry["named"] + entry["attributed"] + entry["macros"]
        else:
            continue
        power = entry["named"] + entry["attributed"] + entry["macros"]
        label = f"{indent}{unit}" if any(unit in parts for parts in summaries.values()) else unit
        unit_rows.append([label, entry["registers"], mw(entry["named"]), mw(entry["attributed"]), mw(entry["macros"]),
                          mw(power), percent(100 * power / total)])
    left = sorted(set(units) - set(unit_order) - {part for parts in summaries.values() for part in parts})
    if left:
        fail(f"units without a row: {', '.join(left)}")
    if not near(unit_total, total):
        fail(f"the units add up to {unit_total:.4f} mW, not to power_mw {total:.4f}")
    unit_rows.append(["total", sum(entry["registers"] for entry in units.values()), "", "", "", mw(unit_total),
                      percent(100.0)])

    # Clock gating by unit
    root_density = {}
    for root in clocks:
        if root not in activity:
            fail(f"activity.tcl has no activity for the clock port {root}")
        root_density[root] = activity[root][0]
    gating = defaultdict(lambda: {"registers": 0, "gated": 0, "untraced": 0, "edges": 0.0, "possible": 0.0,
                                  "open": []})

    def root_of(found):
        if found[0] == "port":
            return found[1]
        if found[0] == "gate":
            return root_of_gate.get(found[1])
        return None

    for name in registers:
        entry = gating[named.get(name, "unattributed")]
        entry["registers"] += 1
        found = behind[name]
        root = root_of(found)
        if root not in root_density:
            entry["untraced"] += 1
            continue
        if found[0] == "gate":
            entry["gated"] += 1
        cell = cells[netlist.instances[name][0]]
        entry["edges"] += activity_of(activity, name, cell.clock_pin)[0]
        entry["possible"] += root_density[root]
    for gate in gates:
        cell = cells[netlist.instances[gate][0]]
        clock_density = activity_of(activity, gate, cell.gate_clock)[0]
        gated_density = activity_of(activity, gate, cell.gate_out)[0]
        if clock_density <= 0.0:
            fail(f"clock gate {gate} sees no clock in activity.tcl")
        gating[named.get(gate, "unattributed")]["open"].append(gated_density / clock_density)

    gating_rows = []

    def gating_row(label, entries):
        count = sum(entry["registers"] for entry in entries)
        gated = sum(entry["gated"] for entry in entries)
        untraced = sum(entry["untraced"] for entry in entries)
        opens = [value for entry in entries for value in entry["open"]]
        possible = sum(entry["possible"] for entry in entries)
        edges = sum(entry["edges"] for entry in entries)
        figures_open = [percent(100 * sum(opens) / len(opens)), percent(100 * min(opens)), percent(100 * max(opens))] \
            if opens else ["-", "-", "-"]
        gating_rows.append([label, count, gated, untraced, len(opens), *figures_open,
                            percent(100 * edges / possible) if possible else "-"])

    for unit in unit_order:
        if unit in summaries:
            gating_row(unit, [gating[part] for part in summaries[unit] if part in gating])
        elif unit in gating:
            label = f"{indent}{unit}" if any(unit in parts for parts in summaries.values()) else unit
            gating_row(label, [gating[unit]])
    left = sorted(set(gating) - set(unit_order) - {part for parts in summaries.values() for part in parts})
    if left:
        fail(f"gating units without a row: {', '.join(left)}")
    gating_row("all", list(gating.values()))

    # Sign-off's clock group beside the trace
    traced_clock = groups["clock tree buffers"][4] + groups["clock gates"][4]
    traced_cells = {name for name in own_names
                    if (name in tree or cells[netlist.instances[name][0]].icg) and not SPARE.match(name)}
    unmatched = len(traced_cells ^ signoff_groups["clock"])
    registers_mw = groups["register clock pins (estimate)"][4] + groups["registers, other power"][4]
    spare_registers_mw = sum(instances[name][4] for name in spare_registers)

    out = [] if rst else [f"Power of {level} at TT", ""]
    out += paragraph(f"From {folder}, sign-off {report['verdict']}, on the run {report['run']} (mode func, TT). "
                     f"Its [power] table, workload run and window equal {reference_name}'s. The sums of "
                     f"instances.tsv match sign-off's power_mw, its internal, switching and leakage parts, its clock, "
                     f"sequential and combinational parts, macro_power_mw and workload_energy_nj within "
                     f"{TOLERANCE_MW} mW.",
                     rst)
    figure_rows = [["power_mw", mw(figures["power_mw"])], ["workload_ns", f"{figures['workload_ns']:.1f}"],
                   ["workload_energy_nj", mw(figures["workload_energy_nj"])]]
    if block_instances or memory_instances:
        count = sum(len(found) for found in block_instances.values())
        figure_rows += [
            [f"lanes, {count} x {lanes_mw / count:.3f}" if count else "lanes", mw(lanes_mw)],
            ["memories' Liberty power", mw(memories_mw)],
            ["memories' allowances, " + " + ".join(f"{len(found)} x {allowance[name]:.1f}"
                                                  for name, found in sorted(memory_instances.items())), mw(allowances_mw)],
            ["own cells", mw(own_mw)],
            ["sum of the four", mw(own_mw + lanes_mw + memories_mw + allowances_mw)],
        ]
    else:
        figure_rows.append(["own cells", mw(own_mw)])
    out += render(f"Figures of {level} (mW, ns, nJ)", ["figure", "value"], figure_rows, rst)
    out += paragraph(f"Sign-off's clock group of {len(signoff_groups['clock'])} cells is {figures['clock_power_mw']:.3f} mW, "
                     f"and the traced tree and gates are {len(traced_cells)} cells and {traced_clock:.3f} mW, with "
                     f"{unmatched} cells in only one of them. Its sequential_power_mw, "
                     f"{figures['sequential_power_mw']:.3f} mW, is the registers' {registers_mw:.3f} mW with the "
                     f"spare flops' {spare_registers_mw:.3f} mW.", rst)

    out += render(f"Power of {level} by group (mW)", ["group", "cells", "internal", "switching", "leakage", "total",
                                                     "share %"], group_rows, rst)
    note = (f"Register clock pins are an estimate: each register's Liberty internal power on its clock pin at a "
            f"slew of {CLOCK_SLEW_PS:.0f} ps, at the pin's transitions and the other pins' duties in activity.tcl. "
            f"The registers' other power is the rest of their power in instances.tsv. ")
    if spare_registers:
        note += (f"On the {len(spare_registers)} spare flops, whose other pins are still, the estimate gives "
                 f"{check_estimate * 1e3:.1f} uW against {check_internal * 1e3:.1f} uW in instances.tsv. ")
    note += (f"Clock tree buffers are the buffers and inverters on the nets from {', '.join(sorted(clocks))} to the "
             f"clock pins of registers, gates and macros, found by tracing the netlist.")
    if stray:
        note += f" Those nets also reach {len(stray)} pins that are not clock pins, such as {stray[0]}."
    out += paragraph(note, rst)

    if area:
        out += area_table(folder, level, netlist, own_group, memory_instances, block_instances, rst)

    unit_headers = ["stage" if top == "cov_lane" else "unit", "registers", "named", "attributed", "macros", "total",
                    "share %"]
    if not (block_instances or memory_instances):
        unit_headers.remove("macros")
        unit_rows = [row[:4] + row[5:] for row in unit_rows]
    unit_title = f"Power of {level} by pipeline stage (mW)" if top == "cov_lane" else f"Power of {level} by unit (mW)"
    out += render(unit_title, unit_headers, unit_rows, rst)
    note = ("Named cells carry their unit in their names (the lane's registers and gates their stage). Each cell "
            "without one (clock tree and repair buffers, synthesized logic) is attributed to the units of the "
            "named cells that its outputs reach through other such cells and through clock gates, in proportion "
            "to the paths to them, so a tree buffer goes by the clock pins it feeds. A cell that reaches none goes "
            "by its drivers instead.")
    if select:
        select_mw = sum(instances[name][4] for name in select)
        note += (f" The {len(select)} cells that only the banks feed, with a bank's read select among their "
                 f"inputs, are the banks' read muxes ({select_mw * 1e3:.1f} uW) and go to the banks.")
    if block_instances or memory_instances:
        note += " Macros are the memories' Liberty power with their allowances, and each lane's own run."
    out += paragraph(note, rst)

    out += render(f"Clock gating of {level} in the window", [unit_headers[0], "registers", "gated", "untraced",
                                                            "gates", "open mean %", "open min %", "open max %",
                                                            "edges %"], gating_rows, rst)
    out += paragraph("A register is gated when its clock pin traces back through buffers and inverters to a clock "
                     "gate's output, and untraced when it reaches neither a gate nor a clock port. A gate is open for "
                     "the transitions of its output over those of its clock. Edges are the registers' clock "
                     "transitions over those of the clock port at the root of their tree.", rst)
    return out


def area_table(folder, level, netlist, own_group, memory_instances, block_instances, rst):
    placement = read_placement(folder)
    sizes = read_sizes(read_lef_paths(folder))
    missing = sorted({cell for cell, _ in netlist.instances.values()} - set(sizes))
    if missing:
        fail(f"no LEF file of layout/export.tcl has {', '.join(missing)}")

    def size(name):
        return sizes[netlist.instances[name][0]]

    # Sign-off counts the cells in rows that have signal pins
    outside = [name for name in own_group if not size(name)[0].startswith("CORE")]
    macros = {"memories": [name for found in memory_instances.values() for name in found],
              "lanes": [name for found in block_instances.values() for name in found]}
    outside += [name for found in macros.values() for name in found if size(name)[0] != "BLOCK"]
    if outside:
        fail(f"{len(outside)} instances, such as {outside[0]}, are not of the LEF class that sign-off counts them in")

    areas = defaultdict(lambda: [0, Fraction(0)])
    for name, group in own_group.items():
        areas[group][0] += 1
        areas[group][1] += size(name)[1]
    own_count = sum(count for count, _ in areas.values())
    own_area = float(sum(area for _, area in areas.values()))
    macro_area = float(sum(size(name)[1] for found in macros.values() for name in found))
    faults = []
    if own_count != placement["placed_cells"]:
        faults.append(f"{own_count} own cells against placed_cells {placement['placed_cells']}")
    if abs(own_area - placement["cell_area_um2"]) > TOLERANCE_UM2:
        faults.append(f"own cells {own_area:.3f} um2 against cell_area_um2 {placement['cell_area_um2']:.3f}")
    if abs(macro_area - placement["macro_area_um2"]) > TOLERANCE_UM2:
        faults.append(f"memories and lanes {macro_area:.3f} um2 against macro_area_um2 "
                      f"{placement['macro_area_um2']:.3f}")
    if faults:
        fail("the LEF sizes don't add up to sign-off's areas: " + "; ".join(faults))

    order = ["clock tree buffers", "clock gates", "registers", "combinational, synthesis and flow"] + \
            [group for group, _ in REPAIR_GROUPS] + ["spare cells"]
    rows = [[group, areas[group][0], um2(float(areas[group][1])), percent(100 * float(areas[group][1]) / own_area)]
            for group in order if group in areas]
    rows.append(["own cells", own_count, um2(own_area), percent(100.0)])
    for part, found in macros.items():
        if found:
            rows.append([part, len(found), um2(float(sum(size(name)[1] for name in found))), "-"])
    out = render(f"Cell area of {level} by group (um2)", ["group", "cells", "area", "own %"], rows, rst)
    text = (f"Areas are the cells' LEF sizes, from the files that layout/export.tcl read. They are counted as "
            f"sign-off counts cell_area_um2, over every own cell in the rows that has signal pins, so taps, fill "
            f"and decap are left out. The own cells add up to {own_area:.3f} um2 in {own_count} cells, against "
            f"sign-off's cell_area_um2 of {placement['cell_area_um2']:.3f} um2 in {placement['placed_cells']} "
            f"placed cells.")
    if any(macros.values()):
        text += (f" The memories and lanes add up to {macro_area:.3f} um2, against its macro_area_um2 of "
                 f"{placement['macro_area_um2']:.3f} um2.")
    return out + paragraph(text, rst)


if __name__ == "__main__":
    sys.exit(main())
