#!/usr/bin/env python3
# Hand-off mode constraints

import argparse
import re
import sys
from pathlib import Path

SOURCE = re.compile(r'^\s*source\s+(\S+)\s*$')
ARRIVAL = re.compile(r'^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$')
MEASURED = re.compile(r'\b(at_mean_arrival|mean_clock_arrival)\b')
SCRIPT_DIR = re.compile(r'^\s*set\s+sdc_dir\s+\[file dirname \[info script\]\]\s*$')


def fail(message):
    print(f"FAIL sdc: {message}")
    sys.exit(1)


def read_arrivals(path):
    # Read lines 'VARIABLE CLOCK PIN' written by flow/handoff_views.tcl
    arrivals = {}
    if not path.is_file():
        fail(f"{path} is missing")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith('#'):
            continue
        fields = line.split('\t')
        if len(fields) != 3 or not all(fields):
            fail(f"{path} line {number} is not 'variable clock pin': {line}")
        arrivals[fields[0]] = (fields[1], fields[2])
    if not arrivals:
        fail(f"{path} names no clock arrival")
    return arrivals


def inline(path, constraints, arrivals, used, depth=0):
    # Copy one file, with each project file that it sources in its place
    if depth > 8:
        fail(f"sources nest deeper than 8 files at {path}")
    if not path.is_file():
        fail(f"{path} is missing")
    lines = []
    text = path.read_text().splitlines()
    if depth > 0 and text and text[0].startswith('#'):
        lines.append('')
    for number, line in enumerate(text, 1):
        where = f"{path.name} line {number}"
        if SCRIPT_DIR.match(line):
            continue
        source = SOURCE.match(line)
        if source:
            target = source.group(1)
            if target == '/opt/signoff/sdc.tcl':
                lines.append('set_propagated_clock [all_clocks]')
                continue
            if not target.startswith('$sdc_dir/'):
                fail(f"{where} sources {target}, which is not a file of the constraints folder")
            lines.extend(inline(constraints / target[len('$sdc_dir/'):], constraints, arrivals, used, depth + 1))
            continue
        arrival = ARRIVAL.match(line)
        if arrival:
            variable, clock = arrival.groups()
            if variable not in arrivals:
                fail(f"{where} asks for {variable}, which the arrival session did not record")
            recorded_clock, pin = arrivals[variable]
            if recorded_clock != clock:
                fail(f"{where} sets {variable} from {clock}, recorded for {recorded_clock}")
            lines.append(f"set {variable} [list -clock {clock} -reference_pin [get_pins {{{pin}}}]]")
            used.add(variable)
            continue
        if MEASURED.search(line):
            fail(f"{where} measures the clock in a form that cannot be resolved: {line.strip()}")
        if 'info script' in line:
            fail(f"{where} depends on the file's own path: {line.strip()}")
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--constraints', type=Path, required=True)
    parser.add_argument('--mode', required=True)
    parser.add_argument('--arrivals', type=Path, required=True)
    parser.add_argument('--output', type=Path, required=True)
    parser.add_argument('--boundary', type=Path, help='also write a copy without set_driving_cell')
    args = parser.parse_args()

    # Resolve the includes and the measured arrivals
    arrivals = read_arrivals(args.arrivals)
    used = set()
    body = inline(args.constraints / f"{args.mode}.sdc", args.constraints, arrivals, used)
    unused = sorted(set(arrivals) - used)
    if unused:
        fail(f"the {args.mode} constraints never use the recorded {', '.join(unused)}")
    if not any(line.startswith('set_propagated_clock') for line in body):
        fail(f"the {args.mode} constraints never measure the clock tree, so their clocks would stay ideal")

    # Replace the first file's title by the mode's
    while body and (body[0].startswith('#') or not body[0].strip()):
        body.pop(0)
    header = [f"# Pupil tracker {args.mode} mode constraints", '',
              '# The reference pins are the register clock pins nearest the mean clock arrival of this layout',
              '# at the SS, TT and FF corners together.']
    text = '\n'.join(header + [''] + body).rstrip() + '\n'
    text = re.sub(r'\n{3,}', '\n\n', text)
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"sdc: {args.mode} written to {args.output}, {len(text.splitlines())} lines")

    # Write the copy that timing models are made from
    if args.boundary:
        kept = [line for line in text.splitlines() if not re.match(r'^\s*set_driving_cell\b', line)]
        if len(kept) == len(text.splitlines()):
            fail(f"the {args.mode} constraints set no driving cell, so the stripped copy is not what was expected")
        args.boundary.write_text('\n'.join(kept) + '\n')
        print(f"sdc: {args.mode} without set_driving_cell written to {args.boundary}")


if __name__ == '__main__':
    main()
