#!/usr/bin/env python3
"""Add to a timing model's input check arcs the slack that the block's derates take.

OpenSTA's write_timing_model leaves set_timing_derate out of every arc. The
model session (flow/handoff_views.tcl) measures, for each data input, the
worst setup and hold slack with the mode's derates and without them; the
difference is what the model lacks. This script adds it to every value of the
input's setup_* and hold_* constraint tables, so that the top sees the same
requirement as flat timing with the derates. Clock-to-output arcs are left as
written, since the top derates them like any cell's arcs.

A Liberty arc has one delay, and write_timing_model takes each output's
from its slowest path. With --outputs and --early, the script also writes an
early view for the top's min analysis (read_liberty -min): the same model,
with each output's clock-to-output delay tables lowered by the difference
between its latest and earliest arrival without derates, a rise and a fall
each, as the model session measured them.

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
DELAY = re.compile(r'^\s*cell_(rise|fall)\s*\(')
LIBRARY = re.compile(r'^(\s*library\s*\(\s*"?)([^")]+)("?\s*\).*)$')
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


def read_outputs(path):
    """{port: {"rise": spread, "fall": spread}} from late and early arrivals of each edge."""
    spread = {}
    columns = ["port", "late_rise_ps", "early_rise_ps", "late_fall_ps", "early_fall_ps"]
    with open(path) as handle:
        header = handle.readline().split()
        if header != columns:
            fail(f"{path}: header {header}, not {' '.join(columns)}")
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                fail(f"{path} line {number}: {line.strip()!r}")
            edges = {}
            for edge, (late, early) in (("rise", fields[1:3]), ("fall", fields[3:5])):
                if late == "-" or early == "-":
                    continue
                try:
                    late, early = float(late), float(early)
                except ValueError:
                    fail(f"{path} line {number}: not a number")
                if early > late + 0.01:
                    fail(f"{path} line {number}: {fields[0]} {edge} arrives earliest at {early} ps, after its latest {late} ps")
                edges[edge] = late - early
            if edges:
                spread[fields[0]] = edges
    if not spread:
        fail(f"{path} lists no timed output")
    return spread


def shift(line, delta):
    """Add delta to every number in the quoted strings of a values line."""
    head, mark, rest = line.partition("values(")
    body = rest if mark else line
    body = re.sub(r'"([^"]*)"', lambda m: '"' + NUMBER.sub(
        lambda n: f"{float(n.group(0)) + delta:.5f}", m.group(1)) + '"', body)
    return head + mark + body if mark else body


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--raw", required=True, help="model as write_timing_model wrote it")
    parser.add_argument("--deltas", required=True, help="port, setup_ps, hold_ps from the model session")
    parser.add_argument("--output", required=True, help="model with the derates added")
    parser.add_argument("--outputs", help="port, late_ps, early_ps from the model session")
    parser.add_argument("--early", help="early view to write, with the outputs' delays lowered")
    args = parser.parse_args()
    if bool(args.outputs) != bool(args.early):
        fail("--outputs and --early go together")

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
            line = shift(line, delta)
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
    shifts = [value[kind] for value in deltas.values() for kind in ("setup", "hold") if value[kind] is not None]
    print(f"handoff-model-derate: {len(ports_changed)} inputs, {changed['setup']} setup and {changed['hold']} hold tables "
          f"shifted by {min(shifts):.1f} to {max(shifts):.1f} ps; {len(untouched)} inputs with a delta and no check arc"
          + (f" (first {untouched[0]})" if untouched else "") + f"; written to {args.output}")
    if args.early:
        spread = read_outputs(args.outputs)
        early, tables = early_view(out, spread, args.raw)
        with open(args.early, "w") as handle:
            handle.write("\n".join(early))
        values = [value for edges in spread.values() for value in edges.values()]
        print(f"handoff-model-derate: early view, {len(spread)} outputs' {tables} delay tables lowered by "
              f"{min(values):.1f} to {max(values):.1f} ps; written to {args.early}")


def early_view(lines, spread, source):
    """The late model with each output's clock-to-output delays lowered by its spread."""
    seen = set()
    shifted = set()
    tables = 0
    renamed = False
    pin = pin_depth = timing_depth = timing_type = edge = None
    in_table = in_values = False
    depth = 0
    out = []
    for line in lines:
        if not renamed:
            match = LIBRARY.match(line)
            if match:
                line = match.group(1) + match.group(2) + "_early" + match.group(3)
                renamed = True
        match = PIN.match(line)
        if match:
            pin, pin_depth = match.group(1), depth
            seen.add(pin)
        elif pin is not None and TIMING.match(line):
            timing_depth, timing_type = depth, None
        elif timing_depth is not None:
            match = TYPE.match(line)
            if match:
                timing_type = match.group(1)
            match = DELAY.match(line)
            if match:
                in_table = True
                edge = match.group(1)
        delta = spread.get(pin, {}).get(edge) if in_table and timing_type in ("rising_edge", "falling_edge") else None
        if in_table and "values(" in line:
            in_values = True
            if delta is not None:
                tables += 1
                shifted.add(pin)
        if in_values and delta is not None:
            line = shift(line, -delta)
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
    if not renamed:
        fail(f"{source} has no library name")
    missing = sorted(name for name in spread if name not in seen)
    if missing:
        fail(f"{len(missing)} outputs are not in {source}, first {missing[0]}")
    unshifted = sorted(name for name in spread if name not in shifted)
    if unshifted:
        fail(f"{len(unshifted)} timed outputs have no clock-to-output arc in {source}, first {unshifted[0]}")
    return out, tables


if __name__ == "__main__":
    main()
