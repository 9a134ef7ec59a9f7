#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SUM_TOLERANCE = 0.005
SCAN_PINS = {"SE", "SI"}
FLAVOURS = (("SL", "_SL"), ("L", "_L"), ("R", "_R"))
LARGE_GROUP = 8

# UNITS
# Registers, gates and macros by name, first match wins; "g_queue" is the 1.3 write queue, one gated entry each
SLICE_UNITS = [
    ("ingress", r"u_ingress\."),
    ("unpacker", r"u_unpacker\."),
    ("seed cluster buffer", r"u_seed_buffer\."),
    ("correlation cluster buffer", r"u_correlation_buffer\."),
    ("correlator", r"u_correlator\."),
    ("window register", r"windows\["),
    ("formatter", r"u_formatter\."),
    ("deskew write queue", r"u_deskew\.(queue_address|queue_data|g_queue|head|tail|used)\b"),
    ("deskew SRAMs", r"u_deskew\.g_ram\["),
    ("deskew rest", r"u_deskew\."),
    ("spare cells", r"spare_"),
]
TOP_UNITS = [
    ("row stages", r"u_row\d"),
    ("crossbar", r"u_crossbar\."),
    ("output links", r"u_link\d"),
    ("register block", r"u_apb_(regs|bridge)\."),
    ("timebase", r"u_timebase\."),
    ("sequencer", r"u_sequencer\."),
    ("reset synchronizers", r"u_(core|apb)_reset_sync\."),
    ("scan port stages", r"scan_(in|out)_stage\["),
    ("slices", r"u_slice\d"),
    ("spare cells", r"spare_"),
]
SHARED_CLOCK = "clock tree, several units"
SHARED_LOGIC = "logic of several units"
NO_REGISTER = "feedthroughs, ties and scan enable"
UNLISTED = "registers of no listed unit"
RULES = (("forward", "by the registers they drive"),
         ("backward", "by the registers that drive them"),
         ("spare", "unused spare cells"),
         ("none", "no register on either side (port feedthroughs and their repeaters, ties, scan enable)"),
         ("shared", "unattributed: registers of several units on both sides"))


class Fault(Exception):
    pass


def fail(message):
    raise Fault(message)


def need_file(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} is missing")
    return path


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# LIBERTY
# Cells, pins, directions, functions, flop and clock-gate structure, and the clock pin's internal energy
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.ff = None
        self.icg = False
        self.has_power = False


def parse_liberty(path, cells):
    types = {}
    stack = []
    cell = pin = None
    current_type = None
    power_depth = None
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            header = re.match(r"(\w+)\s*\((.*)\)\s*\{\s*\\?$", text)
            if header:
                kind, name = header.group(1), header.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell":
                    cell = Cell(name)
                    cells[name] = cell
                elif kind == "type" and cell is None:
                    current_type = types.setdefault(name, {})
                elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                    pin = {"name": name, "direction": None, "function": None, "clock": False, "role": None,
                           "bus": kind == "bus", "bits": None}
                    cell.pins[name] = pin
                elif kind in ("ff", "latch") and cell is not None:
                    names = [part.strip() for part in name.split(",")]
                    cell.ff = {"kind": kind, "state": names[0], "inverse": names[1] if len(names) > 1 else None,
                               "next": None, "clocked_on": None}
                elif kind == "internal_power" and cell is not None:
                    cell.has_power = True
                    power_depth = len(stack)
                elif kind in ("rise_power", "fall_power") and power_depth is not None and pin is not None \
                        and pin["clock"]:
                    pin.setdefault("energy_tables", []).append([])
                continue
            closing = text.endswith("}") and "{" not in text and text.count("}") == 1
            if ("{" in text or "}" in text) and not closing:
                fail(f"{path} line {number}: a brace that this reader does not follow: '{text[:60]}'")
            if closing:
                if not stack:
                    fail(f"{path} line {number}: unbalanced brace")
                kind = stack.pop()
                if kind == "cell":
                    cell = None
                elif kind in ("pin", "bus") and len(stack) == 2:
                    pin = None
                elif kind == "type":
                    current_type = None
                elif kind == "internal_power" and power_depth == len(stack) + 1:
                    power_depth = None
                continue
            attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
            if attribute:
                key, value = attribute.groups()
                value = value.strip()
                if current_type is not None and key in ("bit_width", "bit_from", "bit_to"):
                    current_type[key] = int(value)
                elif cell is not None and key == "clock_gating_integrated_cell":
                    cell.icg = True
                elif cell is not None and key == "cell_leakage_power":
                    cell.has_power = cell.has_power or float(value) != 0.0
                elif pin is not None and key == "direction":
                    pin["direction"] = value
                elif pin is not None and key == "function":
                    pin["function"] = value
                elif pin is not None and key == "clock" and value == "true":
                    pin["clock"] = True
                elif pin is not None and key.startswith("clock_gate_") and value == "true":
                    pin["role"] = key[len("clock_gate_"):]
                elif pin is not None and key == "bus_type":
                    pin["bus_type"] = value
                elif cell is not None and cell.ff is not None and key in ("next_state", "data_in"):
                    cell.ff["next"] = value
                elif cell is not None and cell.ff is not None and key in ("clocked_on", "enable"):
                    cell.ff["clocked_on"] = value
                continue
            if pin is not None and pin.get("energy_tables") and power_depth is not None and text.startswith("values"):
                numbers = re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", text.split("(", 1)[1])
                pin["energy_tables"][-1].extend(float(value) for value in numbers)
    if stack:
        fail(f"{path}: {len(stack)} groups left open at the end")
    for cell in cells.values():
        for pin in cell.pins.values():
            if pin["bus"] and pin["bits"] is None:
                kind = types.get(pin.get("bus_type"))
                if not kind or "bit_from" not in kind or "bit_to" not in kind:
                    fail(f"{path}: bus {cell.name}.{pin['name']} has no type with its range")
                step = -1 if kind["bit_from"] >= kind["bit_to"] else 1
                pin["bits"] = list(range(kind["bit_from"], kind["bit_to"] + step, step))


# BOOLEAN FUNCTIONS
# Liberty expressions on truth tables held as integers, one bit per assignment of the leaves
TOKENS = {}


def tokens_of(expression):
    if expression not in TOKENS:
        TOKENS[expression] = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]|\S", expression)
    return TOKENS[expression]


def evaluate(expression, values, ones):
    tokens = tokens_of(expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ones & ~primary()
        if token == "(":
            value = either()
            if take() != ")":
                fail(f"function '{expression}': unbalanced parenthesis")
            result = value
        elif token == "1":
            result = ones
        elif token == "0":
            result = 0
        elif token in values:
            result = values[token]
        else:
            fail(f"function '{expression}': unknown name {token}")
        while peek() == "'":
            take()
            result = ones & ~result
        return result

    def both():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value ^= both()
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    result = either()
    if position != len(tokens):
        fail(f"function '{expression}': cannot parse past '{tokens[position]}'")
    return result


# ACTIVITY
# The workload's toggle rate (transitions per second) and static probability of every pin and port
def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    trailer = [
        "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] "
        "sta::set_power_input_port_activity] {",
        "foreach object $objects {",
        "set name [string map {\\\\ {} / .} [get_full_name $object]]",
        "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
        "}",
        "}",
    ]
    rest = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            match = pattern.match(line.rstrip("\n"))
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                try:
                    activity[name] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"{path} line {number}: cannot read the figures in '{line.strip()}'")
                continue
            if line.strip():
                rest.append((number, line.strip()))
    if [text for _, text in rest] != trailer:
        extra = [f"line {number}: {text[:80]}" for number, text in rest if text not in trailer]
        fail(f"{path}: lines that are no activity and not the annotation loop: {'; '.join(extra[:3]) or 'loop changed'}")
    if not activity:
        fail(f"{path} holds no activity")
    return activity


# NETLIST
# Flat structural Verilog: ports, instances, and each instance's pins bit by bit
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|[().,;{}\[\]:=]|\S",
                   re.S)


