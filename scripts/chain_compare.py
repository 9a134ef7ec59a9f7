#!/usr/bin/env python3
import argparse
import re
import sys

HEADER = re.compile(r"chain (\d+) (\S+) (\S+) (\d+)(?: (\S+))?$")


def read_chains(path):
    chains = {}
    chain = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        header = HEADER.match(line)
        if header:
            _, scan_in, scan_out, count, clock = header.groups()
            if scan_in in chains:
                sys.exit(f"chain compare: {path}:{number}: a second chain from {scan_in}")
            chain = chains[scan_in] = {"out": scan_out, "clock": clock or "-", "count": int(count), "flops": []}
        elif chain is not None and re.fullmatch(r"  \S+", line):
            chain["flops"].append(line.strip())
        else:
            sys.exit(f"chain compare: {path}:{number}: cannot read the line {line!r}")
    if not chains:
        sys.exit(f"chain compare: {path} holds no chain")
    for scan_in, chain in chains.items():
        if len(chain["flops"]) != chain["count"]:
            sys.exit(f"chain compare: {path}: the chain from {scan_in} lists {len(chain['flops'])} flops, its header {chain['count']}")
    return chains


# The register behind a flop, without the cell type that synthesis adds to its name
def register(flop):
    return re.sub(r"\$_\w+_$", "", flop)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# Flops of one register, listed once with their count
def groups(names):
    counts = {}
    for name in names:
        base = re.sub(r"\\\[\d+\\\]$", "", name)
        counts[base] = counts.get(base, 0) + 1
    return sorted(counts.items())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("new")
    parser.add_argument("old")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    new, old = read_chains(args.new), read_chains(args.old)
    faults = []

    # PORTS AND CLOCKS
    for scan_in in sorted(set(new) | set(old), key=natural):
        if scan_in not in new or scan_in not in old:
            faults.append(f"chain from {scan_in}: {'missing' if scan_in not in new else 'not in the earlier order'}")
        elif (new[scan_in]["out"], new[scan_in]["clock"]) != (old[scan_in]["out"], old[scan_in]["clock"]):
            faults.append(f"chain from {scan_in}: to {new[scan_in]['out']} on {new[scan_in]['clock']}, "
                          f"earlier to {old[scan_in]['out']} on {old[scan_in]['clock']}")

    # ORDER
    chain_of = {register(flop): scan_in for scan_in, chain in old.items() for flop in chain["flops"]}
    rows = []
    changed = 0
    for scan_in in sorted(set(new) & set(old), key=natural):
        flops = [register(flop) for flop in new[scan_in]["flops"]]
        earlier = [register(flop) for flop in old[scan_in]["flops"]]
        same = sum(1 for flop, other in zip(flops, earlier) if flop == other)
        moved = sum(1 for flop in flops if chain_of.get(flop, scan_in) != scan_in)
        added = sum(1 for flop in flops if flop not in chain_of)
        changed += flops != earlier
        clock = f" ({new[scan_in]['clock']})" if new[scan_in]["clock"] != "-" else ""
        rows.append(f"  {scan_in} to {new[scan_in]['out']}{clock}: {len(flops)} flops, earlier {len(earlier)}; "
                    f"{same} in the same place, {moved} from other chains, {added} not in the earlier order"
                    + ("" if flops != earlier else "; order unchanged"))
    registers = {register(flop) for chain in new.values() for flop in chain["flops"]}
    removed = sorted(set(chain_of) - registers)
    added = sorted(registers - set(chain_of))

    lines = [f"{args.new} against {args.old}: {len(new)} chains, {sum(len(chain['flops']) for chain in new.values())} flops, "
             f"earlier {sum(len(chain['flops']) for chain in old.values())}; order changed in {changed} of {len(rows)} chains"]
    lines.extend(rows)
    for names, where in ((added, "not in the earlier order"), (removed, "not in this order")):
        for name, count in groups(names):
            lines.append(f"  {where}: {name}" + (f" ({count} flops)" if count > 1 else ""))
    lines.extend(f"  FAIL {fault}" for fault in faults)
    with open(args.report, "a") as stream:
        for line in lines:
            print(line)
            stream.write(line + "\n")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
