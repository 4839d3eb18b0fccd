#!/usr/bin/env python3
"""Merge path fault campaign"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RUN_TIMEOUT = 120

# Fault sites: the bits that carry the read-modify-write merge in one bank of
# each kind, with their widths
TS_SITES = [
    ("rd_merge", 39),
    ("keep_write", 39),
    ("fill_write", 39),
    ("wd_in", 39),
]
SURF_SITES = [
    ("rd_pick", 64),
    ("rd_keep", 64),
    ("pick_select", 8),
    ("lane_select", 8),
    ("old_byte", 8),
    ("shift_amount", 3),
    ("decayed", 8),
    ("merge_increment", 8),
    ("generate0", 8),
    ("propagate0", 8),
    ("generate1", 8),
    ("propagate1", 8),
    ("generate2", 8),
    ("propagate2", 8),
    ("generate3", 8),
    ("carry", 8),
    ("new_byte", 8),
    ("write_new", 8),
    ("write_old", 8),
    ("write_fill", 1),
    ("wd_in", 64),
]

# Bits that reach no output: the prefix tree ANDs them with shifted-in zeros,
# or they are a constant, so synthesis leaves no gate to be faulty
REDUNDANT = {
    ("propagate1", 0): "ANDed only with shifted-in zeros",
    ("propagate1", 1): "ANDed only with shifted-in zeros",
    ("propagate2", 0): "ANDed only with shifted-in zeros",
    ("propagate2", 1): "ANDed only with shifted-in zeros",
    ("propagate2", 2): "ANDed only with shifted-in zeros",
    ("propagate2", 3): "ANDed only with shifted-in zeros",
    ("carry", 0): "the constant 0, so only stuck-at-1 is planted",
}

# Slow merges: a path of one to two clock periods hands the capturing edge the
# value of the cycle before, so each is planted as that value
DELAYS = [
    ("ts", 1, "read data into the timestamp merge a cycle late"),
    ("ts", 2, "timestamp write data a cycle late"),
    ("surf", 3, "new byte into the lane insert a cycle late"),
    ("surf", 4, "surface write data a cycle late"),
]

TS_MACRO = 0
SURF_MACRO = 8

PLANT = """
  // Planted fault
  int   fault_site = -1;
  int   fault_bit = 0;
  logic fault_value = 1'b0;
  int   fault_delay = 0;

  initial begin
    int value;
    if (BANK == 0 && $test$plusargs("fault_{kind}")) begin
      if ($value$plusargs("fault_site=%d", value)) fault_site = value;
      if ($value$plusargs("fault_bit=%d", value)) fault_bit = value;
      if ($value$plusargs("fault_value=%d", value)) fault_value = value[0];
      if ($value$plusargs("fault_delay=%d", value)) fault_delay = value;
    end
  end

  function automatic logic [63:0] plant(logic [63:0] value, int site);
    logic [63:0] result;
    result = value;
    if (site == fault_site) result[fault_bit] = fault_value;
    return result;
  endfunction
"""


def log(message):
    print("merge-faults: " + message, flush=True)


def fail(message):
    print("MERGE-FAULTS FAIL: " + message, flush=True)
    sys.exit(1)


def site_number(sites, name):
    return [site for site, _ in sites].index(name)


class Copy:
    """Text of one RTL file, changed only where each pattern matches once."""

    def __init__(self, path):
        self.path = path
        with open(os.path.join(ROOT, path)) as source:
            self.text = source.read()

    def replace(self, old, new):
        count = self.text.count(old)
        if count != 1:
            fail("%s: expected one '%s', found %d" % (self.path, old.strip()[:60], count))
        self.text = self.text.replace(old, new)

    def write(self, directory):
        target = os.path.join(directory, os.path.basename(self.path))
        with open(target, "w") as output:
            output.write(self.text)
        return target


def plant_ts(directory):
    copy = Copy("rtl/ts_bank.sv")
    sites = "".join("  localparam int SITE_%s = %d;\n" % (name.upper(), number)
                    for number, (name, _) in enumerate(TS_SITES))
    copy.replace("  localparam logic [12:0] STALE = 13'h1FFF;\n",
                 "  localparam logic [12:0] STALE = 13'h1FFF;\n" + sites + PLANT.format(kind="ts"))
    copy.replace("  assign wd_in = (rd_out & keep_write) | fill_write;\n", """
  logic [38:0] rd_late;
  logic [38:0] merge_word;
  logic [38:0] merge_late;

  always_ff @(posedge clk) begin
    rd_late <= rd_out;
    merge_late <= merge_word;
  end

  assign merge_word = (39'(plant(64'((fault_delay == 1) ? rd_late : rd_out), SITE_RD_MERGE))
                       & 39'(plant(64'(keep_write), SITE_KEEP_WRITE)))
                      | 39'(plant(64'(fill_write), SITE_FILL_WRITE));
  assign wd_in = 39'(plant(64'((fault_delay == 2) ? merge_late : merge_word), SITE_WD_IN));
