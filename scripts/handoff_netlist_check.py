#!/usr/bin/env python3
# Netlist and final-netlist simulation checks

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(),;.\[\]:{}=]")


def fail(check, message):
    print(f"FAIL {check}: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 22), b''):
            digest.update(block)
    return digest.hexdigest()


def name(token):
    return token[1:] if token.startswith('\\') else token


def parse(path):
    # Read a flat structural netlist into ports, nets, assignments and instances
    text = path.read_text()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'(?m)(^|\s)//.*$', ' ', text)
    tokens = TOKEN.findall(text)
    design = {'module': None, 'ports': {}, 'wires': set(), 'assigns': set(), 'instances': {}}
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(';', position)
        words = tokens[position:end]
        position = end + 1
        return words

    while position < len(tokens):
        word = tokens[position]
        if word == 'endmodule':
            position += 1
            continue
        words = statement()
        keyword = words[0]
        if keyword == 'module':
            design['module'] = name(words[1])
        elif keyword in ('input', 'output', 'inout', 'wire'):
            width = ''
            rest = words[1:]
            if rest and rest[0] == '[':
                close = rest.index(']')
                width = ''.join(rest[:close + 1])
                rest = rest[close + 1:]
            for item in rest:
                if item == ',':
                    continue
                if keyword == 'wire':
                    design['wires'].add((name(item), width))
                else:
                    design['ports'][name(item)] = (keyword, width)
        elif keyword == 'assign':
            design['assigns'].add(' '.join(name(word) for word in words[1:]))
        else:
            if len(words) < 3 or words[2] != '(':
                raise ValueError(f"cannot read the statement {' '.join(words[:8])}")
            cell, instance = name(words[0]), name(words[1])
            pins = {}
            index = 3
            while index < len(words) - 1:
                if words[index] == ',':
                    index += 1
                    continue
                if words[index] != '.':
                    raise ValueError(f"instance {instance} has a connection that is not by name")
                pin = name(words[index + 1])
                depth = 0
                expression = []
                index += 2
                while True:
                    token = words[index]
                    depth += (token == '(') - (token == ')')
                    if token != '(' or depth > 1:
                        expression.append(name(token))
                    index += 1
                    if depth == 0:
                        expression.pop()
                        break
                pins[pin] = ' '.join(expression)
            if instance in design['instances']:
                raise ValueError(f"instance {instance} appears twice")
            design['instances'][instance] = (cell, pins)
    if design['module'] is None:
        raise ValueError('no module')
    return design


def compare_netlists(args):
    check = 'netlist'
    for path in (args.netlist, args.reference):
        if not path.is_file():
            fail(check, f"{path} is missing")
    if args.report:
        judged_database(args.report, args.odb, check)
    if args.drop_masters is None and args.netlist.read_bytes() == args.reference.read_bytes():
        print(f"PASS {check}: {args.netlist} is byte for byte the netlist in {args.reference}")
        return
    print(f"{check}: comparing {args.netlist} with {args.reference} as netlists")
    try:
        ours = parse(args.netlist)
        theirs = parse(args.reference)
    except (ValueError, IndexError) as error:
        fail(check, f"cannot read a netlist: {error}")

    # Leave the reference's physical cells out
    if args.drop_masters is not None:
        if not args.drop_masters.is_file():
            fail(check, f"{args.drop_masters} is missing")
        masters = {line.split()[0] for line in args.drop_masters.read_text().splitlines()[1:] if line.strip()}
        if not masters:
            fail(check, f"{args.drop_masters} lists no master")
        dropped = [instance for instance, (cell, _) in theirs['instances'].items() if cell in masters]
        for instance in dropped:
            del theirs['instances'][instance]
        print(f"{check}: {len(dropped)} instances of {len(masters)} physical masters left out of {args.reference}")
    problems = []
    if ours['module'] != theirs['module']:
        problems.append(f"module {ours['module']} against {theirs['module']}")
    if ours['ports'] != theirs['ports']:
        problems.append(f"ports differ: {sorted(set(ours['ports'].items()) ^ set(theirs['ports'].items()))[:5]}")
    if ours['assigns'] != theirs['assigns']:
        problems.append(f"assignments differ: {sorted(ours['assigns'] ^ theirs['assigns'])[:5]}")
    only_ours = sorted(set(ours['instances']) - set(theirs['instances']))
    only_theirs = sorted(set(theirs['instances']) - set(ours['instances']))
    if only_ours:
        problems.append(f"{len(only_ours)} instances only in {args.netlist}, such as {only_ours[:3]}")
    if only_theirs:
        problems.append(f"{len(only_theirs)} instances only in {args.reference}, such as {only_theirs[:3]}")
    changed = 0
    for instance in sorted(set(ours['instances']) & set(theirs['instances'])):
        if ours['instances'][instance] != theirs['instances'][instance]:
            changed += 1
            if changed <= 5:
                cell, pins = ours['instances'][instance]
                other_cell, other_pins = theirs['instances'][instance]
                pins_differing = sorted(pin for pin in set(pins) | set(other_pins) if pins.get(pin) != other_pins.get(pin))
                problems.append(f"{instance} ({cell}) differs in connection {', '.join(pins_differing) or 'cell'}: "
                                f"{[pins.get(pin) for pin in pins_differing]} against {[other_pins.get(pin) for pin in pins_differing]}")
    if changed > 5:
        problems.append(f"{changed} instances differ in all")
    for problem in problems:
        print(f"FAIL {check}: {problem}")
    if problems:
        sys.exit(1)
    print(f"PASS {check}: {len(ours['instances'])} instances and {len(ours['ports'])} ports equal {args.reference}")


