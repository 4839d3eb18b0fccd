#!/usr/bin/env python3
# Model against flat port timing

import argparse
import sys
from pathlib import Path

COLUMNS = ['port', 'direction', 'setup_ps', 'setup_bound', 'hold_ps', 'hold_bound']


def read(path, label):
    if not path.is_file():
        print(f"FAIL {label}: {path} is missing")
        sys.exit(1)
    lines = path.read_text().splitlines()
    if not lines or lines[0].split('\t') != COLUMNS:
        print(f"FAIL {label}: {path} does not begin with the header {' '.join(COLUMNS)}")
        sys.exit(1)
    ports = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        if len(fields) != len(COLUMNS) or fields[3] not in ('0', '1') or fields[5] not in ('0', '1'):
            print(f"FAIL {label}: {path} line {number} cannot be read: {line}")
            sys.exit(1)
        try:
            values = [None if fields[index] == '-' else float(fields[index]) for index in (2, 4)]
        except ValueError:
            print(f"FAIL {label}: {path} line {number} has a slack that is not a number: {line}")
            sys.exit(1)
        ports[fields[0]] = {'direction': fields[1], 'setup': values[0], 'setup_bound': fields[3] == '1',
                            'hold': values[1], 'hold_bound': fields[5] == '1'}
    if not ports:
        print(f"FAIL {label}: {path} lists no port")
        sys.exit(1)
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--flat', type=Path, required=True)
    parser.add_argument('--model', type=Path, required=True)
    parser.add_argument('--label', required=True)
    parser.add_argument('--margin-ps', type=float, required=True)
    parser.add_argument('--summary', type=Path, help='write the spread of each port group here')
    args = parser.parse_args()
    label = f"model {args.label}"
    flat = read(args.flat, label)
    model = read(args.model, label)

    # Both sides must time the same ports
    missing = sorted(set(flat) ^ set(model))
    if missing:
        print(f"FAIL {label}: {len(missing)} ports are timed on one side only, such as {' '.join(missing[:5])}")
        sys.exit(1)

    failures = []
    bounded = set()
    compared = 0
    largest = (0.0, '')
    groups = {}
    for port in sorted(flat):
        for check in ('setup', 'hold'):
            flat_slack = flat[port][check]
            model_slack = model[port][check]
            if flat[port][f"{check}_bound"] or model[port][f"{check}_bound"]:
                bounded.add(f"{port} ({check})")
                continue
            if flat_slack is None and model_slack is None:
                continue
            if flat_slack is None or model_slack is None:
                failures.append((float('inf'), f"{port} {check} is timed only in the "
                                               f"{'model' if flat_slack is None else 'flat layout'}"))
                continue
            difference = model_slack - flat_slack
            compared += 1
            group = groups.setdefault((port.split('[')[0], flat[port]['direction'], check), [])
            group.append(difference)
            if abs(difference) > abs(largest[0]):
                largest = (difference, f"{port} {check}")
            if abs(difference) > args.margin_ps:
                failures.append((abs(difference), f"{port} {check} slack {model_slack:.1f} ps in the model, "
                                                  f"{flat_slack:.1f} ps flat ({difference:+.1f} ps)"))

    # Report the spread of each port group, then the verdict
    for (group, direction, check), differences in sorted(groups.items()):
        print(f"{label}: {group} ({direction}) {check} {min(differences):+.1f} to {max(differences):+.1f} ps "
              f"over {len(differences)} ports")
    if args.summary:
        with open(args.summary, 'w') as out:
            out.write('ports\tdirection\tcheck\tcount\tlowest_ps\thighest_ps\n')
            for (group, direction, check), differences in sorted(groups.items()):
                out.write(f"{group}\t{direction}\t{check}\t{len(differences)}\t{min(differences):.1f}\t{max(differences):.1f}\n")
    if bounded:
        shown = sorted(bounded)
        print(f"{label}: {len(shown)} port checks end in a max_delay bound and are not compared: "
              f"{' '.join(shown[:8])}{' ...' if len(shown) > 8 else ''}")
    for _, failure in sorted(failures, key=lambda entry: -entry[0])[:20]:
        print(f"FAIL {label}: {failure}")
    if failures:
        print(f"FAIL {label}: {len(failures)} port checks differ by more than {args.margin_ps:g} ps or are timed "
              f"on one side only, of {compared} compared")
        sys.exit(1)
    if compared == 0:
        print(f"FAIL {label}: no port check to compare")
        sys.exit(1)
    print(f"PASS {label}: {compared} port checks within {args.margin_ps:g} ps, "
          f"largest difference {largest[0]:+.1f} ps at {largest[1]}")


if __name__ == '__main__':
    main()
