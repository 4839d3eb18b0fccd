#!/usr/bin/env python3
"""Add to a timing model's input check arcs the slack that the block's derates take.

OpenSTA's write_timing_model leaves set_timing_derate out of every arc. The
model session (flow/handoff_views.tcl) measures, for each data input, the
worst setup and hold slack with the mode's derates and without them; the
difference is what the model lacks. This script adds it to every value of the
input's setup_* and hold_* constraint tables, so that the top sees the same
requirement as flat timing with the derates. Clock-to-output arcs are left as
written, since the top derates them like any cell's arcs.

Fails on a time unit other than 1ps, an input of the deltas file that the
model does not have, a delta that is not a number or '-', and a model without
any check arc to change.
"""

import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\(\s*"?([^")]+?)"?\s*\)\s*\{')
TIMING = re.compile(r'^\s*timing\(\s*\)\s*\{')
TYPE = re.compile(r'^\s*timing_type\s*:\s*"?(\w+)"?\s*;')
CONSTRAINT = re.compile(r'^\s*(rise|fall)_constraint\s*\(')
NUMBER = re.compile(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?')


def fail(message):
    print(f"handoff-model-derate: FAIL {message}")
    sys.exit(1)


def read_deltas(path):
    deltas = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["port", "setup_ps", "hold_ps"]:
            fail(f"{path}: header {header}, not port setup_ps hold_ps")
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3:
                fail(f"{path} line {number}: {line.strip()!r}")
            values = []
            for field in fields[1:]:
                if field == "-":
                    values.append(None)
                    continue
                try:
                    values.append(float(field))
                except ValueError:
                    fail(f"{path} line {number}: {field!r} is not a number")
            deltas[fields[0]] = {"setup": values[0], "hold": values[1]}
    if not deltas:
        fail(f"{path} lists no input")
    return deltas


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--raw", required=True, help="model as write_timing_model wrote it")
    parser.add_argument("--deltas", required=True, help="port, setup_ps, hold_ps from the model session")
    parser.add_argument("--output", required=True, help="model with the derates added")
    args = parser.parse_args()

    deltas = read_deltas(args.deltas)
    with open(args.raw) as handle:
        lines = handle.read().split("\n")
    if not any(re.search(r'time_unit\s*:\s*"1ps"', line) for line in lines[:200]):
        fail(f"{args.raw}: time_unit is not 1ps")

    pins_seen = set()
    changed = {"setup": 0, "hold": 0}
    ports_changed = set()
    pin = pin_depth = timing_depth = timing_type = None
    in_table = in_values = False
    depth = 0
    out = []
    for line in lines:
        match = PIN.match(line)
        if match:
            pin, pin_depth = match.group(1), depth
            pins_seen.add(pin)
        elif pin is not None and TIMING.match(line):
            timing_depth, timing_type = depth, None
        elif timing_depth is not None:
            match = TYPE.match(line)
            if match:
                timing_type = match.group(1)
            if CONSTRAINT.match(line):
                in_table = True
        kind = timing_type.split("_")[0] if timing_type and timing_type.split("_")[0] in ("setup", "hold") else None
        delta = deltas.get(pin, {}).get(kind) if kind else None
        if in_table and "values(" in line:
            in_values = True
            if delta is not None:
                changed[kind] += 1
                ports_changed.add(pin)
        if in_values and delta is not None:
            head, mark, rest = line.partition("values(")
            body = rest if mark else line
            body = re.sub(r'"([^"]*)"', lambda m: '"' + NUMBER.sub(
                lambda n: f"{float(n.group(0)) + delta:.5f}", m.group(1)) + '"', body)
            line = head + mark + body if mark else body
        if in_values and ");" in line:
            in_values = False
        out.append(line)
        depth += line.count("{") - line.count("}")
        if in_table and not in_values and "}" in line:
            in_table = False
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = timing_type = None
            in_table = in_values = False
        if pin_depth is not None and depth <= pin_depth:
            pin = pin_depth = None

    missing = sorted(name for name in deltas if name not in pins_seen)
    if missing:
        fail(f"{len(missing)} inputs of {args.deltas} are not in {args.raw}, first {missing[0]}")
    if not ports_changed:
        fail(f"no setup or hold arc of {args.raw} was changed")
    untouched = sorted(name for name, value in deltas.items()
                       if (value["setup"] is not None or value["hold"] is not None) and name not in ports_changed)
    with open(args.output, "w") as handle:
        handle.write("\n".join(out))
    spread = [value[kind] for value in deltas.values() for kind in ("setup", "hold") if value[kind] is not None]
    print(f"handoff-model-derate: {len(ports_changed)} inputs, {changed['setup']} setup and {changed['hold']} hold tables "
          f"shifted by {min(spread):.1f} to {max(spread):.1f} ps; {len(untouched)} inputs with a delta and no check arc"
          + (f" (first {untouched[0]})" if untouched else "") + f"; written to {args.output}")


if __name__ == "__main__":
    main()
