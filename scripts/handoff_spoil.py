#!/usr/bin/env python3
# Bad inputs for the hand-off self-tests

import argparse
import json
import re
import sys
from pathlib import Path


def stop(message):
    print(f"spoil: {message}")
    sys.exit(1)


def lef(args):
    # Move one west pin to the east edge
    text = args.input.read_text()
    size = re.search(r'\n  SIZE (\S+) BY (\S+) ;', text)
    pin = re.search(r'(\n  PIN ' + re.escape(args.pin) + r'\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;)', text, re.S)
    if not size or not pin:
        stop(f"no size or no pin {args.pin} in {args.input}")
    width = float(size.group(1))
    x0, y0, x1, y1 = (float(value) for value in pin.group(2, 3, 4, 5))
    moved = f"{width - (x1 - x0):.3f} {y0:.3f} {width:.3f} {y1:.3f}"
    text = text[:pin.start(2)] + moved + text[pin.end(5):]
    args.output.write_text(text)
    print(f"spoil: {args.pin} moved to {moved} in {args.output}")


def lib(args):
    # Add a delay to every table of one output pin's arcs
    text = args.input.read_text()
    start = text.find(f'pin("{args.pin}")')
    if start < 0:
        stop(f"no pin {args.pin} in {args.input}")
    end = text.find('\n    pin(', start + 1)
    end = len(text) if end < 0 else end
    block = text[start:end]

    def shifted(match):
        numbers = [f"{float(value) + args.add_ps:.5f}" for value in match.group(2).split(',')]
        return match.group(1) + ', '.join(numbers) + match.group(3)

    changed, count = re.subn(r'((?:cell_rise|cell_fall)\([^)]*\)\s*\{\s*(?:index_1\([^)]*\);\s*)*values\(")([^"]*)("\))',
                             shifted, block)
    if count == 0:
        stop(f"pin {args.pin} has no delay table in {args.input}")
    args.output.write_text(text[:start] + changed + text[end:])
    print(f"spoil: {count} delay tables of {args.pin} raised by {args.add_ps} ps in {args.output}")


def netlist(args):
    # Swap the nets of the first two D pins
    lines = args.input.read_text().splitlines(keepends=True)
    found = [index for index, line in enumerate(lines) if re.search(r'\.D\(\S+\)', line)][:2]
    if len(found) < 2:
        stop(f"{args.input} has no two D pins to swap")
    first, second = (re.search(r'\.D\((\S+?)\)', lines[index]).group(1) for index in found)
    lines[found[0]] = lines[found[0]].replace(f".D({first})", f".D({second})")
    lines[found[1]] = lines[found[1]].replace(f".D({second})", f".D({first})")
    args.output.write_text(''.join(lines))
    print(f"spoil: swapped {first} and {second} in {args.output}")


def report(args):
    # Fail one gatesim run, or make the report judge another database
    data = json.loads(args.input.read_text())
    if args.fail_run:
        items = [item for item in data['checks']['gatesim']['items'] if item['name'] == f"final/{args.fail_run}"]
        if not items:
            stop(f"no gatesim run final/{args.fail_run} in {args.input}")
        items[0]['status'] = 'fail'
        items[0]['text'] = 'fails from seed2'
    if args.other_database:
        keys = [key for key in data['inputs'] if key.endswith('.odb')]
        if not keys:
            stop(f"no database among the inputs of {args.input}")
        for key in keys:
            data['inputs'][key] = '0' * 64
    args.output.write_text(json.dumps(data))
    print(f"spoil: report written to {args.output}")


def chains(args):
    # Fail one chain in a scan shift log
    text = args.input.read_text()
    text, count = re.subn(r'(?m)^scan-shift: chain 5 PASS', 'scan-shift: chain 5 FAIL', text)
    text = re.sub(r'(?m)^SCAN-SHIFT PASS.*$', 'SCAN-SHIFT FAIL: chain 5', text)
    if count == 0:
        stop(f"no pass of chain 5 in {args.input}")
    args.output.write_text(text)
    print(f"spoil: chain 5 failed in {args.output}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    for name in ('lef', 'lib', 'netlist', 'report', 'chains'):
        command = commands.add_parser(name)
        command.add_argument('--input', type=Path, required=True)
        command.add_argument('--output', type=Path, required=True)
        if name in ('lef', 'lib'):
            command.add_argument('--pin', required=True)
        if name == 'lib':
            command.add_argument('--add-ps', type=float, required=True)
        if name == 'report':
            command.add_argument('--fail-run')
            command.add_argument('--other-database', action='store_true')
    args = parser.parse_args()
    if not args.input.is_file():
        stop(f"{args.input} is missing")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    globals()[args.command](args)


if __name__ == '__main__':
    main()
