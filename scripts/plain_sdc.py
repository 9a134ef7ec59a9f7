#!/usr/bin/env python3
import argparse
import re
import sys

SECTIONS = [
    ("CLOCKS", ["create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
                "set_clock_transition", "set_propagated_clock"]),
    ("TEST CONTROLS", ["set_case_analysis", "set_logic_zero", "set_logic_one"]),
    ("DRIVERS AND LOADS", ["set_driving_cell", "set_drive", "set_input_transition", "set_load"]),
    ("ON-CHIP VARIATION", ["set_timing_derate"]),
    ("PORT BUDGETS", ["set_input_delay", "set_output_delay"]),
    ("CLOCK CROSSINGS", ["set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
                         "set_clock_groups"]),
]
NUMBER = re.compile(r"-?\d+\.\d+")
WIDTH = 110


def words_of(text):
    """Splits one command into Tcl words, keeping braced and bracketed groups whole."""
    words = []
    at = 0
    while at < len(text):
        if text[at].isspace():
            at += 1
            continue
        start = at
        depth = 0
        while at < len(text) and (depth or not text[at].isspace()):
            if text[at] in "{[":
                depth += 1
            elif text[at] in "}]":
                depth -= 1
            at += 1
        words.append(text[start:at])
    return words


def commands_of(text):
    joined = re.sub(r"\\\n\s*", " ", text)
    for line in joined.splitlines():
        line = line.strip()
        if line and not line.startswith("#") and not line.startswith("current_design"):
            yield words_of(line)


def plain_number(word):
    if not NUMBER.fullmatch(word):
        return word
    return f"{float(word):.6f}".rstrip("0").rstrip(".")


def plain_words(words):
    """Drops what only restates a default or names one corner's library, and tidies numbers and objects."""
    command = words[0]
    kept = []
    at = 1
    while at < len(words):
        word = words[at]
        if command == "set_driving_cell" and word == "-library":
            at += 2
            continue
        if command == "set_driving_cell" and word in ("-input_transition_rise", "-input_transition_fall") \
                and float(words[at + 1]) == 0:
            at += 2
            continue
        word = plain_number(word)
        match = re.fullmatch(r"\[get_clocks \{(\S+)\}\]", word)
        if match:
            word = f"[get_clocks {match.group(1)}]"
        match = re.fullmatch(r"\{(\w+)\}", word)
        if match and words[at - 1] == "-pin":
            word = match.group(1)
        kept.append(word)
        at += 1
    return [command] + kept


def port_names(word):
    match = re.fullmatch(r"\[get_ports \{([^}]*)\}\]", word) or re.fullmatch(r"\[get_ports (\S+)\]", word)
    return match.group(1).split() if match else None


def netlist_buses(path):
    """Width of every bus port of the netlist's module."""
    buses = {}
    with open(path) as stream:
        for line in stream:
            if re.match(r"\s*(wire|endmodule)\b", line):
                break
            match = re.match(r"\s*(input|output|inout)\s+\[(\d+):(\d+)\]\s*(\S+)\s*;", line)
            if match:
                high, low = int(match.group(2)), int(match.group(3))
                buses[match.group(4)] = set(range(min(low, high), max(low, high) + 1))
    return buses


def expand(names, buses):
    ports = []
    for name in names:
        match = re.fullmatch(r"(.+)\[\*\]", name)
        if match and match.group(1) in buses:
            ports.extend(f"{match.group(1)}[{bit}]" for bit in sorted(buses[match.group(1)]))
        else:
            ports.append(name)
    return ports


def atoms(commands, buses):
    """One record for each command and port, so that two files can be compared whatever their grouping."""
    found = set()
    for words in commands:
        words = plain_words(words)
        ports = port_names(words[-1])
        if ports is None:
            found.add(tuple(words))
            continue
        for port in expand(ports, buses):
            found.add(tuple(words[:-1]) + (port,))
    return found


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def compact(ports, buses):
    """Whole buses become name[*]; the rest stay bit by bit, in natural order."""
    bits = {}
    scalars = []
    for port in ports:
        match = re.fullmatch(r"(.+)\[(\d+)\]", port)
        if match and match.group(1) in buses:
            bits.setdefault(match.group(1), set()).add(int(match.group(2)))
        else:
            scalars.append(port)
    names = list(scalars)
    for bus, indices in bits.items():
        if indices == buses[bus]:
            names.append(f"{bus}[*]")
        else:
            names.extend(f"{bus}[{index}]" for index in indices)
    return sorted(names, key=natural)