def judged_database(report_path, odb, check):
    # The report must have judged this very database
    if not report_path.is_file():
        fail(check, f"{report_path} is missing")
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        fail(check, f"{report_path} cannot be read: {error}")
    if odb is None or not odb.is_file():
        fail(check, f"the final database {odb} is missing")
    hashes = [value for key, value in report.get('inputs', {}).items() if key.endswith('.odb')]
    if not hashes:
        fail(check, f"{report_path} names no database among its inputs")
    ours = sha256(odb)
    if ours not in hashes:
        fail(check, f"{report_path} judged another database than {odb} ({ours[:12]})")
    return report


def read_gatesim(args):
    check = 'final-netlist-sims'
    report = judged_database(args.report, args.odb, check)
    gatesim = report.get('checks', {}).get('gatesim')
    if not gatesim:
        fail(check, f"{args.report} has no gatesim check, so the final netlist was not simulated")
    logs = args.report.parent / 'gatesim' / 'final'
    for run in args.runs:
        items = [item for item in gatesim.get('items', [])
                 if item.get('name') == f"final/{run}" or item.get('name', '').startswith(f"final/{run},")]
        if not items:
            fail(check, f"gatesim has no run {run} on the final netlist")
        for item in items:
            if item.get('status') != 'pass':
                fail(check, f"gatesim {item.get('name')}: {item.get('status')}, {item.get('text')}")
        # Show what the run did, from its own logs
        prefix = f"run.{run.replace(' ', ',').replace('+', '')}"
        run_logs = sorted(path for path in logs.glob(f"{prefix}*.log")
                          if path.name[len(prefix)] in '.,')
        if not run_logs:
            fail(check, f"no log of {run} in {logs}")
        for log in run_logs:
            lines = log.read_text(errors='replace').splitlines()
            if not any(line.startswith('BENCH PASS') for line in lines) or any('BENCH FAIL' in line for line in lines):
                fail(check, f"{log} does not end in BENCH PASS")
        steps = [line for line in run_logs[0].read_text(errors='replace').splitlines()
                 if re.match(r'^(tap|bist|BIST)\b', line)]
        for line in steps[:6]:
            print(f"{check}: {run}: {line}")
        print(f"{check}: {run} passes on the final netlist from {len(run_logs)} starts ({items[0]['text']})")
    print(f"PASS {check}: {', '.join(args.runs)} pass on the final netlist of this database in signoff's gatesim")


def read_scan_shift(args):
    check = 'final-netlist-sims'
    if not args.log.is_file():
        fail(check, f"{args.log} is missing; run make scan-shift")
    if not args.netlist.is_file():
        fail(check, f"{args.netlist} is missing")
    if args.log.stat().st_mtime < args.netlist.stat().st_mtime:
        fail(check, f"{args.log} is older than {args.netlist}; run make scan-shift")
    lines = args.log.read_text(errors='replace').splitlines()
    passed = [line for line in lines if re.match(r'^scan-shift: chain \d+ PASS', line)]
    verdict = [line for line in lines if line.startswith('SCAN-SHIFT PASS')]
    if len(passed) != 16 or not verdict:
        fail(check, f"{args.log} shows {len(passed)} of 16 chains passing")
    print(f"PASS {check}: {verdict[0]}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    netlist = commands.add_parser('netlist')
    netlist.add_argument('--netlist', type=Path, required=True)
    netlist.add_argument('--reference', type=Path, required=True)
    netlist.add_argument('--report', type=Path)
    netlist.add_argument('--odb', type=Path)
    netlist.add_argument('--drop-masters', type=Path, help='list of masters whose instances the reference may add')
    gatesim = commands.add_parser('gatesim')
    gatesim.add_argument('--report', type=Path, required=True)
    gatesim.add_argument('--odb', type=Path, required=True)
    gatesim.add_argument('--runs', nargs='+', required=True)
    scan = commands.add_parser('scan-shift')
    scan.add_argument('--log', type=Path, required=True)
    scan.add_argument('--netlist', type=Path, required=True)
    args = parser.parse_args()
    {'netlist': compare_netlists, 'gatesim': read_gatesim, 'scan-shift': read_scan_shift}[args.command](args)


if __name__ == '__main__':
    main()