""")
    return copy.write(directory)


def plant_surf(directory):
    copy = Copy("rtl/tsurf_bank.sv")
    sites = "".join("  localparam int SITE_%s = %d;\n" % (name.upper(), number)
                    for number, (name, _) in enumerate(SURF_SITES))
    copy.replace("  logic [63:0] rd_out;\n", "  logic [63:0] rd_out;\n" + sites + PLANT.format(kind="surf"))

    # Read data into the pick, and the pick itself
    copy.replace("  logic [7:0] decayed;\n", """  logic [7:0] decayed;
  logic [63:0] rd_pick;
  logic [7:0] pick_planted;
  logic [7:0] old_planted;
  logic [2:0] shift_planted;
  logic [7:0] increment_planted;

  assign rd_pick = plant(rd_out, SITE_RD_PICK);
  assign pick_planted = 8'(plant(64'(pick_select), SITE_PICK_SELECT));
  assign old_planted = 8'(plant(64'(old_byte), SITE_OLD_BYTE));
  assign shift_planted = 3'(plant(64'(shift_amount), SITE_SHIFT_AMOUNT));
  assign increment_planted = 8'(plant(64'(merge_increment), SITE_MERGE_INCREMENT));
""")
    copy.replace("lane_bits[bit_index][lane] = rd_out[8*lane + bit_index];",
                 "lane_bits[bit_index][lane] = rd_pick[8*lane + bit_index];")
    copy.replace("old_byte[bit_index] = |(pick_select & lane_bits[bit_index]);",
                 "old_byte[bit_index] = |(pick_planted & lane_bits[bit_index]);")
    copy.replace("  assign decayed = old_byte >> shift_amount;\n",
                 "  assign decayed = 8'(plant(64'(old_planted >> shift_planted), SITE_DECAYED));\n")

    # Adder
    pattern = re.compile(r"^  assign (generate\d|propagate\d|carry|new_byte) = (.*);$", re.M)
    found = pattern.findall(copy.text)
    if sorted(name for name, _ in found) != sorted(
            ["generate0", "propagate0", "generate1", "propagate1", "generate2", "propagate2",
             "generate3", "carry", "new_byte"]):
        fail("rtl/tsurf_bank.sv: the adder's assignments are not the expected nine")
    for name, expression in found:
        expression_planted = expression.replace("merge_increment", "increment_planted")
        copy.replace("  assign %s = %s;\n" % (name, expression),
                     "  assign %s = 8'(plant(64'(%s), SITE_%s));\n" % (name, expression_planted, name.upper()))

    # Lane insert
    copy.replace("  assign write_new = lane_select & {8{insert}};\n"
                 "  assign write_old = ~lane_select & {8{insert}};\n"
                 "  assign write_fill = bist_active & ~merge_test & bist_data;\n", """
  logic [7:0]  lane_planted;
  logic [7:0]  byte_late;
  logic [7:0]  byte_used;
  logic [63:0] rd_keep;
  logic [63:0] merge_word;
  logic [63:0] merge_late;

  always_ff @(posedge clk) begin
    byte_late <= new_byte;
    merge_late <= merge_word;
  end

  assign lane_planted = 8'(plant(64'(lane_select), SITE_LANE_SELECT));
  assign write_new = 8'(plant(64'(lane_planted & {8{insert}}), SITE_WRITE_NEW));
  assign write_old = 8'(plant(64'(~lane_planted & {8{insert}}), SITE_WRITE_OLD));
  assign write_fill = 1'(plant(64'(bist_active & ~merge_test & bist_data), SITE_WRITE_FILL));
  assign byte_used = (fault_delay == 3) ? byte_late : new_byte;
  assign rd_keep = plant(rd_out, SITE_RD_KEEP);
  assign wd_in = plant((fault_delay == 4) ? merge_late : merge_word, SITE_WD_IN);