def read_netlist(path, cells):
    text = open(path).read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    position = 0
    ranges = {}
    ports = {}
    instances = {}
    module = None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: ends early")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            fail(f"{path}: '{expected}' expected, '{token}' found near token {position}")
        return token

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def expression():
        token = take()
        if token == "{":
            bits = []
            while True:
                bits.extend(expression())
                separator = take()
                if separator == "}":
                    return bits
                if separator != ",":
                    fail(f"{path}: ',' or '}}' expected in a concatenation, '{separator}' found")
        if re.match(r"\d+'", token):
            width = int(token.split("'")[0])
            return [f"const:{token}"] * width
        name = name_of(token)
        if tokens[position] == "[":
            take("[")
            high = int(take())
            if tokens[position] == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        token = take()
        if token == "module":
            module = name_of(take())
            while take() != ";":
                pass
        elif token in ("input", "output", "inout", "wire"):
            bounds = None
            if tokens[position] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                bounds = (high, low)
            while True:
                name = name_of(take())
                if bounds:
                    ranges[name] = bounds
                if token != "wire":
                    step = -1 if not bounds or bounds[0] >= bounds[1] else 1
                    bits = [name] if not bounds else [f"{name}[{index}]" for index in range(bounds[0], bounds[1] + step, step)]
                    for bit in bits:
                        ports[bit] = token
                separator = take()
                if separator == ";":
                    break
                if separator != ",":
                    fail(f"{path}: ',' or ';' expected in a declaration, '{separator}' found")
        elif token == "endmodule":
            break
        elif token == "assign":
            fail(f"{path}: an assign statement is not read by this script")
        else:
            cell = name_of(token)
            name = name_of(take())
            take("(")
            pins = {}
            while tokens[position] != ")":
                take(".")
                pin = take()
                take("(")
                bits = [] if tokens[position] == ")" else expression()
                take(")")
                if tokens[position] == ",":
                    take(",")
                if cell not in cells:
                    fail(f"{path}: instance {name} is of cell {cell}, which no library of the power script holds")
                library_pin = cells[cell].pins.get(pin)
                if library_pin is None:
                    fail(f"{path}: instance {name} connects pin {pin}, which cell {cell} does not have")
                if library_pin["bus"]:
                    if bits and len(bits) != len(library_pin["bits"]):
                        fail(f"{path}: instance {name} pin {pin} has {len(bits)} bits, the cell {len(library_pin['bits'])}")
                    for index, bit in zip(library_pin["bits"], bits):
                        pins[f"{pin}[{index}]"] = bit
                elif bits:
                    if len(bits) != 1:
                        fail(f"{path}: instance {name} pin {pin} has {len(bits)} bits")
                    pins[pin] = bits[0]
            take(")")
            take(";")
            if name in instances:
                fail(f"{path}: instance {name} is declared twice")
            instances[name] = (cell, pins)
    if module is None or not instances:
        fail(f"{path}: no module with instances")
    return module, ports, instances


# SIGN-OFF FOLDER
def read_report(run):
    path = need_file(os.path.join(run, "report.json"), "the sign-off report")
    try:
        report = json.load(open(path))
    except ValueError as error:
        fail(f"{path} cannot be read: {error}")
    figures = report.get("figures", {})
    for key in FIGURES:
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path} has no figure {key}")
    power = report.get("checks", {}).get("power")
    if not power:
        fail(f"{path} has no power check")
    return report


def read_instances(path):
    need_file(path, "the power table")
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != TABLE_HEADER:
            fail(f"{path} line 1: header {header} is not {TABLE_HEADER}")
        text = stream.read()
    if not text.endswith("\n"):
        fail(f"{path}: the last line is cut short (no line end)")
    for number, line in enumerate(text.split("\n")[:-1], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path} line {number}: {len(fields)} fields, 6 expected: '{line[:80]}'")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"{path} line {number}: a figure cannot be read: '{line[:80]}'")
        if any(math.isnan(value) or value < 0 for value in values):
            fail(f"{path} line {number}: a figure is negative or not a number")
        if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 * max(1.0, values[3]) + 1e-15:
            fail(f"{path} line {number}: internal, switching and leakage do not add up to the total")
        if fields[0] in rows:
            fail(f"{path} line {number}: instance {fields[0]} listed twice")
        rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_power_script(run):
    path = need_file(os.path.join(run, "power", "power.tcl"), "the sign-off's power script")
    text = open(path).read()
    settings = {}
    for key in ("here", "odb", "spef", "annotate"):
        match = re.search(r'^set ::so::%s "([^"]*)"$' % key, text, re.M)
        if not match:
            fail(f"{path} has no setting ::so::{key}")
        settings[key] = match.group(1)
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not match:
        fail(f"{path} has no library list")
    libraries = re.findall(r'"([^"]+)"', match.group(1))
    body = re.search(r"^if \{\[catch \{\n(.*?)^set table \[open instances.tsv w\]$", text, re.S | re.M)
    if not body:
        fail(f"{path}: the steps ahead of the power table cannot be found")
    for step in ("read_liberty", "read_db $::so::odb", "read_spef $::so::spef", "source ports.sdc",
                 "source $::so::annotate"):
        if step not in body.group(1):
            fail(f"{path}: step '{step}' is missing")
    if "sta::instance_power $inst" not in text:
        fail(f"{path}: the power table is not written from sta::instance_power")
    origin = os.path.dirname(settings["here"])

    def local(value):
        if value.startswith(origin + "/"):
            return os.path.join(run, value[len(origin) + 1:])
        return value

    script = {
        "path": path,
        "origin": origin,
        "libraries": [local(library) for library in libraries],
        "odb": local(settings["odb"]),
        "spef": local(settings["spef"]) if settings["spef"] else "",
        "annotate": local(settings["annotate"]),
        "steps": body.group(1),
    }
    for library in script["libraries"]:
        need_file(library, "library of the power script")
    need_file(script["odb"], "layout of the power script")
    if script["spef"]:
        need_file(script["spef"], "parasitics of the power script")
    need_file(script["annotate"], "activity of the power script")
    need_file(os.path.join(run, "power", "ports.sdc"), "port loads of the power script")
    log = need_file(os.path.join(run, "power", "power.log"), "the power script's log")
    log_text = open(log).read()
    if "SCRIPT FINISHED" not in log_text:
        fail(f"{log} does not end with SCRIPT FINISHED")
    pins = re.search(r"^PINS (\d+)$", log_text, re.M)
    if not pins:
        fail(f"{log} has no PINS line")
    script["pins"] = int(pins.group(1))
    left = need_file(os.path.join(run, "power", "unannotated.txt"), "the list of pins without activity")
    script["unannotated"] = sum(1 for line in open(left) if line.strip())
    return script


