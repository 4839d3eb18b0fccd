"""Bad scan chain inputs for the self-tests."""

import argparse
import re
import sys


def read_chain(path, chain):
    with open(path) as handle:
        lines = handle.read().splitlines()
    rows = [i for i, line in enumerate(lines) if line.split("\t")[:1] == [str(chain)]]
    if len(rows) < 4:
        sys.exit(f"break_scan_chain: chain {chain} has {len(rows)} elements in {path}")
    return lines, rows


def swap(arguments):
    # Exchange two neighbouring flops, positions kept
    lines, rows = read_chain(arguments.chains, arguments.chain)
    first = next(i for i in rows[len(rows) // 2:] if lines[i].split("\t")[4] == "flop")
    second = first + 1
    if second not in rows or lines[second].split("\t")[4] != "flop":
        sys.exit("break_scan_chain: no two flops in a row to swap")
    a, b = lines[first].split("\t"), lines[second].split("\t")
    a[2:4], b[2:4] = b[2:4], a[2:4]
    lines[first], lines[second] = "\t".join(a), "\t".join(b)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"break_scan_chain: swapped {b[2]} and {a[2]} in chain {arguments.chain}")


def reconnect(arguments):
    # Feed one flop's SI from the element two places back, so the chain loses a bit
    lines, rows = read_chain(arguments.chains, arguments.chain)
    middle = len(rows) // 2
    target = lines[rows[middle]].split("\t")
    donor = lines[rows[middle - 1]].split("\t")
    if target[4] != "flop" or donor[4] != "flop":
        sys.exit("break_scan_chain: no two flops in a row to reconnect")
    with open(arguments.netlist) as handle:
        text = handle.read()

    def pin_net(instance, pin):
        # Find the net on a pin of an instance in the netlist
        name = instance.replace("\\", "")
        start = text.find(" \\" + name + " ") if not re.fullmatch(r"\w+", name) else text.find(" " + name + " (")
        if start < 0:
            sys.exit(f"break_scan_chain: {name} is not in {arguments.netlist}")
        end = text.index(";", start)
        found = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
        if not found:
            sys.exit(f"break_scan_chain: {name} has no {pin} in {arguments.netlist}")
        return start, end, found

    _, _, donor_si = pin_net(donor[2], "SI")
    start, end, target_si = pin_net(target[2], "SI")
    cell = text[start:end]
    cell = cell[:target_si.start(1)] + donor_si.group(1) + cell[target_si.end(1):]
    with open(arguments.output, "w") as handle:
        handle.write(text[:start] + cell + text[end:])
    print(f"break_scan_chain: {target[2]} SI moved from {target_si.group(1)} to {donor_si.group(1)}")


parser = argparse.ArgumentParser(description=__doc__)
commands = parser.add_subparsers(required=True)
command = commands.add_parser("swap")
command.add_argument("chains")
command.add_argument("output")
command.set_defaults(run=swap)
command = commands.add_parser("reconnect")
command.add_argument("chains")
command.add_argument("netlist")
command.add_argument("output")
command.set_defaults(run=reconnect)
parser.add_argument("--chain", type=int, default=5)
arguments = parser.parse_args()
arguments.run(arguments)