""")
    copy.replace("wd_in[8*lane +: 8] = ({8{write_new[lane]}} & new_byte) | ({8{write_old[lane]}} & rd_out[8*lane +: 8]) | {8{write_fill}};",
                 "merge_word[8*lane +: 8] = ({8{write_new[lane]}} & byte_used) | ({8{write_old[lane]}} & rd_keep[8*lane +: 8]) | {8{write_fill}};")
    return copy.write(directory)


def blind_merge_compare(directory):
    """Bad input for the self-test: the merge pass runs but compares nothing."""
    copy = Copy("rtl/mbist.sv")
    copy.replace("bist_check <= bist_ce && !bist_we && !bist_merge;",
                 "bist_check <= bist_ce && !bist_we && !bist_merge && (state == MARCH);")
    return copy.write(directory)


def build(out, jobs, selftest):
    rtl = os.path.join(out, "rtl")
    os.makedirs(rtl, exist_ok=True)
    replaced = {"rtl/ts_bank.sv": plant_ts(rtl), "rtl/tsurf_bank.sv": plant_surf(rtl)}
    if selftest:
        replaced["rtl/mbist.sv"] = blind_merge_compare(rtl)
    with open(os.path.join(ROOT, "design.json")) as design:
        files = json.load(design)["files"]
    for path in replaced:
        if path not in files:
            fail("design.json lists no %s" % path)
    sources = ["tb/sequential_cells.v"] + [replaced.get(path, path) for path in files]
    sources += ["tb/fakeram7_2048x39.sv", "tb/fakeram_256x64.sv", "tb/bist_run_tb.sv"]
    obj = os.path.join(out, "obj")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-O1", "--top-module", "bist_run_tb",
               "--Mdir", obj, "-o", "bist_run", "-j", str(jobs), "--build-jobs", str(jobs)] + sources
    log("compiling %d files with Verilator" % len(sources))
    start = time.time()
    with open(os.path.join(out, "compile.log"), "w") as output:
        status = subprocess.call(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
    if status != 0:
        fail("compile failed, log in %s" % os.path.join(out, "compile.log"))
    log("compiled in %.0f s" % (time.time() - start))
    return os.path.join(obj, "bist_run")


def run(binary, out, name, plusargs):
    """Run one BIST and return its RESULT fields, or an error text."""
    log_path = os.path.join(out, "runs", name + ".log")
    try:
        result = subprocess.run([binary] + plusargs, cwd=ROOT, capture_output=True, text=True,
                                timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired:
        return None, "no result within %d s" % RUN_TIMEOUT
    with open(log_path, "w") as output:
        output.write(result.stdout + result.stderr)
    match = re.search(r"^BIST-RUN RESULT pass=([01]) fail=([01]{12}) merge=([01]{12}) cycles=(\d+)$",
                      result.stdout, re.M)
    if "BIST-RUN FAIL" in result.stdout:
        return None, "the testbench failed, log in %s" % log_path
    if result.returncode != 0 or match is None:
        return None, "no result line, exit status %d, log in %s" % (result.returncode, log_path)
    fields = {"pass": match.group(1) == "1",
              "fail": [match.group(2)[11 - m] == "1" for m in range(12)],
              "merge": [match.group(3)[11 - m] == "1" for m in range(12)],
              "cycles": int(match.group(4))}
    return fields, ""


def fault_list(only):
    faults = []
    for kind, sites, macro in (("ts", TS_SITES, TS_MACRO), ("surf", SURF_SITES, SURF_MACRO)):
        for number, (name, width) in enumerate(sites):
            for bit in range(width):
                for value in (0, 1):
                    reason = REDUNDANT.get((name, bit))
                    if reason and (name != "carry" or value == 0):
                        continue
                    label = "%s.%s[%d].sa%d" % (kind, name, bit, value)
                    plusargs = ["+fault_" + kind, "+fault_site=%d" % number, "+fault_bit=%d" % bit,
                                "+fault_value=%d" % value]
                    faults.append((label, kind, name, macro, plusargs))
    for kind, delay, text in DELAYS:
        macro = TS_MACRO if kind == "ts" else SURF_MACRO
        label = "%s.delay%d" % (kind, delay)
        faults.append((label, kind, "delay: " + text, macro, ["+fault_" + kind, "+fault_delay=%d" % delay]))
    if only:
        faults = [fault for fault in faults if re.search(only, fault[0])]
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/merge_faults")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", default="", help="regular expression on the fault labels")
    parser.add_argument("--selftest", action="store_true",
                        help="blind the merge compare in the copy of mbist, so faults must go undetected")
    arguments = parser.parse_args()

    out = os.path.abspath(os.path.join(ROOT, arguments.out))
    os.makedirs(os.path.join(out, "runs"), exist_ok=True)
    binary = build(out, arguments.jobs, arguments.selftest)

    # A fault-free run must pass, or no fault can be judged
    clean, error = run(binary, out, "fault_free", [])
    if clean is None:
        fail("fault-free run: " + error)
    if not clean["pass"] or any(clean["fail"]):
        fail("fault-free run does not pass")
    log("fault-free run passes, evt_ready low for %d cycles" % clean["cycles"])

    faults = fault_list(arguments.only)
    if not faults:
        fail("no fault matches '%s'" % arguments.only)
    excluded = [(name, bit, reason) for (name, bit), reason in sorted(REDUNDANT.items())]
    log("%d faults to plant, one a run, %d jobs" % (len(faults), arguments.jobs))
    for name, bit, reason in excluded:
        value = "stuck-at-0" if name == "carry" else "both stuck-at values"
        log("not planted: surf.%s[%d] %s, %s" % (name, bit, value, reason))

    results = {}
    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(run, binary, out, fault[0], fault[4]): fault for fault in faults}
        for done, future in enumerate(concurrent.futures.as_completed(futures), 1):
            fault = futures[future]
            results[fault[0]] = future.result()
            if done % 50 == 0 or done == len(faults):
                missed = sum(1 for fields, _ in results.values() if fields is not None and fields["pass"])
                log("%d of %d runs done in %.0f s, %d undetected so far" % (done, len(faults), time.time() - start,
                                                                          missed))

    # Judge and tabulate
    rows = []
    undetected = []
    errors = []
    by_site = {}
    first_merge = 0
    for label, kind, name, macro, _ in faults:
        fields, error = results[label]
        if fields is None:
            errors.append("%s: %s" % (label, error))
            verdict = "error"
        elif fields["pass"] or not fields["fail"][macro]:
            undetected.append(label)
            verdict = "undetected"
        else:
            verdict = "merge pass" if fields["merge"][macro] else "March C-"
            first_merge += fields["merge"][macro]
        others = [] if fields is None else [m for m in range(12) if fields["fail"][m] and m != macro]
        if others:
            errors.append("%s: macros %s fail as well" % (label, others))
        rows.append((label, verdict))
        group = by_site.setdefault("%s.%s" % (kind, name), [0, 0])
        group[0] += 1
        group[1] += verdict in ("March C-", "merge pass")

    with open(os.path.join(out, "merge_faults.tsv"), "w") as table:
        table.write("fault\tfirst found by\n")
        for label, verdict in rows:
            table.write("%s\t%s\n" % (label, verdict))

    for site, (planted, found) in by_site.items():
        log("%-40s %4d planted %4d detected" % (site, planted, found))
    detected = len(faults) - len(undetected) - len(errors)
    log("%d faults planted, %d detected (%d first by March C-, %d only by the merge pass), %d undetected, "
        "%d runs without a result, %d not planted as redundant" % (
            len(faults), detected, detected - first_merge, first_merge, len(undetected), len(errors),
            sum(2 if name != "carry" else 1 for name, _, _ in excluded)))
    log("table in %s" % os.path.join(out, "merge_faults.tsv"))
    for label in undetected:
        print("MERGE-FAULTS FAIL: undetected %s" % label, flush=True)
    for error in errors:
        print("MERGE-FAULTS FAIL: %s" % error, flush=True)
    if undetected or errors:
        fail("%d undetected, %d runs without a result" % (len(undetected), len(errors)))
    print("MERGE-FAULTS PASS: all %d planted faults detected by the BIST run" % len(faults), flush=True)


if __name__ == "__main__":
    main()
