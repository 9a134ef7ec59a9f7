#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

CELL_LIBRARIES = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "empty.v",
]
MARGIN = 64
PEEKS = 8


def read_chains(path):
    """Chains of a chain list: (input port, output port, flop names) in file order."""
    chains = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            chains.append({"in": words[2], "out": words[3], "flops": [], "stated": int(words[4])})
        else:
            chains[-1]["flops"].append(words[0])
    for chain in chains:
        if len(chain["flops"]) != chain["stated"]:
            sys.exit(f"{path}: chain on {chain['in']} lists {len(chain['flops'])} flops, states {chain['stated']}")
    return chains


def bit_of(port):
    match = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", port)
    if not match:
        sys.exit(f"not a scan port: {port}")
    return int(match.group(1))


def flop_reference(prefix, name):
    """A listed flop's QN pin as a hierarchical reference, its name escaped."""
    return f"{prefix}\\{name.replace(chr(92), '')} .QN"


def expected_chains(arguments):
    """Each chain by its input bit: output bit, stages, inverting stages and the listed flops by position."""
    chains = {}
    for chain in read_chains(arguments.chains):
        stages = len(chain["flops"])
        flops = [(flop_reference("dut.", name), position, position + 1) for position, name in enumerate(chain["flops"])]
        chains[bit_of(chain["in"])] = {"out": bit_of(chain["out"]), "stages": stages, "inverting": stages,
                                       "path": chain["in"], "flops": flops}
    if arguments.slice_chains:
        for chain in read_chains(arguments.slice_chains):
            stages = len(chain["flops"])
            for slice_index in range(arguments.slices):
                offset = slice_index * arguments.slice_width
                bit = bit_of(chain["in"]) + offset
                if bit in chains:
                    sys.exit(f"FAIL scan_in[{bit}] is listed twice")
                # The port stages are plain flops, so they add length but keep the polarity
                prefix = f"dut.u_slice{slice_index}."
                flops = [(flop_reference(prefix, name), position + arguments.port_stages, position + 1)
                         for position, name in enumerate(chain["flops"])]
                chains[bit] = {"out": bit_of(chain["out"]) + offset, "stages": stages + 2 * arguments.port_stages,
                               "inverting": stages, "path": f"scan_in[{bit}] through u_slice{slice_index}",
                               "flops": flops}
    return chains


def write_peek(chains, work):
    with open(os.path.join(work, "scan_peek.svh"), "w") as stream:
        for bit in sorted(chains):
            references = ",\n      ".join(flop[0] for flop in chains[bit]["flops"])
            stream.write(f'$display("PEEK %0d %0d %b", cycle, {bit}, {{\n      {references}}});\n')


def port_width(netlist, top):
    """Width of scan_in on the top module of a netlist."""
    text = open(netlist).read()
    body = re.search(r"^module\s+" + top + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not body:
        sys.exit(f"FAIL no module {top} in {netlist}")
    match = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", body.group(1), re.M)
    if not match:
        sys.exit(f"FAIL {top} in {netlist} has no scan_in bus")
    return int(match.group(1)) + 1


def cover_ports(chains, width):
    """Every scan input starts exactly one chain and every scan output ends exactly one."""
    inputs = sorted(chains)
    outputs = sorted(chain["out"] for chain in chains.values())
    if inputs != list(range(width)) or outputs != list(range(width)):
        sys.exit(f"FAIL chain lists cover scan inputs {inputs} and outputs {outputs}, the design has {width}")


def prepare_netlists(netlists, work):
    """Copies for the simulator, with every threshold flavour on the kit's one set of cell models."""
    copies = []
    for netlist in netlists:
        text = open(netlist).read()
        text = re.sub(r"_ASAP7_75t_(?:L|SL)\b", "_ASAP7_75t_R", text)
        copy = os.path.join(work, os.path.basename(os.path.dirname(os.path.abspath(netlist))) + "_"
                            + os.path.basename(netlist))
        with open(copy, "w") as stream:
            stream.write(text)
        copies.append(copy)
    return copies


def simulate(arguments, chains, work):
    if "FLOW_HOME" not in os.environ:
        sys.exit("FAIL FLOW_HOME is not set, so the kit's cell models cannot be found")
    cells = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    netlists = prepare_netlists(arguments.netlist, work)
    write_peek(chains, work)
    width = len(chains)
    cycles = 2 * max(chain["stages"] for chain in chains.values()) + MARGIN
    command = shlex.split(arguments.simulator) + [
        "--timescale", "1ns/1ps", "--top", "scan_tb", "--threads", "1", "-nospecify",
        f"+define+SCAN_CHAINS={width}", "+define+SCAN_PEEK", f"+incdir+{work}",
        f"+cycles={cycles}", f"+seed={arguments.seed}"]
    if arguments.top_level:
        command.append("+define+SCAN_TOP_LEVEL")
    command += [arguments.bench] + netlists + arguments.model
    for library in CELL_LIBRARIES:
        command += ["-v", os.path.join(cells, library)]
    log = os.path.join(work, "shift.log")
    start = time.time()
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=os.getcwd()).returncode
    seconds = time.time() - start
    print(f"shift simulation: {cycles} cycles, {seconds:.1f} s, log in {log}")
    if status != 0:
        print(f"FAIL simulator exit {status}")
        os.system(f"tail -20 {log}")
        return None
    samples = []
    peeks = {}
    ended = False
    for line in open(log):
        words = line.split()
        if len(words) == 4 and words[0] == "SHIFT" and words[1].isdigit():
            samples.append((words[2][::-1], words[3][::-1]))
        elif len(words) == 4 and words[0] == "PEEK":
            peeks[int(words[1]), int(words[2])] = words[3]
        elif words[:2] == ["SHIFT", "END"]:
            ended = True
    if not ended or len(samples) != cycles or len(peeks) != PEEKS * len(chains):
        print(f"FAIL shift simulation ended after {len(samples)} of {cycles} cycles and {len(peeks)} chain reads")
        return None
    return samples, peeks