# CLOCK-PIN SHARE
# The sign-off's own power steps again in the timer, then every pin of the flops and SRAMs but the clock pin set to
# zero toggles with its static probability kept; what is left of their internal power is drawn by the clock pin.
def clock_pin_run(script, run, work, clock_pins, openroad):
    os.makedirs(work, exist_ok=True)
    table = os.path.join(work, "clock_pins.tsv")
    header = [
        "namespace eval ::so {}",
        "set ::so::here \"%s\"" % os.path.abspath(os.path.join(run, "power")),
        "set ::so::libs [list %s]" % " ".join('"%s"' % os.path.abspath(library) for library in script["libraries"]),
        "set ::so::odb \"%s\"" % os.path.abspath(script["odb"]),
        "set ::so::spef \"%s\"" % (os.path.abspath(script["spef"]) if script["spef"] else ""),
        "set ::so::annotate \"%s\"" % os.path.abspath(script["annotate"]),
        "set clock_pins [dict create %s]" % " ".join(f"{cell} {pin}" for cell, pin in sorted(clock_pins.items())),
    ]
    steps = script["steps"].replace("source ports.sdc", "source $::so::here/ports.sdc")
    tail = """
set table [open "%s.part" w]
set chosen {}
foreach inst [sta::network_leaf_instances] {
    if {[dict exists $clock_pins [get_property $inst ref_name]]} { lappend chosen $inst }
}
foreach inst $chosen {
    puts $table [join [list [string map {\\\\ {}} [get_full_name $inst]] full {*}[sta::instance_power $inst [sta::cmd_scene]]] \\t]
}

# Every probability is read before the first pin is set, since a read after a set propagates the activity again
set quiet {}
foreach inst $chosen {
    set clock [dict get $clock_pins [get_property $inst ref_name]]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin lib_pin_name] eq $clock} continue
        lappend quiet $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $quiet { sta::set_power_pin_activity $pin 0 $duty }
foreach inst $chosen {
    puts $table [join [list [string map {\\\\ {}} [get_full_name $inst]] clock {*}[sta::instance_power $inst [sta::cmd_scene]]] \\t]
}
close $table
puts "CLOCK PIN INSTANCES [llength $chosen], QUIET PINS [expr {[llength $quiet] / 2}]"
""" % os.path.abspath(table)
    tcl = "\n".join(header) + "\nif {[catch {\n" + steps + tail + \
        "} ::so::error]} { puts \"Error: $::so::error\"; exit 1 }\nputs \"SCRIPT FINISHED\"\n"
    digest = hashlib.sha256(tcl.encode())
    for path in [script["odb"], script["spef"], script["annotate"], os.path.join(run, "power", "ports.sdc")] + \
            script["libraries"]:
        if path:
            status = os.stat(path)
            digest.update(f"{path} {status.st_size} {status.st_mtime_ns}".encode())
    key = digest.hexdigest()
    key_path = os.path.join(work, "clock_pins.key")
    script_path = os.path.join(work, "clock_pins.tcl")
    log_path = os.path.join(work, "clock_pins.log")
    reused = os.path.isfile(table) and os.path.isfile(key_path) and open(key_path).read().strip() == key
    if not reused:
        open(script_path, "w").write(tcl)
        for stale in (table, key_path):
            if os.path.exists(stale):
                os.remove(stale)
        started = time.time()
        with open(log_path, "w") as log:
            result = subprocess.run([openroad, "-no_splash", "-no_init", "-threads", "1", "-exit",
                                     os.path.abspath(script_path)],
                                    stdout=log, stderr=subprocess.STDOUT, cwd=work)
        log_text = open(log_path).read()
        if result.returncode != 0 or "SCRIPT FINISHED" not in log_text:
            fail(f"the timer's clock-pin run failed (exit {result.returncode}), see {log_path}")
        os.replace(table + ".part", table)
        open(key_path, "w").write(key + "\n")
        print(f"power breakdown: clock-pin run in {time.time() - started:.0f} s, {log_path}")
    full, clock = {}, {}
    with open(table) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[1] not in ("full", "clock"):
                fail(f"{table} line {number} cannot be read")
            (full if fields[1] == "full" else clock)[fields[0]] = [float(value) for value in fields[2:]]
    if set(full) != set(clock) or not full:
        fail(f"{table}: the two passes do not list the same instances")
    return full, clock, reused, script_path


# STRUCTURE
class Design:
    def __init__(self, cells, ports, instances):
        self.cells = cells
        self.ports = ports
        self.instances = instances
        self.kind = {name: kind_of(cells[cell]) for name, (cell, _) in instances.items()}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if net.startswith("const:"):
                    continue
                direction = self.direction(cell, pin)
                if direction == "output":
                    if net in self.driver:
                        fail(f"net {net} has two drivers, {self.driver[net][0]} and {name}")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
                else:
                    fail(f"pin {cell}.{pin} of {name} is neither input nor output")
        for port, direction in ports.items():
            if direction == "input":
                if port in self.driver:
                    fail(f"input port {port} is also driven by {self.driver[port][0]}")
                self.driver[port] = ("<port>", port)

    def direction(self, cell, pin):
        library_pin = self.cells[cell].pins.get(pin) or self.cells[cell].pins.get(pin.split("[")[0])
        return library_pin["direction"] if library_pin else None

    def nets(self, instance, direction):
        cell, pins = self.instances[instance]
        return [net for pin, net in pins.items() if self.direction(cell, pin) == direction and not net.startswith("const:")]

    def input_net(self, instance):
        found = self.nets(instance, "input")
        if len(found) != 1:
            fail(f"{instance} has {len(found)} connected inputs, one expected")
        return found[0]


