#!/usr/bin/env python3
# IR drop at the specified power

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

# Bench runs whose power sets the target, by role
RUNS = {"saccade": "test=workload", "bist": "test=bist"}
MARGIN = 1.25
LIMIT_PCT = 3.0
NETS = ("VDD", "VSS")
CONFIG = "signoff/pupil_tracker.toml"
RUN_HOURS = 2


class Failure(Exception):
    pass


def log(message):
    print(f"ir-figure: {message}", flush=True)


def run_signoff(role, plusargs, layout, folder, jobs):
    command = ["signoff", "run", CONFIG, "-j", str(jobs), "-D", f"layout={layout}", "-D", f"power_run={plusargs}",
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


def read_run(role, plusargs, layout, folder):
    path = folder / "report.json"
    if not path.is_file():
        raise Failure(f"{role}: no report {path}")
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        raise Failure(f"{role}: {path} is not JSON: {error}")

    power_mw = figure(report, "power", "power_mw", path)

    # Check the report is of this run and layout
    total = next((item.get("text", "") for item in report.get("checks", {}).get("power", {}).get("items", [])
                  if item.get("name") == "total"), "")
    if not re.search(rf"on the run \+?{re.escape(plusargs)},", total):
        raise Failure(f"{role}: {path} does not name the run {plusargs} ({total or 'no power total'})")
    if layout and f"{layout}.odb" not in report.get("inputs", {}):
        raise Failure(f"{role}: {path} was not made from {layout}.odb")
    if power_mw <= 0:
        raise Failure(f"{role}: {path} gives {power_mw} mW")
    drops = net_drops(report, path)
    worst = figure(report, "ir", "ir_drop_pct", path)
    if abs(worst - max(drops.values())) > 1e-3 * max(1.0, worst):
        raise Failure(f"{role}: {path} gives ir_drop_pct {worst}, but the worst net drops {max(drops.values())}")
    return power_mw, drops


def judge(out_root, layout):
    figures, unread = {}, []
    for role, plusargs in RUNS.items():
        try:
            power_mw, drops = read_run(role, plusargs, layout, out_root / role)
        except Failure as error:
            log(str(error))
            unread.append(str(error))
            continue
        figures[role] = (power_mw, drops)
        log(f"{role}: run {plusargs}, {power_mw:.4g} mW, drop " +
            ", ".join(f"{net} {value:.4g}%" for net, value in sorted(drops.items())) + f" ({out_root / role / 'report.json'})")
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


def made_up_report(plusargs, layout, power_mw, drops):
    """A report.json in the form signoff writes, with only what this script reads."""
    items = [{"name": f"drop/{net}", "status": "pass", "text": f"{value:.5g} % (at most 2.4), 1 mV at u_x (1, 2)"}
             for net, value in drops.items()]
    return {"inputs": {f"{layout}.odb": "0"},
            "checks": {"power": {"items": [{"name": "total", "status": "pass",
                                            "text": f"{power_mw} mW on the run {plusargs}, mode func, corner TT"}],
                                 "figures": {"power_mw": {"value": power_mw}}},
                       "ir": {"items": items,
                              "figures": {"ir_drop_pct": {"value": max(drops.values())}}}}}


def self_test(folder):
    """Feed judge made-up reports: one that must pass with known figures, and bad ones that must fail."""
    layout = "build/pupil_tracker/selftest"
    good = {"saccade": (40.0, {"VDD": 1.6, "VSS": 1.2}), "bist": (48.0, {"VDD": 1.5, "VSS": 2.3})}
    cases = {
        "good": (good, None, None),
        "over_limit": ({"saccade": (40.0, {"VDD": 2.1, "VSS": 1.2}), "bist": (48.0, {"VDD": 1.5, "VSS": 2.3})},
                       None, "drop above"),
        "no_bist_report": (good, lambda root: (root / "bist" / "report.json").unlink(), "no report"),
        "no_power_figure": (good, lambda root: edit(root / "saccade", lambda r: r["checks"]["power"]["figures"].clear()),
                            "no figure power_mw"),
        "no_vss_drop": (good, lambda root: edit(root / "bist", lambda r: r["checks"]["ir"]["items"].pop()), "no drop for VSS"),
        "unparsed_drop": (good, lambda root: edit(root / "bist", lambda r: r["checks"]["ir"]["items"][0].update(
            text="no value was measured (got None)")), "gives no drop"),
        "other_run": (good, lambda root: edit(root / "bist", lambda r: r["checks"]["power"]["items"][0].update(
            text="48 mW on the run test=reacquire, mode func, corner TT")), "does not name the run"),
        "not_json": (good, lambda root: (root / "saccade" / "report.json").write_text("{"), "is not JSON"),
        "worst_mismatch": (good, lambda root: edit(root / "saccade", lambda r: r["checks"]["ir"]["figures"]["ir_drop_pct"].update(
            value=5.0)), "but the worst net drops"),
    }
    failed = []
    shutil.rmtree(folder, ignore_errors=True)
    for name, (runs, spoil, expected) in cases.items():
        root = folder / name
        for role, (power_mw, drops) in runs.items():
            (root / role).mkdir(parents=True, exist_ok=True)
            (root / role / "report.json").write_text(json.dumps(made_up_report(RUNS[role], layout, power_mw, drops)))
        if spoil:
            spoil(root)
        log(f"self-test {name}: judging {root}")
        try:
            scaled_drops = judge(root, layout)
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
    if failed:
        raise Failure("self-test: " + "; ".join(failed))
    log(f"self-test passed, {len(cases)} cases")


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
        if args.action == "run":
            if not Path(f"{args.layout}.odb").is_file():
                raise Failure(f"no database {args.layout}.odb")
            for role, plusargs in RUNS.items():
                run_signoff(role, plusargs, args.layout, out_root / role, args.jobs)
        judge(out_root, args.layout)
    except Failure as error:
        print(f"ir-figure: FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