def follows(output, stream, delay, invert, start):
    """Whether the output from cycle start on is the input stream delayed by a number of stages, maybe inverted."""
    flip = {"0": "1", "1": "0"}
    for cycle in range(max(start, delay), len(output)):
        value = stream[cycle - delay]
        if output[cycle] != (flip[value] if invert else value):
            return False
    return True


def diagnose(output, streams):
    """The input, delay and polarity that the output follows over its last cycles, if any."""
    start = len(output) - MARGIN
    for bit, stream in sorted(streams.items()):
        for delay in range(start + 1):
            for invert in (False, True):
                if follows(output, stream, delay, invert, start):
                    return bit, delay, invert
    return None


def check(chains, samples):
    inputs = {bit: "".join(sample[0][bit] for sample in samples) for bit in chains}
    failures = 0
    for bit in sorted(chains):
        chain = chains[bit]
        output = "".join(sample[1][chain["out"]] for sample in samples)
        stages = chain["stages"]
        invert = chain["inverting"] % 2 == 1
        name = f"{chain['path']} -> scan_out[{chain['out']}]"
        settled = output[stages:]
        unknown = sum(1 for value in settled if value not in "01")
        if unknown == 0 and follows(output, inputs[bit], stages, invert, 0):
            print(f"pass  {name}: {stages} stages, {chain['inverting']} inverting, {len(settled)} bits compared")
            continue
        failures += 1
        mismatched = sum(1 for cycle in range(stages, len(output))
                         if output[cycle] not in "01" or (output[cycle] == inputs[bit][cycle - stages]) == invert)
        print(f"FAIL  {name}: {mismatched} of {len(settled)} bits differ ({unknown} unknown), "
              f"expected {stages} stages{' inverting' if invert else ''}")
        if unknown:
            continue
        found = diagnose(output, inputs)
        if found is None:
            print(f"      scan_out[{chain['out']}] follows no scan input: broken chain")
        else:
            source, delay, inverted = found
            print(f"      scan_out[{chain['out']}] follows scan_in[{source}] after {delay} stages"
                  f"{', inverted' if inverted else ''}")
    return failures


def check_order(chains, samples, peeks):
    """Each listed flop holds the input bit that its place in the list implies, in each read cycle."""
    failures = 0
    for bit in sorted(chains):
        chain = chains[bit]
        stream = "".join(sample[0][bit] for sample in samples)
        wrong = set()
        for cycle in sorted({cycle for cycle, _ in peeks}):
            for (reference, position, inverting), value in zip(chain["flops"], peeks[cycle, bit]):
                expected = stream[cycle - 1 - position]
                if inverting % 2:
                    expected = "1" if expected == "0" else "0"
                if value != expected:
                    wrong.add(reference)
        if wrong:
            failures += 1
            first = next(flop[0] for flop in chain["flops"] if flop[0] in wrong)
            print(f"FAIL  {chain['path']}: {len(wrong)} of {len(chain['flops'])} listed flops out of place, "
                  f"first {first}")
    if not failures:
        print(f"pass  order: every listed flop held the bit of its place in the chain list in {PEEKS} cycles")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--chains", required=True)
    parser.add_argument("--slice-chains")
    parser.add_argument("--slices", type=int, default=8)
    parser.add_argument("--slice-width", type=int, default=4)
    parser.add_argument("--port-stages", type=int, default=1)
    parser.add_argument("--top-level", action="store_true")
    parser.add_argument("--bench", default="tests/scan_tb.sv")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    for path in arguments.netlist + arguments.model + [arguments.chains, arguments.bench]:
        if not os.path.isfile(path):
            sys.exit(f"FAIL missing input {path}")
    os.makedirs(arguments.work, exist_ok=True)
    chains = expected_chains(arguments)
    cover_ports(chains, port_width(arguments.netlist[0], "spu_top" if arguments.top_level else "spu_slice"))
    result = simulate(arguments, chains, arguments.work)
    if result is None:
        print("SCAN FAIL")
        return 1
    samples, peeks = result
    failures = check(chains, samples) + check_order(chains, samples, peeks)
    total = sum(chain["stages"] for chain in chains.values())
    if failures:
        print(f"SCAN FAIL: {failures} of {len(chains)} chains")
        return 1
    print(f"SCAN PASS: {len(chains)} chains, {total} stages")
    return 0


if __name__ == "__main__":
    sys.exit(main())
