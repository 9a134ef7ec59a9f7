#!/usr/bin/env python3
"""Find, in a routed netlist, the net that loads each group of registers, for a clock gate to take as enable.

Each register of a group loads through a gate on its D pin (through buffers) whose inputs are the group's select,
the register's own output (the hold) and the new data. The select is found as the input that all the group's
registers share, with buffers, inverters and two-input gates that compute the same function of the same nets
counted as one signal. Its polarity is read from the D gate's Liberty function: at the load value, D does not
depend on the register's own output, and at the other value D is that output. Every register of the group must
agree, or the script stops.

Writes a Tcl file that sets load_enables(GROUP) to {NET POLARITY COUNT}: POLARITY 1 where the net is 1 in a cycle
that loads, 0 where it is 0 then (the clock gate then takes an inverter); and load_data, a dict from each register
to {NET INVERTED}, the net whose value (or complement) the register takes in a loading cycle.
"""
import argparse
import gzip
import itertools
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}


def read_netlist(path):
    text = open(path).read()
    cells, driver = {}, {}
    for master, name, body in re.findall(r"\n\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        name = name.lstrip("\\")
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
    return cells, driver


def read_functions(paths, masters):
    """Output functions of the named masters, from Liberty files."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = None
            for line in stream:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
                if found and cell in masters and cell not in functions:
                    functions[cell] = found.group(1)
    return functions


def evaluate(function, values):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    expression = re.sub(r"\b([A-Z][A-Z0-9]*)\b", lambda m: str(bool(values[m.group(1)])), expression)
    return bool(eval(expression))


SIMPLE = {"AND2": ("and", 0), "NAND2": ("and", 1), "OR2": ("or", 0), "NOR2": ("or", 1)}


class Signals:
    """Nets as signals: a net and its parity against a canonical form."""

    def __init__(self, cells, driver):
        self.cells, self.driver = cells, driver

    def canonical(self, net, depth=0):
        inverted = 0
        for _ in range(16):
            found = self.driver.get(net)
            if not found:
                return ("net", net), inverted
            master, pins = self.cells[found[0]]
            if master.startswith(("BUF", "HB")):
                net = pins["A"]
                continue
            if master.startswith("INV"):
                net = pins["A"]
                inverted ^= 1
                continue
            kind = re.match(r"([A-Z]+\d?)x", master)
            if kind and kind.group(1) in SIMPLE and depth < 2:
                operation, flip = SIMPLE[kind.group(1)]
                inputs = frozenset(self.canonical(pins[p], depth + 1) for p in ("A", "B"))
                return (operation, inputs), inverted ^ flip
            return ("net", net), inverted
        return ("net", net), inverted


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--group", action="append", required=True, metavar="NAME=REGEX",
                        help="a group of registers, by a regular expression over instance names")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells, driver = read_netlist(args.netlist)
    signals = Signals(cells, driver)
    groups = {}
    for entry in args.group:
        name, pattern = entry.split("=", 1)
        members = sorted(n for n, (m, _) in cells.items() if re.search(pattern, n) and m.startswith(("SDF", "DFF")))
        if not members:
            sys.exit(f"eco_load_enables: group {name} matches no register")
        groups[name] = members

    def d_gate(flop):
        net = cells[flop][1]["D"]
        for _ in range(16):
            found = driver.get(net)
            if not found:
                sys.exit(f"eco_load_enables: {flop}'s D pin has no driving gate")
            master, pins = cells[found[0]]
            if master.startswith(("BUF", "HB")):
                net = pins["A"]
                continue
            return found[0]
        sys.exit(f"eco_load_enables: {flop}'s D pin is behind too many buffers")

    gates = {flop: d_gate(flop) for members in groups.values() for flop in members}
    functions = read_functions(args.liberty, {cells[g][0] for g in gates.values()})
    missing = {cells[g][0] for g in gates.values()} - set(functions)
    if missing:
        sys.exit(f"eco_load_enables: no Liberty function for {', '.join(sorted(missing))}")

    found = {}
    loaded = {}
    for name, members in groups.items():
        shared = None
        for flop in members:
            _, pins = cells[gates[flop]]
            keys = {signals.canonical(net)[0] for pin, net in pins.items() if pin not in OUTPUT_PINS}
            shared = keys if shared is None else shared & keys
        own = {signals.canonical(cells[flop][1]["QN"])[0] for flop in members}
        shared = {key for key in shared if key not in own}
        if len(shared) != 1:
            sys.exit(f"eco_load_enables: group {name} shares {len(shared)} signals at its D gates, not one")
        select = shared.pop()
        # Polarity: at the load value of the select, D does not depend on the register's own output
        load_values = set()
        for flop in members:
            gate = gates[flop]
            master, pins = cells[gate]
            function = functions[master]
            inputs = [p for p in pins if p not in OUTPUT_PINS]
            own_key = signals.canonical(cells[flop][1]["QN"])[0]
            roles = {p: signals.canonical(pins[p]) for p in inputs}
            select_pins = [p for p in inputs if roles[p][0] == select]
            own_pins = [p for p in inputs if roles[p][0] == own_key]
            if not own_pins:
                sys.exit(f"eco_load_enables: {flop}'s D gate {gate} does not take the register's own output")
            data_pins = [p for p in inputs if p not in select_pins and p not in own_pins]
            loads = []
            for value in (0, 1):
                independent = True
                for own_value in (0, 1):
                    for data in itertools.product((0, 1), repeat=len(data_pins)):
                        assignment = {p: value ^ roles[p][1] for p in select_pins}
                        assignment.update({p: own_value ^ roles[p][1] for p in own_pins})
                        assignment.update(dict(zip(data_pins, data)))
                        other = dict(assignment)
                        other.update({p: (1 - own_value) ^ roles[p][1] for p in own_pins})
                        if evaluate(function, assignment) != evaluate(function, other):
                            independent = False
                loads.append(independent)
            if loads.count(True) != 1:
                sys.exit(f"eco_load_enables: {flop}'s D gate {gate} ({master}) loads at select values {loads}")
            load_values.add(loads.index(True))
            # What D takes in a loading cycle: one data pin's net, as it is or complemented
            value = loads.index(True)
            taken = None
            for pin in data_pins:
                outcomes = set()
                for data in itertools.product((0, 1), repeat=len(data_pins)):
                    assignment = {p: value ^ roles[p][1] for p in select_pins}
                    assignment.update({p: 0 for p in own_pins})
                    assignment.update(dict(zip(data_pins, data)))
                    outcomes.add(evaluate(function, assignment) == bool(assignment[pin]))
                if outcomes == {True}:
                    taken = (pins[pin], 0)
                elif outcomes == {False}:
                    taken = (pins[pin], 1)
                if taken:
                    break
            loaded[flop] = taken
        if len(load_values) != 1:
            sys.exit(f"eco_load_enables: the registers of {name} disagree on the select's load value")
        load_value = load_values.pop()
        # A net that carries the select: the one driven nearest the canonical form, with its polarity
        # A net's value is the canonical signal's value XOR the net's parity, so it is 1 in a loading cycle where
        # load_value XOR parity is 1; such a net is preferred, since the gate then needs no inverter
        def high_to_load(net):
            return load_value ^ signals.canonical(net)[1]
        candidates = sorted((net for net in driver if signals.canonical(net)[0] == select),
                            key=lambda net: (-high_to_load(net), net))
        net = candidates[0]
        polarity = high_to_load(net)
        found[name] = (net, polarity, len(members))
        print(f"load enable: {name}, {len(members)} registers, net {net}, {'high' if polarity else 'low'} to load")

    # A complemented data net is replaced by a net that carries its complement already, where there is one
    complements = {}
    for flop, taken in loaded.items():
        if taken and taken[1]:
            key, parity = signals.canonical(taken[0])
            if taken[0] not in complements:
                others = sorted(net for net in driver if signals.canonical(net) == (key, parity ^ 1))
                complements[taken[0]] = others[0] if others else None
    with open(args.out, "w") as stream:
        stream.write(f"# Generated by scripts/eco_load_enables.py from {args.netlist}\n")
        for name, (net, polarity, count) in found.items():
            stream.write(f"set load_enables({name}) {{{net} {polarity} {count}}}\n")
        # Each register's data in a loading cycle: a net and whether it takes that net's complement; a register
        # whose D gate takes a function of several data nets is not listed and keeps its gate
        counts = [0, 0]
        for flop, taken in sorted(loaded.items()):
            if not taken:
                continue
            net, inverted = taken
            if inverted and complements.get(net):
                net, inverted = complements[net], 0
            counts[inverted] += 1
            stream.write(f"dict set load_data {{{flop}}} {{{net} {inverted}}}\n")
        print(f"load data: of {len(loaded)} registers, {counts[0]} take a net as it is, {counts[1]} its complement, "
              f"{len(loaded) - sum(counts)} a function of several nets")


if __name__ == "__main__":
    main()