def single_input(cell):
    inputs = [pin for pin in cell.pins.values() if pin["direction"] == "input"]
    outputs = [pin for pin in cell.pins.values() if pin["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or not outputs[0]["function"]:
        return None
    function = outputs[0]["function"].replace(" ", "")
    while function.startswith("(") and function.endswith(")"):
        function = function[1:-1]
    name = inputs[0]["name"]
    if function == name:
        return "buffer"
    if function in (f"!{name}", f"{name}'", f"!({name})"):
        return "inverter"
    return None


def kind_of(cell):
    if cell.icg:
        return "gate"
    if cell.ff is not None:
        return "flop"
    if any(pin["bus"] for pin in cell.pins.values()) or not cell.name.endswith(tuple(suffix for _, suffix in FLAVOURS)):
        return "macro"
    if not [pin for pin in cell.pins.values() if pin["direction"] in ("input", "output")]:
        return "physical"
    return single_input(cell) or "logic"


# Register group: the name without the mapped register's suffix, with every index and instance number starred
def group_of(name):
    base = re.sub(r"\$_\w+_$", "", name)
    return re.sub(r"(?<=[a-z_])\d+(?=\.)", "*", re.sub(r"\[\d+\]", "[*]", base))


def unit_by_name(name, table):
    for unit, pattern in table:
        if re.match(pattern, name):
            return unit
    return None


def flavour_of(cell):
    for flavour, suffix in FLAVOURS:
        if cell.endswith(suffix):
            return flavour
    return "other"


def output_pin(cell):
    outputs = [pin for pin in cell.pins.values() if pin["direction"] == "output"]
    if len(outputs) != 1:
        fail(f"flop {cell.name} has {len(outputs)} outputs, one expected")
    return outputs[0]


def state_polarity(cell):
    function = output_pin(cell)["function"].replace(" ", "")
    if function == cell.ff["state"]:
        return 1
    if function in (f"!{cell.ff['state']}", cell.ff.get("inverse")):
        return -1
    fail(f"flop {cell.name}: output function {function} is not its state")


# The output against the value loaded from D: the kit's flops keep the inverse of D and drive it out on QN
def value_polarity(cell):
    names = {pin: 0 for pin in cell.pins}
    names["D"] = 1
    follows = evaluate(cell.ff["next"], names, 1) == 1
    return state_polarity(cell) * (1 if follows else -1)


# CLOCK NETWORK
# Clock pins of flops, gates and macros, traced back through buffers and inverters to a gate or a port
def clock_network(design):
    instances, kind = design.instances, design.kind
    clock_pin = {}
    for name, (cell_name, pins) in instances.items():
        cell = design.cells[cell_name]
        if kind[name] == "gate":
            found = [pin["name"] for pin in cell.pins.values() if pin["role"] == "clock_pin"]
        elif kind[name] in ("flop", "macro"):
            found = [pin["name"] for pin in cell.pins.values() if pin["clock"] and pin["direction"] == "input"]
        else:
            continue
        if len(found) != 1:
            if kind[name] == "macro" and not found:
                continue
            fail(f"{name} ({cell_name}) has {len(found)} clock pins in its library, one expected")
        if found[0] not in pins:
            fail(f"clock pin {found[0]} of {name} is not connected")
        clock_pin[name] = found[0]

    tree = set()
    other = set()
    source = {}
    sinks_below = defaultdict(set)
    for name, pin in clock_pin.items():
        net = instances[name][1][pin]
        while True:
            driver = design.driver.get(net)
            if driver is None:
                source[name] = ("none", net)
                break
            if driver[0] == "<port>":
                source[name] = ("port", net)
                break
            instance = driver[0]
            sinks_below[instance].add(name)
            if kind[instance] in ("buffer", "inverter"):
                tree.add(instance)
                net = design.input_net(instance)
                continue
            if kind[instance] == "gate":
                source[name] = ("gate", instance)
            else:
                other.add(instance)
                source[name] = ("cell", instance)
            break
    if other:
        fail(f"cells other than buffers, inverters and clock gates on a clock path: {sorted(other)[:5]}")
    for name, found in source.items():
        if found[0] == "none":
            fail(f"the clock pin of {name} is on net {found[1]}, which has no driver")

    def root(name):
        found = source[name]
        for _ in range(16):
            if found[0] != "gate":
                break
            found = source[found[1]]
        return found[1] if found[0] == "port" else None

    return clock_pin, tree, source, sinks_below, root


def all_sinks(gate, sinks_below, kind):
    found = []
    for sink in sinks_below[gate]:
        if kind[sink] == "gate":
            found.extend(all_sinks(sink, sinks_below, kind))
        elif kind[sink] != "buffer" and kind[sink] != "inverter":
            found.append(sink)
    return found


def direct_sinks(instance, sinks_below, kind):
    return [sink for sink in sinks_below[instance] if kind[sink] in ("flop", "gate", "macro")]


# ATTRIBUTION
# Registers, gates and macros by name (a gate and a clock buffer by the registers below it where that is one unit).
# Every other cell takes the unit of the registers that its outputs reach through logic, on data and enable pins
# (scan pins, ports and macro pins are not followed); where that is not one unit, the unit of the registers that
# drive it; else it stays unattributed.
def attribute(design, units_table, clock_pin, tree, sinks_below, blocks):
    instances, kind = design.instances, design.kind
    unit_of = {}
    for name in instances:
        if kind[name] in ("flop", "macro"):
            unit_of[name] = unit_by_name(name, units_table) or UNLISTED
    for name in instances:
        if kind[name] == "gate":
            below = {unit_of[sink] for sink in all_sinks(name, sinks_below, kind)}
            unit_of[name] = below.pop() if len(below) == 1 else (unit_by_name(name, units_table) or SHARED_CLOCK)

    # A buffer that feeds hardened blocks alone is this level's power, kept apart from the blocks' own figure
    for name in tree:
        sinks = direct_sinks(name, sinks_below, kind)
        below = {unit_of[sink] for sink in sinks}
        if len(below) == 1:
            unit = below.pop()
            if all(instances[sink][0] in blocks for sink in sinks):
                unit = f"clock tree to the {unit}"
            unit_of[name] = unit
        else:
            unit_of[name] = SHARED_CLOCK

    names = []
    for unit, _ in units_table:
        if unit not in names:
            names.append(unit)
    names.append(UNLISTED)
    bit = {unit: 1 << index for index, unit in enumerate(names)}
    unit_by_bit = {value: unit for unit, value in bit.items()}

    def logic(instance):
        return kind[instance] in ("logic", "buffer", "inverter") and instance not in tree

    def ahead_step(net):
        value, following = 0, []
        for instance, pin in design.loads.get(net, []):
            if kind[instance] in ("flop", "gate"):
                if pin not in SCAN_PINS and pin != clock_pin.get(instance):
                    value |= bit[unit_of[instance]]
            elif logic(instance):
                following.extend(design.nets(instance, "output"))
        return value, following

    def behind_step(net):
        driver = design.driver.get(net)
        if driver is None or driver[0] == "<port>":
            return 0, []
        if kind[driver[0]] == "flop":
            return bit[unit_of[driver[0]]], []
        if logic(driver[0]):
            return 0, design.nets(driver[0], "input")
        return 0, []

    def cone(start, memo, step):
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if not expanded:
                if net in memo:
                    continue
                memo[net] = 0
                value, following = step(net)
                stack.append((net, True))
                stack.extend((other, False) for other in following if other not in memo)
            else:
                value, following = step(net)
                for other in following:
                    value |= memo.get(other, 0)
                memo[net] = value
        return memo[start]

    ahead_memo, behind_memo = {}, {}
    rule = {}
    for name in instances:
        if not logic(name):
            continue
        ahead = 0
        for net in design.nets(name, "output"):
            ahead |= cone(net, ahead_memo, ahead_step)
        if ahead in unit_by_bit:
            unit_of[name], rule[name] = unit_by_bit[ahead], "forward"
            continue
        behind = 0
        for net in design.nets(name, "input"):
            behind |= cone(net, behind_memo, behind_step)
        if behind in unit_by_bit:
            unit_of[name], rule[name] = unit_by_bit[behind], "backward"
        elif name.startswith("spare_") and not ahead:
            unit_of[name], rule[name] = "spare cells", "spare"
        elif not ahead and not behind:
            unit_of[name], rule[name] = NO_REGISTER, "none"
        else:
            unit_of[name], rule[name] = SHARED_LOGIC, "shared"
    missing = [name for name in instances if name not in unit_of and kind[name] != "physical"]
    if missing:
        fail(f"{len(missing)} cells were given no unit, {missing[0]} first")
    return unit_of, rule, names[:-1]


# MACROS
# A macro with power data counts its table power and what the sign-off adds to each instance; a hardened block
# without any counts the power of its own sign-off run, found among the report's inputs
def macro_power(report, rows, design, expected_macro):
    figures = report["figures"]
    instances, kind, cells = design.instances, design.kind, design.cells
    count = defaultdict(int)
    for name, (cell, _) in instances.items():
        if kind[name] == "macro":
            count[cell] += 1
    memories = sorted(cell for cell in count if cells[cell].has_power)
    blocks = {}
    for cell in sorted(count):
        if cell in memories:
            continue
        found = []
        for path, digest in report.get("inputs", {}).items():
            if path.endswith("/report.json") and os.path.isfile(path):
                other = json.load(open(path))
                if other.get("top") == cell:
                    found.append((path, other, hashlib.sha256(open(path, "rb").read()).hexdigest() == digest))
        if len(found) != 1:
            fail(f"hardened block {cell}: {len(found)} sign-off reports of it among the report's inputs, one expected")
        path, other, same = found[0]
        if not isinstance(other.get("figures", {}).get("power_mw"), (int, float)):
            fail(f"{path} has no power_mw")
        if not same:
            fail(f"{path} has changed since the sign-off run of {report.get('name')} read it")
        blocks[cell] = {"power": other["figures"]["power_mw"], "path": path, "run": other.get("name"), "count": count[cell]}
    table_total = sum(values[3] for _, values in rows.values()) * 1e3
    added = figures["power_mw"] - table_total
    added_blocks = sum(block["count"] * block["power"] for block in blocks.values())
    memory_count = sum(count[cell] for cell in memories)
    per_memory = {}
    if len(memories) > 1:
        fail(f"memory macros of {len(memories)} types: the added power cannot be shared out among them")
    if memory_count:
        per_memory[memories[0]] = (added - added_blocks) / memory_count
    elif abs(added - added_blocks) > 1e-3:
        fail(f"the sign-off figure is {added:.3f} mW above the power table, and the hardened blocks explain "
             f"{added_blocks:.3f} mW of it")
    for cell, value in expected_macro.items():
        if cell in per_memory and abs(per_memory[cell] - value) > 0.005 * value:
            fail(f"the sign-off adds {per_memory[cell]:.3f} mW to each {cell}, not the {value} mW expected")
    macro_table = sum(rows[name][1][3] for name in instances if kind[name] == "macro") * 1e3
    if abs(macro_table + added - figures["macro_power_mw"]) > 0.001 * figures["macro_power_mw"] + 1e-6:
        fail(f"macro_power_mw {figures['macro_power_mw']:.3f} is not the macros' table power {macro_table:.3f} "
             f"and the added {added:.3f} mW")
    return {"memories": memories, "memory_count": memory_count, "per_memory": per_memory, "blocks": blocks,
            "added": added, "table_total": table_total}


# CLASSES AND UNITS
def tally(design, rows, unit_of, tree, sinks_below, clock_only, macros, rate, clock_pin):
    instances, kind = design.instances, design.kind
    parts = defaultdict(float)
    counts = defaultdict(int)
    unit_power = defaultdict(lambda: defaultdict(float))
    unit_counts = defaultdict(lambda: defaultdict(int))
    shared_tree = defaultdict(float)
    unit_buffers = defaultdict(float)
    memory_edges = {}
    memory_pins = {}
    for name, (cell, _) in instances.items():
        internal, switching, leakage, total = [value * 1e3 for value in rows[name][1]]
        unit = unit_of[name]
        if cell in macros["per_memory"]:
            clock = clock_only[name][0] * 1e3
            parts["sram added"] += macros["per_memory"][cell]
            parts["sram clock pin"] += clock
            parts["sram pins"] += internal - clock + switching
            parts["sram leakage"] += leakage
            counts["sram"] += 1
            unit_power[unit]["sram"] += macros["per_memory"][cell] + total
            unit_counts[unit]["cells"] += 1
            tables = design.cells[cell].pins[clock_pin[name]].get("energy_tables") or []
            if tables:
                memory_edges[name] = (sum(tables[0]) / len(tables[0]), rate(f"{name}.{clock_pin[name]}")[0], clock)
            pins = design.cells[cell].pins.values()
            memory_pins[name] = {pin["name"]: rate(f"{name}.{pin['name']}")[1] for pin in pins
                                 if pin["direction"] == "input" and not pin["bus"] and not pin["clock"]}
            continue
        if cell in macros["blocks"]:
            parts["blocks"] += macros["blocks"][cell]["power"]
            counts["blocks"] += 1
            unit_power[unit]["block"] += macros["blocks"][cell]["power"]
            unit_counts[unit]["cells"] += 1
            continue
        parts[f"leakage {flavour_of(cell)}"] += leakage
        unit_power[unit]["leakage"] += leakage
        unit_counts[unit]["cells"] += 1
        if kind[name] == "flop":
            clock = clock_only[name][0] * 1e3
            parts["flop clock pins"] += clock
            parts["register data internal"] += internal - clock
            parts["register output switching"] += switching
            counts["flops"] += 1
            unit_power[unit]["flop clock pins"] += clock
            unit_power[unit]["register rest"] += internal - clock + switching
            unit_counts[unit]["flops"] += 1
        elif kind[name] == "gate":
            parts["gate internal"] += internal
            parts["gate switching"] += switching
            counts["gates"] += 1
            unit_power[unit]["clock gates"] += internal + switching
        elif name in tree:
            parts["tree internal"] += internal
            parts["tree switching"] += switching
            counts["tree"] += 1
            unit_power[unit]["clock tree"] += internal + switching
            if unit == SHARED_CLOCK:
                sinks = direct_sinks(name, sinks_below, kind)
                for sink in sinks:
                    sink_unit = unit_of[sink]
                    if instances[sink][0] in macros["blocks"]:
                        sink_unit = f"clock tree to the {sink_unit}"
                    shared_tree[sink_unit] += (internal + switching) / len(sinks)
        else:
            parts["logic internal"] += internal
            parts["logic switching"] += switching
            counts["logic"] += 1
            unit_power[unit]["logic"] += internal + switching
            if kind[name] in ("buffer", "inverter"):
                parts["logic buffers"] += internal + switching
                unit_buffers[unit] += internal + switching
    return parts, counts, unit_power, unit_counts, shared_tree, unit_buffers, memory_edges, memory_pins


def class_rows(parts, counts, macros):
    found = []
    if counts["sram"]:
        found.append(("SRAM", parts["sram added"] + parts["sram clock pin"] + parts["sram pins"] + parts["sram leakage"],
                      f"{counts['sram']} instances"))
    for cell, block in sorted(macros["blocks"].items()):
        found.append((f"{cell} instances, the figure of their own run", parts["blocks"], f"{block['count']} instances"))
    found += [
        ("clock tree buffers and inverters", parts["tree internal"] + parts["tree switching"], f"{counts['tree']} cells"),
        ("clock gates (ICG)", parts["gate internal"] + parts["gate switching"], f"{counts['gates']} cells"),
        ("flop clock pins", parts["flop clock pins"], f"{counts['flops']} flops"),
        ("register internal, rest of the flops", parts["register data internal"] + parts["register output switching"], ""),
        ("combinational logic", parts["logic internal"] + parts["logic switching"], f"{counts['logic']} cells"),
    ]
    for flavour in ("R", "L", "SL"):
        found.append((f"leakage, {flavour}VT (cell suffix _{flavour})", parts[f"leakage {flavour}"], ""))
    if parts["leakage other"]:
        found.append(("leakage, cells of no Vt suffix", parts["leakage other"], ""))
    if parts["physical"]:
        found.append(("fill, tap and decap cells", parts["physical"], ""))
    return found


# CLOCK GATES
def gate_table(design, rows, unit_of, sinks_below, clock_only, rate):
    instances, kind = design.instances, design.kind
    gates = []
    for name, (cell, _) in instances.items():
        if kind[name] != "gate":
            continue
        roles = {pin["role"]: pin["name"] for pin in design.cells[cell].pins.values() if pin["role"]}
        if "out_pin" not in roles or "clock_pin" not in roles:
            fail(f"{cell} has no clock-gate output or clock pin in its library")
        clocked = rate(f"{name}.{roles['clock_pin']}")[0]
        if clocked <= 0:
            fail(f"the clock pin of gate {name} does not toggle in the workload")
        sinks = all_sinks(name, sinks_below, kind)
        flops = [sink for sink in sinks if kind[sink] == "flop"]
        macros = [sink for sink in sinks if kind[sink] == "macro"]
        served = sorted({group_of(sink) for sink in sinks})
        gates.append({
            "name": name, "unit": unit_of[name], "group": group_of(name),
            "ratio": rate(f"{name}.{roles['out_pin']}")[0] / clocked,
            "flops": len(flops), "macros": len(macros), "sinks": sinks,
            "served": ", ".join(served) if len(served) <= 2 else f"{served[0]} and {len(served) - 1} groups more",
            "power": rows[name][1][3] * 1e3,
            "behind": sum(clock_only[sink][0] for sink in flops + macros if sink in clock_only) * 1e3,
        })
    return gates


# REGISTER GROUPS
def group_table(design, full, clock_only, unit_of, tree, source, gates, rate, net_activity, clock_rate):
    instances, kind, cells = design.instances, design.kind, design.cells
    open_ratio = {}
    for gate in gates:
        for sink in gate["sinks"]:
            open_ratio[sink] = gate["ratio"]
    members = defaultdict(list)
    for name in instances:
        if kind[name] == "flop":
            members[group_of(name)].append(name)
    groups = []
    for group, names in members.items():
        gated = [name for name in names if source[name][0] == "gate"]
        loads, changes, with_reset, nets = [], [], 0, set()
        for name in names:
            cell = cells[instances[name][0]]
            pin = output_pin(cell)["name"]
            changes.append(rate(f"{name}.{pin}")[0] / clock_rate[name] if pin in instances[name][1] else 0.0)
            if name in open_ratio:
                continue
            enable = load_enable(name, design, tree, net_activity)
            if enable is None:
                continue
            loads.append(enable[0])
            nets.add(enable[1])
            with_reset += enable[3]
        groups.append({
            "group": group, "unit": unit_of[names[0]], "flops": len(names), "gated": len(gated),
            "open": sum(open_ratio[name] for name in gated) / len(gated) if gated else None,
            "enable_rtl": sum(1 for name in names if re.search(r"\$_S?DFFC?E_", name)),
            "load": sum(loads) / len(loads) if loads else None, "found": len(loads), "with_reset": with_reset,
            "enable_nets": len(nets), "change": sum(changes) / len(changes),
            "power": sum(full[name][0] + full[name][1] for name in names) * 1e3,
            "clock_pins": sum(clock_only[name][0] for name in names) * 1e3,
        })
    flags = []
    for group, names in sorted(members.items()):
        if group.split(".")[-1].endswith("valid") and len(names) == 1:
            cell = cells[instances[names[0]][0]]
            high = rate(f"{names[0]}.{output_pin(cell)['name']}")[1]
            flags.append((group, unit_of[names[0]], high if value_polarity(cell) == 1 else 1 - high))
    return groups, flags


def main():
    parser = argparse.ArgumentParser(description="power by class and by unit from a sign-off folder")
    parser.add_argument("--run", required=True, help="sign-off folder, e.g. build/signoff/spu_slice_spare")
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--out", required=True, help="text report; its figures go beside it as .json")
    parser.add_argument("--work", help="folder for the timer run (default: beside the report, named after the run)")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                        help="power that the sign-off must have added to each instance of a memory macro")
    parser.add_argument("--baseline", help="figures (.json) of an earlier breakdown, shown beside this one")
    parser.add_argument("--openroad", default="openroad")
    arguments = parser.parse_args()
    try:
        breakdown(arguments)
    except Fault as fault:
        print(f"power breakdown: FAIL: {fault}", file=sys.stderr)
        sys.exit(1)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"power breakdown: FAIL: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(1)


def breakdown(arguments):
    run = arguments.run.rstrip("/")
    work = arguments.work or os.path.join(os.path.dirname(arguments.out) or ".", os.path.basename(run))
    expected_macro = {}
    for item in arguments.macro_mw:
        cell, _, value = item.partition("=")
        try:
            expected_macro[cell] = float(value)
        except ValueError:
            fail(f"--macro-mw {item} is not CELL=MW")
    baseline = None
    if arguments.baseline:
        try:
            baseline = json.load(open(need_file(arguments.baseline, "the baseline figures")))
        except ValueError as error:
            fail(f"{arguments.baseline} cannot be read: {error}")
    read = []

    # INPUTS
    report = read_report(run)
    figures = report["figures"]
    read.append(f"{run}/report.json: verdict {report.get('verdict')}, power check {report['checks']['power'].get('status')}")
    rows = read_instances(os.path.join(run, "power", "instances.tsv"))
    read.append(f"{run}/power/instances.tsv: {len(rows)} instances")
    script = read_power_script(run)
    read.append(f"{run}/power/power.tcl with its log: {len(script['libraries'])} libraries, the folder's layout, "
                f"parasitics and activity; {script['pins']} pins, {script['unannotated']} of them without activity")
    cells = {}
    for library in script["libraries"]:
        parse_liberty(library, cells)
    activity = read_activity(script["annotate"])
    read.append(f"{script['annotate']}: {len(activity)} pins and ports")
    module, ports, instances = read_netlist(arguments.netlist, cells)
    read.append(f"{arguments.netlist}: module {module}, {len(instances)} instances, {len(ports)} port bits")
    if module != report.get("top"):
        fail(f"the netlist's module {module} is not the sign-off's top {report.get('top')}")

    # The power table also lists the fill, tap and decap cells, which the netlist leaves out
    for name, (cell, _) in instances.items():
        if name not in rows:
            fail(f"instance {name} of the netlist is not in the power table")
        if rows[name][0] != cell:
            fail(f"instance {name} is {cell} in the netlist and {rows[name][0]} in the power table")
    physical = [values[3] for name, (cell, values) in rows.items() if name not in instances]
    for name, (cell, _) in rows.items():
        if name not in instances and cell in cells and kind_of(cells[cell]) != "physical":
            fail(f"instance {name} ({cell}) of the power table is not in the netlist")
    read.append(f"{len(physical)} instances of the power table are fill, tap and decap cells outside the netlist, "
                f"{sum(physical) * 1e3:.3f} mW in all")

    design = Design(cells, ports, instances)
    kind = design.kind

    def rate(key):
        if key not in activity:
            fail(f"the workload gives no activity for {key}")
        return activity[key]

    def net_activity(net):
        driver = design.driver.get(net)
        if driver is None:
            fail(f"net {net} has no driver")
        return rate(driver[1] if driver[0] == "<port>" else f"{driver[0]}.{driver[1]}")

    macros = macro_power(report, rows, design, expected_macro)
    for cell, block in macros["blocks"].items():
        read.append(f"{block['path']}: {cell} power_mw {block['power']:.3f} mW (run {block['run']}), the file that "
                    f"this sign-off run read")
    clock_pin, tree, source, sinks_below, root = clock_network(design)
    units_table = SLICE_UNITS if module == "spu_slice" else TOP_UNITS
    unit_of, rule, unit_names = attribute(design, units_table, clock_pin, tree, sinks_below, macros["blocks"])
    clock_rate = {}
    for name in source:
        port = root(name)
        if port is None:
            fail(f"the clock of {name} comes from no port")
        clock_rate[name] = rate(port)[0] / 2

    # TIMER RUN
    clock_cells = {}
    for name, (cell, _) in instances.items():
        if kind[name] == "flop" or cell in macros["per_memory"]:
            clock_cells[cell] = clock_pin[name]
    full, clock_only, reused, tcl_path = clock_pin_run(script, run, work, clock_cells, arguments.openroad)
    expected = {name for name, (cell, _) in instances.items() if cell in clock_cells}
    if set(full) != expected:
        fail(f"the timer run lists {len(full)} flops and SRAMs, the netlist has {len(expected)}")
    worst = max(abs(value - reference) for name, values in full.items()
                for value, reference in zip(values, rows[name][1]))
    if worst > 1e-9:
        fail(f"the timer run does not reproduce the sign-off's power table (largest difference {worst:.3e} W)")
    read.append(f"{tcl_path}: the timer's clock-pin run on {len(full)} flops and SRAMs; its first pass gives the "
                f"power table's figures (largest difference {worst:.1e} W){'; result of an earlier run with the same inputs' if reused else ''}")

    # FIGURES
    parts, counts, unit_power, unit_counts, shared_tree, unit_buffers, memory_edges, memory_pins = tally(
        design, rows, unit_of, tree, sinks_below, clock_only, macros, rate, clock_pin)
    parts["physical"] = sum(physical) * 1e3
    classes = class_rows(parts, counts, macros)
    class_sum = sum(value for _, value, _ in classes)
    difference = class_sum - figures["power_mw"]
    if abs(difference) > SUM_TOLERANCE * figures["power_mw"]:
        fail(f"the classes add up to {class_sum:.3f} mW, not the sign-off's {figures['power_mw']:.3f} mW "
             f"({100 * difference / figures['power_mw']:+.2f}%, at most {100 * SUM_TOLERANCE:.1f}%)")
    unit_sum = sum(sum(values.values()) for values in unit_power.values()) + parts["physical"]
    if abs(unit_sum - class_sum) > 1e-6 * class_sum:
        fail(f"the units add up to {unit_sum:.4f} mW, the classes to {class_sum:.4f} mW")
    gates = gate_table(design, rows, unit_of, sinks_below, clock_only, rate)
    groups, flags = group_table(design, full, clock_only, unit_of, tree, source, gates, rate, net_activity, clock_rate)

    result = {
        "run": run, "name": report.get("name"), "top": module, "power_mw": figures["power_mw"],
        "figures": {key: figures[key] for key in FIGURES}, "check": report["checks"]["power"],
        "read": read, "classes": classes, "class_sum": class_sum, "parts": dict(parts), "counts": dict(counts),
        "macros": macros, "memory_edges": memory_edges, "memory_pins": memory_pins,
        "unit_names": unit_names, "unit_power": {unit: dict(values) for unit, values in unit_power.items()},
        "unit_counts": {unit: dict(values) for unit, values in unit_counts.items()},
        "shared_tree": dict(shared_tree), "unit_buffers": dict(unit_buffers), "rules": rule_tally(rule, rows),
        "gates": [{key: value for key, value in gate.items() if key != "sinks"} for gate in gates],
        "groups": groups, "flags": flags, "netlist": arguments.netlist,
    }
    lines = write_report(result, baseline)
    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    open(arguments.out, "w").write("\n".join(lines) + "\n")
    summary = {key: result[key] for key in ("run", "name", "top", "power_mw", "parts", "counts", "unit_power",
                                            "shared_tree", "unit_buffers", "rules", "gates", "groups", "flags", "memory_pins")}
    summary["classes"] = {label: value for label, value, _ in classes}
    summary["units"] = {unit: sum(values.values()) for unit, values in unit_power.items()}
    summary["generated_by"] = "scripts/power_breakdown.py"
    open(os.path.splitext(arguments.out)[0] + ".json", "w").write(json.dumps(summary, indent=1, sort_keys=True) + "\n")
    print(f"power breakdown: {report.get('name')}: classes {class_sum:.3f} mW against the sign-off's "
          f"{figures['power_mw']:.3f} mW ({100 * difference / figures['power_mw']:+.3f}%), report {arguments.out}")


def rule_tally(rule, rows):
    found = {how: [0, 0.0] for how, _ in RULES}
    for name, how in rule.items():
        found[how][0] += 1
        found[how][1] += rows[name][1][3] * 1e3
    return found


# LOAD ENABLE
# The data pin's cone, as deep as a truth table over its leaf nets stays small. A net of the cone at whose one value
# the flop holds its state, whatever the leaves do, is a load enable; of those, the one most often at that value in
# the workload gives the load ratio (one less its static probability at that value). A synchronous reset among the
# leaves is held at its inactive value, so that the enable alone is found behind it.
MAX_LEAVES = 14
MAX_DEPTH = 8
RESET = re.compile(r"rst|reset", re.I)


def reset_source(net, design):
    for _ in range(64):
        driver = design.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "<port>":
            return driver[1]
        if design.kind[driver[0]] not in ("buffer", "inverter"):
            return driver[0]
        net = design.input_net(driver[0])
    return None


def load_enable(name, design, tree, net_activity):
    instances, cells, kind = design.instances, design.cells, design.kind
    cell_name, pins = instances[name]
    cell = cells[cell_name]
    output = output_pin(cell)["name"]
    if output not in pins or "D" not in pins or not cell.ff.get("next"):
        return None
    own = pins[output]

    def expand(net, depth, limit):
        if net == own:
            return ("leaf", own)
        driver = design.driver.get(net)
        if driver is None or driver[0] == "<port>" or depth >= limit:
            return ("leaf", net)
        instance, pin = driver
        if kind[instance] not in ("logic", "buffer", "inverter") or instance in tree:
            return ("leaf", net)
        function = cells[instances[instance][0]].pins[pin]["function"]
        if not function:
            return ("leaf", net)
        step = 0 if kind[instance] in ("buffer", "inverter") else 1
        inputs = {}
        for input_pin, input_net in instances[instance][1].items():
            if design.direction(instances[instance][0], input_pin) == "input":
                inputs[input_pin] = expand(input_net, depth + step, limit)
        return ("cell", function, inputs, net)

    def collect(node, leaves):
        if node[0] == "leaf":
            if node[1] not in leaves:
                leaves.append(node[1])
        else:
            for child in node[2].values():
                collect(child, leaves)
        return leaves

    chosen = None
    for limit in range(MAX_DEPTH, 0, -1):
        cone = expand(pins["D"], 0, limit)
        leaves = collect(cone, [])
        if len(leaves) <= MAX_LEAVES:
            chosen = (cone, leaves)
            break
    if chosen is None:
        return None
    cone, leaves = chosen
    if own not in leaves:
        return None
    size = 1 << len(leaves)
    ones = (1 << size) - 1
    tables = {}
    for index, leaf in enumerate(leaves):
        pattern = 0
        for assignment in range(size):
            if assignment >> index & 1:
                pattern |= 1 << assignment
        tables[leaf] = pattern
    nets = dict(tables)

    def value_of(node):
        if node[0] == "leaf":
            return tables[node[1]]
        result = evaluate(node[1], {pin: value_of(child) for pin, child in node[2].items()}, ones)
        nets[node[3]] = result
        return result

    names = {pin: 0 for pin in cell.pins}
    names["D"] = value_of(cone)
    names[cell.ff["state"]] = tables[own] if state_polarity(cell) == 1 else ones & ~tables[own]
    if cell.ff.get("inverse"):
        names[cell.ff["inverse"]] = ones & ~names[cell.ff["state"]]
    holds = ones & ~(evaluate(cell.ff["next"], names, ones) ^ names[cell.ff["state"]])
    domain = ones
    resets = []
    for leaf in leaves:
        source = reset_source(leaf, design)
        if leaf != own and source and RESET.search(source):
            inactive = net_activity(leaf)[1] >= 0.5
            domain &= tables[leaf] if inactive else ones & ~tables[leaf]
            resets.append(leaf)
    best = None
    for net, table in nets.items():
        if net == own or net in resets:
            continue
        for value in (0, 1):
            mask = (table if value else ones & ~table) & domain
            if mask and holds & mask == mask:
                high = net_activity(net)[1]
                probability = high if value else 1 - high
                if best is None or probability > best[0]:
                    best = (probability, net, value)
    # A holding value that never occurs in the workload bounds nothing
    if best is None or best[0] == 0:
        return None
    return (1 - best[0], best[1], best[2], bool(resets))


# REPORT
def write_report(result, baseline):
    total = result["power_mw"]
    parts = result["parts"]
    macros = result["macros"]
    base_classes = baseline.get("classes", {}) if baseline else {}
    base_units = baseline.get("units", {}) if baseline else {}
    base_name = (baseline.get("name") or "baseline") if baseline else ""
    lines = [
        f"Power breakdown of {result['top']} from the sign-off folder {result['run']} ({result['name']})",
        "Generated by scripts/power_breakdown.py from that folder's files and the final netlist.",
        "",
        f"Sign-off figure: power_mw {total:.3f} mW, TT, on the workload of the power check.",
    ]
    for item in result["check"].get("items", []):
        lines.append(f"  power check, {item.get('name')}: {item.get('status')}, {item.get('text')}")
    for note in result["check"].get("notes", []):
        lines.append(f"  power check note: {note}")
    lines += ["", "READ"]
    lines += [f"  {item}" for item in result["read"]]
    lines += ["", "NOT READ"]
    lines.append("  other corners and modes: the power check runs at TT in the functional mode only")
    if macros["blocks"]:
        lines.append("  the inside of the hardened blocks: their own run's figure is taken whole (see that level's breakdown)")
    lines.append("  glitch power: the workload's activity comes from a simulation without cell delays")
    lines.append("")

    # CLASSES
    lines.append("1. POWER BY CLASS")
    lines.append("")
    header = f"  {'class':<52} {'mW':>9} {'share':>6}"
    if baseline:
        header += f" {base_name:>18}"
    lines.append(header + "  count")
    for label, value, count in result["classes"]:
        line = f"  {label:<52} {value:9.3f} {100 * value / total:5.1f}%"
        if baseline:
            line += f" {base_classes[label]:18.3f}" if label in base_classes else f" {'-':>18}"
        lines.append(line + (f"  {count}" if count else ""))
    line = f"  {'all classes':<52} {result['class_sum']:9.3f} {100 * result['class_sum'] / total:5.1f}%"
    if baseline:
        line += f" {sum(base_classes.values()):18.3f}"
    lines.append(line)
    lines.append(f"  {'sign-off power_mw':<52} {total:9.3f}  classes {100 * (result['class_sum'] - total) / total:+.4f}% "
                 f"(at most {100 * SUM_TOLERANCE:.1f}%)")
    lines.append("")
    if macros["memory_count"]:
        cell = macros["memories"][0]
        lines += [
            f"  SRAM, counted twice over as the sign-off counts it:",
            f"    added by the sign-off to each instance (its macro figure, the requirements' full-rate assumption): "
            f"{macros['per_memory'][cell]:.3f} mW x {macros['memory_count']} = {parts['sram added']:.3f} mW, "
            f"taken as power_mw less the power table's sum",
            f"    clock-pin energy of the SRAM's Liberty on every clock edge, whatever the enable: "
            f"{parts['sram clock pin']:.3f} mW",
        ]
        for name, (energy, edges, clock) in sorted(result["memory_edges"].items()):
            lines.append(f"      {name}: {energy:.3f} pJ x {edges:.4e} edges/s = {energy * edges * 1e-9:.3f} mW "
                         f"(timer {clock:.3f} mW)")
        lines.append(f"    other pins and outputs {parts['sram pins']:.3f} mW, leakage {parts['sram leakage']:.3f} mW")
        for name, pins in sorted(result["memory_pins"].items()):
            lines.append(f"    {name}: static probability " + ", ".join(f"{pin} {value:.4f}" for pin, value in sorted(pins.items())))
    for cell, block in sorted(macros["blocks"].items()):
        lines.append(f"  {cell}: {block['count']} x {block['power']:.3f} mW = {block['count'] * block['power']:.3f} mW, "
                     f"the power_mw of {block['path']} (run {block['run']}). The power script reads the block's timing "
                     f"view, which holds no power data, so the table gives each instance 0 W; the sign-off adds the "
                     f"block's own figure, got on the block's own workload. The level's own cells: "
                     f"{macros['table_total']:.3f} mW.")
    lines += [
        f"  clock tree: internal {parts.get('tree internal', 0):.3f}, switching {parts.get('tree switching', 0):.3f} mW "
        f"(a net's switching counts at its driver, so this holds the clock wires and the sinks' pin load)",
        f"  clock gates: internal {parts.get('gate internal', 0):.3f}, switching {parts.get('gate switching', 0):.3f} mW",
        f"  registers: clock pins {parts.get('flop clock pins', 0):.3f}, data internal "
        f"{parts.get('register data internal', 0):.3f}, output switching {parts.get('register output switching', 0):.3f} mW",
        f"  combinational logic: internal {parts.get('logic internal', 0):.3f}, switching "
        f"{parts.get('logic switching', 0):.3f} mW, of which buffers and inverters on data nets (repeaters, hold and "
        f"slew buffers) {parts.get('logic buffers', 0):.3f} mW",
        "",
        "  The flop clock-pin share comes from a second run of the sign-off's own power steps in the timer (OpenSTA in "
        "OpenROAD: the same libraries, layout, parasitics, port loads and activity). Its first pass gives the power table "
        "again; then every pin of the flops and SRAMs but the clock pin is set to zero toggles, its static probability "
        "kept, and the internal power left on each flop and SRAM is its clock pin's. Standard-cell leakage is split by Vt "
        "flavour alone; SRAM leakage stays with the SRAM.",
        "",
        "  The sign-off's own groups: clock {clock_power_mw:.3f}, sequential {sequential_power_mw:.3f}, combinational "
        "{combinational_power_mw:.3f}, macro {macro_power_mw:.3f} mW; internal {internal_power_mw:.3f}, switching "
        "{switching_power_mw:.3f}, leakage {leakage_power_mw:.3f} mW.".format(**result["figures"]),
        "",
    ]

    # UNITS
    lines.append("2. POWER BY UNIT")
    lines.append("")
    header = (f"  {'unit':<34} {'flops':>5} {'cells':>6} {'tree':>6} {'gates':>6} {'clkpin':>6} {'reg':>6} {'logic':>6} "
              f"{'bufs':>6} {'leak':>6} {'macro':>7} {'total':>7} {'share':>6} {'+tree':>7}")
    if baseline:
        header += f" {base_name:>18}"
    lines.append(header)
    unit_power, unit_counts, shared = result["unit_power"], result["unit_counts"], result["shared_tree"]
    order = list(result["unit_names"]) + sorted(unit for unit in unit_power if unit not in result["unit_names"])
    for unit in order:
        if unit not in unit_power:
            continue
        values = unit_power[unit]
        value = sum(values.values())
        with_tree = value + shared.get(unit, 0.0) - (values.get("clock tree", 0.0) if unit == SHARED_CLOCK else 0.0)
        line = f"  {unit:<34} {unit_counts[unit].get('flops', 0):5d} {unit_counts[unit].get('cells', 0):6d}"
        for column in ("clock tree", "clock gates", "flop clock pins", "register rest", "logic"):
            line += f" {values.get(column, 0.0):6.3f}"
        line += f" {result['unit_buffers'].get(unit, 0.0):6.3f} {values.get('leakage', 0.0):6.3f}"
        line += f" {values.get('sram', 0.0) + values.get('block', 0.0):7.3f} {value:7.3f} {100 * value / total:5.1f}%"
        line += f" {with_tree:7.3f}"
        if baseline:
            line += f" {base_units[unit]:18.3f}" if unit in base_units else f" {'-':>18}"
        lines.append(line)
    lines += [
        "",
        "  mW by column: clock tree buffers, clock gates, flop clock pins, register rest (data internal and output "
        "switching), logic (internal and switching), of which buffers and inverters on data nets, standard-cell leakage, macro (SRAM with the added figure, or a "
        "hardened block's own figure), total, share of power_mw, and the total with the shared clock tree shared out "
        "by the clock pins that each of its buffers serves.",
        "  Registers, clock gates and macros take their unit from their hierarchical name; a clock gate and a clock "
        "buffer take the unit of the registers below them where that is one unit. Every other cell is traced through "
        "the netlist: it takes the unit of the registers that its outputs reach through logic, at data and enable pins "
        "(scan pins, ports and macro pins are not followed); where that is not one unit, the unit of the registers that "
        "drive it through logic; else it stays unattributed.",
    ]
    for how, label in RULES:
        count, value = result["rules"][how]
        lines.append(f"    {label}: {count} cells, {value:.3f} mW ({100 * value / total:.2f}% of power_mw)")
    tree_shared = unit_power.get(SHARED_CLOCK, {}).get("clock tree", 0.0)
    lines.append(f"    clock buffers serving registers of several units: {tree_shared:.3f} mW "
                 f"({100 * tree_shared / total:.2f}% of power_mw)")
    lines.append("")

    # GATES
    gates = result["gates"]
    lines.append("3. CLOCK GATES: OPEN RATIO IN THE WORKLOAD (the gated clock's toggle rate over the clock pin's)")
    lines.append("")
    if not gates:
        lines.append("  no clock gate in the netlist")
    else:
        lines.append(f"  {'gate group':<52} {'gates':>5} {'flops':>6} {'SRAMs':>5} {'open':>7} {'min':>7} {'max':>7} "
                     f"{'gate mW':>8} {'clkpin mW':>9}  serves")
        by_group = defaultdict(list)
        for gate in gates:
            by_group[gate["group"]].append(gate)
        for group, members in sorted(by_group.items(), key=lambda item: (-sum(g["flops"] for g in item[1]), item[0])):
            ratios = [gate["ratio"] for gate in members]
            lines.append(f"  {group:<52} {len(members):5d} {sum(g['flops'] for g in members):6d} "
                         f"{sum(g['macros'] for g in members):5d} {sum(ratios) / len(ratios):7.4f} {min(ratios):7.4f} "
                         f"{max(ratios):7.4f} {sum(g['power'] for g in members):8.3f} "
                         f"{sum(g['behind'] for g in members):9.3f}  {members[0]['served']}")
        lines += ["", "  open: mean over the group's gates. clkpin mW: clock pins of the flops and SRAMs behind them.",
                  "", "  Each gate (open ratio, flops and SRAMs behind it, register group served):"]
        for gate in sorted(gates, key=lambda item: item["name"]):
            lines.append(f"    {gate['name']:<58} {gate['ratio']:.4f} {gate['flops']:4d} {gate['macros']:2d}  "
                         f"{gate['served']}")
    lines.append("")

    # GROUPS
    lines.append("4. REGISTER GROUPS: LOAD RATIO (fraction of clock cycles in which the group loads)")
    lines.append("")
    lines.append(f"  {'register group':<56} {'unit':<26} {'flops':>5} {'gated':>5} {'RTL en':>6} {'load':>8} "
                 f"{'basis':<14} {'Q change':>8} {'mW':>6} {'clkpin':>6}")
    groups = result["groups"]
    for entry in sorted((e for e in groups if e["flops"] >= LARGE_GROUP), key=lambda e: (-e["flops"], e["group"])):
        ungated = entry["flops"] - entry["gated"]
        if ungated == 0:
            load, basis = f"{entry['open']:.4f}", "clock gate"
        elif entry["load"] is not None:
            load = f"{entry['load']:.4f}"
            basis = "enable net" if entry["found"] == ungated else f"enable, {entry['found']}/{ungated}"
        else:
            load, basis = f">{entry['change']:.4f}", "Q toggles"
        lines.append(f"  {entry['group']:<56} {entry['unit'][:26]:<26} {entry['flops']:5d} {entry['gated']:5d} "
                     f"{entry['enable_rtl']:6d} {load:>8} {basis:<14} {entry['change']:8.4f} {entry['power']:6.3f} "
                     f"{entry['clock_pins']:6.3f}")
    small = [entry for entry in groups if entry["flops"] < LARGE_GROUP]
    lines += [
        f"  {len(small)} groups of fewer than {LARGE_GROUP} flops ({sum(e['flops'] for e in small)} flops, "
        f"{sum(e['power'] for e in small):.3f} mW) are not listed.",
        "",
        "  load: for gated flops the open ratio of their gate. For ungated flops, the data pin's cone is read from the "
        "netlist as deep as a truth table over its leaf nets stays small (at most 14 leaves, 8 cells deep), with a "
        "synchronous reset among the leaves (a net from a port or register named for a reset) held inactive. A net of "
        "the cone at whose one value the flop holds its state, whatever the leaves do, is a load enable; the load ratio "
        "is one less the workload's static probability of that value, for the enable net held most often, averaged "
        "over the group ('enable, n/N': found for n of N ungated flops, averaged over those). It is exact where that "
        "net is the register's whole load enable and an upper bound otherwise. 'Q toggles': no enable net in the cone; "
        "the output's changes per cycle bound the loads from below, since a load of an equal value does not toggle.",
        "  Q change: the output's toggle rate over its clock's frequency. RTL en: flops mapped from a register with a "
        "load enable in the RTL (from the mapped register's name). mW: the flops' own power; clkpin: of which their clock "
        "pins.",
        "",
        "  Valid flags (static probability of the register holding 1):",
    ]
    for group, unit, high in result["flags"]:
        lines.append(f"    {group:<56} {unit:<28} {high:.4f}")
    lines.append("")
    return lines


if __name__ == "__main__":
    main()
