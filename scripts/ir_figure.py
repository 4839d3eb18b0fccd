#!/usr/bin/env python3
# IR drop at the specified power

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

# Bench runs whose power sets the target, by role
RUNS = {"saccade": "test=workload", "bist": "test=bist"}
MARGIN = 1.25
LIMIT_PCT = 3.0
NETS = ("VDD", "VSS")
CONFIG = "signoff/pupil_tracker.toml"
RUN_HOURS = 2

# The saccade run keeps the configuration's own window. The BIST run is counted
# over the March of its first start, while the BIST select is up (12064 to
# 33578 ns), so the TAP polling around it and the initialization pass after it
# are left out.
BIST_WINDOW = (12064.0, 33578.0)
WINDOW_TOLERANCE_NS = 0.5


class Failure(Exception):
    pass


def log(message):
    print(f"ir-figure: {message}", flush=True)


def read_toml(path):
    try:
        return tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")


def settings(config_path):
    """Each role's window, the macro masters and the macro power that the locked limits file adds."""
    config = read_toml(config_path)
    power = config.get("power", {})
    window = tuple(power.get(key) for key in ("from_ns", "to_ns"))
    if not all(isinstance(value, (int, float)) and not isinstance(value, bool) for value in window) or window[0] >= window[1]:
        raise Failure(f"{config_path} gives no power window as two numbers, from_ns below to_ns ({window})")
    includes = config.get("include", [])
    limits = [path for path in ([includes] if isinstance(includes, str) else includes) if path.endswith(".limits.toml")]
    if len(limits) != 1:
        raise Failure(f"{config_path} includes {len(limits)} limits files, expected exactly one")
    macro_mw = read_toml(limits[0]).get("power", {}).get("macro_mw", {})
    macros = [entry.get("name") for entry in config.get("macro", [])]
    if unknown := sorted(set(macro_mw) - set(macros)):
        raise Failure(f"{limits[0]} adds power to {', '.join(unknown)}, which {config_path} lists as no macro")
    return {"windows": {"saccade": tuple(map(float, window)), "bist": BIST_WINDOW},
            "macros": macros, "macro_mw": macro_mw, "limits": limits[0]}


def window_config(text, name, window):
    """The configuration's text with another power window."""
    for key, value in zip(("from_ns", "to_ns"), window):
        text, count = re.subn(rf"^{key} = .*$", f"{key} = {value:g}", text, flags=re.M)
        if count != 1:
            raise Failure(f"the configuration sets {key} {count} times, expected once")
    return f'# {CONFIG} with the window {window[0]:g} to {window[1]:g} ns\nname = "{name}"\n' + text