def wrapped(words, names):
    """The command, a budget's reference on a line of its own, and the ports filled to the width."""
    lines = []
    if "-reference_pin" in words:
        at = words.index("-reference_pin")
        lines.append(" ".join(words[:at] + words[at + 2:]) + " \\")
        lines.append(f"    -reference_pin {words[at + 1]} \\")
        line = "    [get_ports {"
    else:
        line = " ".join(words) + " [get_ports {"
    for name in names:
        if len(line) + len(name) + 3 > WIDTH:
            lines.append(line.rstrip() + " \\")
            line = "    "
        line += name + " "
    lines.append(line.rstrip() + "}]")
    return "\n".join(lines)


def option(words, name):
    return words[words.index(name) + 1] if name in words else ""


def budget_order(item):
    words, names = item
    direction = 0 if words[0] == "set_input_delay" else 1
    side = 0 if "-max" in words else 1
    return (direction, side, natural(names[0]))


def plain_sdc(commands, buses, source, corners):
    groups = {}
    singles = []
    order = {}
    for words in commands:
        words = plain_words(words)
        ports = port_names(words[-1])
        order.setdefault(tuple(words if ports is None else words[:-1]), len(order))
        if ports is None:
            if words not in singles:
                singles.append(words)
            continue
        groups.setdefault(tuple(words[:-1]), set()).update(ports)

    lines = [f"# Written by make handoff from {source}.",
             f"# Port budgets count from the register nearest the mean clock arrival at {corners}."]
    placed = set()
    for title, members in SECTIONS:
        entries = [(list(key), compact(ports, buses)) for key, ports in groups.items() if key[0] in members]
        others = [words for words in singles if words[0] in members]
        if not entries and not others:
            continue
        lines += ["", f"# {title}"]
        placed.update(members)
        if title != "PORT BUDGETS":
            texts = [(members.index(words[0]), order[tuple(words)], " ".join(words)) for words in others]
            texts += [(members.index(words[0]), order[tuple(words)], wrapped(words, names))
                      for words, names in entries]
            lines += [text for _, _, text in sorted(texts)]
            continue
        # budgets by clock and reference register
        references = {}
        for words, names in entries:
            references.setdefault((option(words, "-clock"), option(words, "-reference_pin")), []).append((words, names))
        for (clock, pin), items in sorted(references.items()):
            label = clock.replace("[get_clocks ", "").rstrip("]")
            reference = re.sub(r"^\[get_pins \{(.*)\}\]$", r"\1", pin)
            lines.append(f"# {label}" + (f", counted from the clock arrival at {reference}" if reference else ""))
            lines += [wrapped(words, names) for words, names in sorted(items, key=budget_order)]
    rest = [words for words in singles if words[0] not in placed] + \
           [list(key) + [port] for key, ports in groups.items() if key[0] not in placed for port in sorted(ports)]
    if rest:
        lines += ["", "# OTHER"] + [" ".join(words) for words in rest]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Rewrite the constraints that the timer wrote as a plain SDC, "
                                     "grouped by clock and interface.")
    parser.add_argument("written", help="SDC as the timer wrote it")
    parser.add_argument("netlist", help="netlist whose module declares the ports")
    parser.add_argument("out", help="plain SDC to write")
    parser.add_argument("--source", required=True, help="the project's SDC that the timer read")
    parser.add_argument("--corners", required=True, help="the corner or corners whose clock arrival the budgets count from")
    arguments = parser.parse_args()

    with open(arguments.written) as stream:
        written = list(commands_of(stream.read()))
    buses = netlist_buses(arguments.netlist)
    text = plain_sdc(written, buses, arguments.source, arguments.corners)

    # The grouped file must hold exactly what the timer wrote, command by command and port by port
    before = atoms(written, buses)
    after = atoms(commands_of(text), buses)
    if before != after:
        for record in sorted(before - after)[:10]:
            print("plain sdc: lost " + " ".join(record))
        for record in sorted(after - before)[:10]:
            print("plain sdc: added " + " ".join(record))
        sys.exit(1)
    with open(arguments.out, "w") as stream:
        stream.write(text)
    print(f"plain sdc: {arguments.out}, {len(before)} constraints in {text.count(chr(10))} lines")


if __name__ == "__main__":
    main()