def run_signoff(role, plusargs, layout, folder, jobs, window):
    # Give a run with its own window a copy of the configuration, since -D only passes strings
    config = CONFIG
    own = read_toml(CONFIG).get("power", {})
    if (own.get("from_ns"), own.get("to_ns")) != window:
        config = folder.parent / f"{folder.name}.toml"
        config.write_text(window_config(Path(CONFIG).read_text(), Path(CONFIG).stem, window))
    command = ["signoff", "run", str(config), "-j", str(jobs), "-D", f"layout={layout}", "-D", f"power_run={plusargs}",
               "--only", "power,ir", "--out", str(folder)]
    log(f"{role}: {' '.join(command)}")

    # Remove the last report first, since a run that cannot start leaves its folder as it was
    (folder / "report.json").unlink(missing_ok=True)
    start = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_HOURS * 3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"{role}: signoff did not finish: {error}")
    folder.mkdir(parents=True, exist_ok=True)
    (folder.parent / f"{folder.name}.log").write_text(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        if line.startswith(("PASS", "FAIL", "ERROR", "SIGNOFF")) or line.startswith("        "):
            log(f"{role}:   {line.strip()}")
    log(f"{role}: signoff exited {result.returncode} after {time.monotonic() - start:.0f} s")


def figure(report, check, name, path):
    value = report.get("checks", {}).get(check, {}).get("figures", {}).get(name, {}).get("value")
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        items = report.get("checks", {}).get(check, {}).get("items", [])
        reasons = "; ".join(f"{item.get('name')}: {item.get('text')}" for item in items if item.get("status") != "pass")
        raise Failure(f"{path} has no figure {name} from the check {check}" + (f" ({reasons[:300]})" if reasons else ""))
    return float(value)


def net_drops(report, path):
    drops = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        if not str(item.get("name", "")).startswith("drop/"):
            continue
        net = item["name"].split("/", 1)[1]
        match = re.match(r"([-+\d.eE]+) % \(at most", str(item.get("text", "")))
        if not match:
            raise Failure(f"{path}: the item {item['name']} gives no drop ({item.get('text')})")
        drops[net] = float(match[1])
    if missing := [net for net in NETS if net not in drops]:
        raise Failure(f"{path} has no drop for {', '.join(missing)}")
    return drops


def counted_window(report, path):
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    found = [match for note in notes if (match := re.search(r"activity is counted from ([-+\d.eE]+) to ([-+\d.eE]+) ns", str(note)))]
    if len(found) != 1:
        raise Failure(f"{path} counts no window of the run (power notes: {'; '.join(map(str, notes))[:300] or 'none'})")
    return float(found[0][1]), float(found[0][2])


def macro_power(report, path, folder, setup):
    """The macros' power as signoff adds it up: each instance's Liberty power, plus power.macro_mw once."""
    table = folder / "power" / "instances.tsv"
    try:
        lines = table.read_text().splitlines()
    except OSError as error:
        raise Failure(f"no instance power {table}: {error}")
    header = lines[0].split("\t") if lines else []
    if "cell" not in header or "total_w" not in header:
        raise Failure(f"{table} has no cell and total_w columns")
    cell, total = header.index("cell"), header.index("total_w")
    liberty_w, copies = 0.0, {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Failure(f"{table}: cannot read the line {line[:100]!r}")
        if fields[cell] in setup["macros"]:
            liberty_w += float(fields[total])
            copies[fields[cell]] = copies.get(fields[cell], 0) + 1
    if missing := [master for master in setup["macro_mw"] if not copies.get(master)]:
        raise Failure(f"{table} has no instance of {', '.join(missing)}, to which {setup['limits']} adds power")
    added_mw = sum(milliwatts * copies[master] for master, milliwatts in setup["macro_mw"].items())
    expected_mw = liberty_w * 1e3 + added_mw
    reported_mw = figure(report, "power", "macro_power_mw", path)
    if abs(reported_mw - expected_mw) > 1e-3 * max(1.0, expected_mw):
        raise Failure(f"{path} gives {reported_mw:.4g} mW of macro power, but Liberty's {liberty_w * 1e3:.4g} mW and "
                      f"the {added_mw:.4g} mW of {setup['limits']} make {expected_mw:.4g} mW")
    return reported_mw, liberty_w * 1e3, added_mw, copies


def read_run(role, plusargs, layout, folder, setup):
    path = folder / "report.json"
    if not path.is_file():
        raise Failure(f"{role}: no report {path}")
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        raise Failure(f"{role}: {path} is not JSON: {error}")

    power_mw = figure(report, "power", "power_mw", path)

    # Check the report is of this run, window and layout
    total = next((item.get("text", "") for item in report.get("checks", {}).get("power", {}).get("items", [])
                  if item.get("name") == "total"), "")
    if not re.search(rf"on the run \+?{re.escape(plusargs)},", total):
        raise Failure(f"{role}: {path} does not name the run {plusargs} ({total or 'no power total'})")
    if layout and f"{layout}.odb" not in report.get("inputs", {}):
        raise Failure(f"{role}: {path} was not made from {layout}.odb")
    window = setup["windows"][role]
    counted = counted_window(report, path)
    if any(abs(got - asked) > WINDOW_TOLERANCE_NS for got, asked in zip(counted, window)):
        raise Failure(f"{role}: {path} counted from {counted[0]:g} to {counted[1]:g} ns, not the window {window[0]:g} to {window[1]:g} ns")
    if power_mw <= 0:
        raise Failure(f"{role}: {path} gives {power_mw} mW")
    macros = macro_power(report, path, folder, setup)
    drops = net_drops(report, path)
    worst = figure(report, "ir", "ir_drop_pct", path)
    if abs(worst - max(drops.values())) > 1e-3 * max(1.0, worst):
        raise Failure(f"{role}: {path} gives ir_drop_pct {worst}, but the worst net drops {max(drops.values())}")
    return power_mw, drops, macros


def judge(out_root, layout, setup):
    figures, unread = {}, []
    for role, plusargs in RUNS.items():
        try:
            power_mw, drops, (macro_mw, liberty_mw, added_mw, copies) = read_run(role, plusargs, layout, out_root / role, setup)
        except Failure as error:
            log(str(error))
            unread.append(str(error))
            continue
        figures[role] = (power_mw, drops)
        window = setup["windows"][role]
        log(f"{role}: run {plusargs} from {window[0]:g} to {window[1]:g} ns, {power_mw:.4g} mW, drop " +
            ", ".join(f"{net} {value:.4g}%" for net, value in sorted(drops.items())) + f" ({out_root / role / 'report.json'})")
        log(f"{role}: macros {macro_mw:.4g} mW, of which Liberty {liberty_mw:.4g} mW and power.macro_mw {added_mw:.4g} mW (" +
            ", ".join(f"{count} {master}" for master, count in sorted(copies.items())) + ")")
    if unread:
        raise Failure("; ".join(unread))

    # Scale each run's static drop to the target power
    larger = max(figures, key=lambda role: figures[role][0])
    target_mw = MARGIN * figures[larger][0]
    log(f"target: {MARGIN:g} x {figures[larger][0]:.4g} mW ({larger}) = {target_mw:.4g} mW, limit {LIMIT_PCT:g}% a rail")
    misses, scaled_drops = [], {}
    for role, (power_mw, drops) in figures.items():
        for net, value in sorted(drops.items()):
            scaled = scaled_drops[role, net] = value * target_mw / power_mw
            verdict = "PASS" if scaled <= LIMIT_PCT else "FAIL"
            log(f"{verdict} {net} with the {role} distribution: {value:.4g}% x {target_mw:.4g} / {power_mw:.4g} = {scaled:.3f}%")
            if scaled > LIMIT_PCT:
                misses.append(f"{net} {scaled:.3f}% ({role})")
    if misses:
        raise Failure(f"drop above {LIMIT_PCT:g}% at {target_mw:.4g} mW: {', '.join(misses)}")
    log(f"PASS every rail within {LIMIT_PCT:g}% at {target_mw:.4g} mW")
    return scaled_drops


def made_up_run(folder, plusargs, layout, power_mw, drops, window, macros):
    """A report.json and instance table in the form signoff writes, with only what this script reads."""
    items = [{"name": f"drop/{net}", "status": "pass", "text": f"{value:.5g} % (at most 2.4), 1 mV at u_x (1, 2)"}
             for net, value in drops.items()]
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w", "_1_\tINVx1_ASAP7_75t_L\t1e-10\t1e-10\t1e-10\t3e-10"]
    for master, count, liberty_mw, _ in macros:
        rows += [f"u_{master}_{index}\t{master}\t{liberty_mw / 1e3}\t0\t0\t{liberty_mw / 1e3}" for index in range(count)]
    macro_mw = sum(count * (liberty_mw + added_mw) for _, count, liberty_mw, added_mw in macros)
    report = {"inputs": {f"{layout}.odb": "0"},
              "checks": {"power": {"items": [{"name": "total", "status": "pass",
                                              "text": f"{power_mw} mW on the run {plusargs}, mode func, corner TT"}],
                                   "figures": {"power_mw": {"value": power_mw}, "macro_power_mw": {"value": macro_mw}},
                                   "notes": ["activity comes from a run without cell delays, so glitch power is left out",
                                             f"activity is counted from {window[0]:g} to {window[1]:g} ns of the run's 99999"]},
                         "ir": {"items": items,
                                "figures": {"ir_drop_pct": {"value": max(drops.values())}}}}}
    (folder / "power").mkdir(parents=True, exist_ok=True)
    (folder / "power" / "instances.tsv").write_text("\n".join(rows) + "\n")
    (folder / "report.json").write_text(json.dumps(report))


def self_test(folder):
    """Feed judge made-up runs: one that must pass with known figures, and bad ones that must fail."""
    layout = "build/pupil_tracker/selftest"
    setup = {"windows": {"saccade": (2630.0, 22646.0), "bist": BIST_WINDOW}, "macros": ["fakeram7_2048x39", "fakeram_256x64"],
             "macro_mw": {"fakeram7_2048x39": 0.3}, "limits": "selftest.limits.toml"}
    macros = [("fakeram7_2048x39", 8, 2.8, 0.3), ("fakeram_256x64", 4, 2.7, 0.0)]
    good = {"saccade": (40.0, {"VDD": 1.6, "VSS": 1.2}), "bist": (48.0, {"VDD": 1.5, "VSS": 2.3})}
    cases = {
        "good": (good, None, None),
        "over_limit": ({"saccade": (40.0, {"VDD": 2.1, "VSS": 1.2}), "bist": (48.0, {"VDD": 1.5, "VSS": 2.3})},
                       None, "drop above"),
        "no_bist_report": (good, lambda root: (root / "bist" / "report.json").unlink(), "no report"),
        "no_power_figure": (good, lambda root: edit(root / "saccade", lambda r: r["checks"]["power"]["figures"].pop("power_mw")),
                            "no figure power_mw"),
        "no_vss_drop": (good, lambda root: edit(root / "bist", lambda r: r["checks"]["ir"]["items"].pop()), "no drop for VSS"),
        "unparsed_drop": (good, lambda root: edit(root / "bist", lambda r: r["checks"]["ir"]["items"][0].update(
            text="no value was measured (got None)")), "gives no drop"),
        "other_run": (good, lambda root: edit(root / "bist", lambda r: r["checks"]["power"]["items"][0].update(
            text="48 mW on the run test=reacquire, mode func, corner TT")), "does not name the run"),
        "not_json": (good, lambda root: (root / "saccade" / "report.json").write_text("{"), "is not JSON"),
        "worst_mismatch": (good, lambda root: edit(root / "saccade", lambda r: r["checks"]["ir"]["figures"]["ir_drop_pct"].update(
            value=5.0)), "but the worst net drops"),
        "whole_run": (good, lambda root: edit(root / "saccade", lambda r: r["checks"]["power"]["notes"].pop()), "counts no window"),
        "other_window": (good, lambda root: edit(root / "bist", lambda r: r["checks"]["power"]["notes"].__setitem__(
            1, "activity is counted from 0 to 117344 ns of the run's 117344")), "not the window"),
        "macro_power_twice": (good, lambda root: edit(root / "bist", lambda r: r["checks"]["power"]["figures"]["macro_power_mw"].update(
            value=8 * (2.8 + 3.0) + 4 * (2.7 + 1.2))), "mW of macro power"),
        "no_instance_table": (good, lambda root: (root / "saccade" / "power" / "instances.tsv").unlink(), "no instance power"),
    }
    failed = []
    shutil.rmtree(folder, ignore_errors=True)
    for name, (runs, spoil, expected) in cases.items():
        root = folder / name
        for role, (power_mw, drops) in runs.items():
            made_up_run(root / role, RUNS[role], layout, power_mw, drops, setup["windows"][role], macros)
        if spoil:
            spoil(root)
        log(f"self-test {name}: judging {root}")
        try:
            scaled_drops = judge(root, layout, setup)
            outcome = None
        except Failure as error:
            outcome = str(error)
        if expected is None and outcome is not None:
            failed.append(f"{name} failed: {outcome}")
        elif expected is not None and (outcome is None or expected not in outcome):
            failed.append(f"{name} gave {outcome!r}, expected a failure with {expected!r}")
        else:
            log(f"self-test {name}: " + ("passed as expected" if expected is None else f"failed as expected ({outcome})"))

        # Check the good case by hand: the target is 1.25 x 48 = 60 mW
        if name == "good" and outcome is None:
            by_hand = {("saccade", "VDD"): 2.4, ("saccade", "VSS"): 1.8, ("bist", "VDD"): 1.875, ("bist", "VSS"): 2.875}
            if any(abs(scaled_drops[key] - value) > 1e-9 for key, value in by_hand.items()):
                failed.append(f"good: scaled drops {scaled_drops}, expected {by_hand}")

    # Check the configuration copy: its window is replaced, and a configuration without one is refused
    text = "[power]\nworkload = \"$power_run\"\nfrom_ns = 2630\nto_ns = 22646\n"
    copy = window_config(text, "pupil_tracker", BIST_WINDOW)
    if f"from_ns = {BIST_WINDOW[0]:g}\n" not in copy or f"to_ns = {BIST_WINDOW[1]:g}\n" not in copy or "2630" in copy:
        failed.append(f"window_config gave {copy!r}")
    try:
        window_config(text.replace("to_ns = 22646\n", ""), "pupil_tracker", BIST_WINDOW)
        failed.append("window_config took a configuration without to_ns")
    except Failure as error:
        log(f"self-test config_without_window: failed as expected ({error})")
    if failed:
        raise Failure("self-test: " + "; ".join(failed))
    log(f"self-test passed, {len(cases) + 2} cases")


def edit(folder, change):
    path = folder / "report.json"
    report = json.loads(path.read_text())
    change(report)
    path.write_text(json.dumps(report))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("run", "judge", "self-test"))
    parser.add_argument("--layout", default="build/pupil_tracker/7_final", help="database path without .odb")
    parser.add_argument("--out", default="build/power", help="folder that holds a signoff output folder per run")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    out_root = Path(args.out)
    try:
        if args.action == "self-test":
            self_test(out_root / "selftest")
            return
        setup = settings(CONFIG)
        log("windows: " + ", ".join(f"{role} {start:g} to {end:g} ns" for role, (start, end) in setup["windows"].items()) +
            f"; macro power added by {setup['limits']}: " +
            (", ".join(f"{master} {milliwatts:g} mW" for master, milliwatts in setup["macro_mw"].items()) or "none"))
        if args.action == "run":
            if not Path(f"{args.layout}.odb").is_file():
                raise Failure(f"no database {args.layout}.odb")
            out_root.mkdir(parents=True, exist_ok=True)
            for role, plusargs in RUNS.items():
                run_signoff(role, plusargs, args.layout, out_root / role, args.jobs, setup["windows"][role])
        judge(out_root, args.layout, setup)
    except Failure as error:
        print(f"ir-figure: FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
