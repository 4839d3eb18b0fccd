# Pupil tracker

`pupil_tracker` is the event-camera pupil tracker of an AR glasses SoC, built
in ASAP7 for 1.0 GHz at the SS corner. It takes eye-sensor events at one every
two cycles, keeps a 13-bit timestamp for every pixel of the 256 x 192 array in
eight 2048x39 macros and a decayed time surface for a 128 x 64 window in four
256x64 macros, weights each event by its first-order distance from the
predicted conic, tracks up to eight glints, and fits a new ellipse to every
batch of 256 events. Ellipse and glints leave on a 64-bit stream, and a 288-bit
camera bus crosses the block through two register stages. Test access is full
scan, March C- BIST on all twelve macros and an IEEE 1149.1 TAP.

![Routed layout, run layout-4](runs/layout-4.png)

The specification is in doc/: the Pupil tracker plan (function, numerics,
floorplan, clocking, power), the Pupil tracker interface (ports, registers,
packets, TAP, resets) and the Design review table. runs/ records every run
that decided something.

## Targets and measured results

The figures come from run layout-4b: the RTL frozen at commit 98b88a4, the
flow through detailed routing of run layout-4 (runs/layout-4.rst), and `make
signoff NUM_THREADS=8 SIGNOFF_ARGS=--record` at commit 6d580dd, which redid
the ECO and final stages and ran `signoff run` whole, unless the run column
names another. The block is not signed off: `signoff run` ended with
SIGNOFF OPEN, 26 checks passed and two open on their pending rows:

- routing: one Min Area marker on M4, a floating 82 x 24 nm router patch in
  net `_015474_`. The ECO stage now takes such patches out
  (flow/floating_patches.py, commit 87e3da9); run layout-4c applied it
  to layout-4b's database, and `signoff run --only routing,drc,lvs` passed
  routing, DRC and LVS with it (runs/layout-4.rst), so its pending row was
  removed. No whole run has judged it.
- clocks: 14 clock pins over 60 ps at TT, worst 75.8 ps, on three leaf nets
  whose wires are too long; threshold swaps do not reach it, and the fix lies
  in the clock-tree stage, which has not been run again.

Every miss of run layout-3 passed at sign-off: hold, output setup, port
skew, slew, DRC and LVS. `make signoff` itself ended with exit status 1, from
the hand-off model check (a group of camera outputs, below); the project's
other own checks, the final-netlist simulations, the merge fault campaign
and the bench probes passed.

| target | limit | measured | run |
|---|---|---|---|
| sustained intake | 2.0 cycles per event | 2.000 | layout-4b (signoff bench) |
| batch close to ellipse | 512 cycles | 406 | layout-4b |
| fitted events dropped | 0 at full rate | 0 | layout-4b |
| bench runs passing, RTL and both netlists | 12 of 12 | 12 of 12, gatesim 24 of 24 | layout-4b |
| coverage | 90% of lines and branches | 99.3% and 98.6% | layout-4b |
| mutants caught | 26 of 30, 14 of 20 control | 93.3%, control 90% | layout-4b |
| cells | planned 100,000 (limit 150,000) | 112,492 logic cells, 131,081 placed | layout-4b |
| outline | 53%, 1.2:1, die under 90,000 um2 | core 323.892 x 269.730 um (1.201:1), die 89,946 um2, 56.3% placed | layout-4b |
| setup, every mode, SS | 0 | +4.2 ps (cam_in_data[36], func, capture, bist, tap) | layout-4b |
| hold, every mode and corner | 0 | +3.0 ps at FF, +9.8 at TT, +16.5 at SS | layout-4b |
| slew and capacitance | Liberty's | none over | layout-4b |
| routing, DRC, LVS | clean | DRC and LVS pass; routing: one floating M4 patch | layout-4b |
| routing with the patch removed | clean | passes | layout-4c (signoff --only) |
| clock-pin slew at TT, port skew | 60 ps, 50 ps | 75.8 ps, 14 pins over (open); port skew 32 ps | layout-4b |
| RTL against netlist | equivalent | passes | layout-4b |
| IR drop at workload power | 2.4% | 1.14% at 82.5 mW (8.0 mV) | layout-4b |
| IR drop at 1.25 x larger of saccade and BIST power | 3% | 1.43% (VSS) at 103.2 mW, 1.25 x the saccade burst (BIST 72.0 mW) | layout-4b (own script) |
| chains | 16, within 10 flops | 1,166 each, 10 lockups | layout-4b (own script) |
| SLVT share | at most 32% of cells | 1.7% | layout-4b (own script) |
| hold buffers | under 8% of cell area | 2.86% (6,236 cells) | layout-4b (own script) |
| scan shift, four-state reset | pass | pass on the final netlist: 16 chains, 2,356 shift cycles; four-state reset pass | layout-4b (own scripts) |
| TAP, BIST and shift on the final netlist | pass | IDCODE, BYPASS, BIST with results read back, 16 chains: pass | layout-4b (own scripts on signoff's gatesim) |
| hand-off views | each view's check passes | LEF and netlists pass; timing models within 10 ps but at a group of camera outputs, cam_out_data[174] to [199] and cam_out_valid (up to 18.8 ps, open) | layout-4b (make handoff-check) |

## Using the repository

The tools are the machine's Yosys (with read_slang), OpenROAD, Verilator,
Icarus Verilog, Python 3 with pytest, and the `signoff` command, which is the
project's sign-off and is needed for the tests. The ASAP7 platform files are
read in place from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through .ci/run, is:

    make ci

It runs the model's tests, checks that tests/cases equals the model's output,
runs the bench probes and the merge fault campaign with their self-tests,
runs `signoff run signoff/pupil_tracker.toml --only lock,design,bench,coverage,mutants`,
takes the flow through placement (failing on an unconstrained endpoint, an
SDC object that matches nothing, an illegal macro or an unconnected supply),
runs the floorplan check and the four-state check with their self-tests, and
runs `signoff run --early` on the placed database. It ends with a line
`N passed, N failed`.

Other targets:

| target | what it does |
|---|---|
| `make flow` | synthesis, floorplan, scan swap, power grid and placement into build/pupil_tracker/ |
| `make layout` | the flow on through stitching, clock tree, hold repair, routing, fill and GDS |
| `make own-checks` | the project's own checks on the final layout, `make own-checks-selftest` their self-tests |
| `make ir-figure` | signoff's power and IR for the saccade-burst and BIST runs, scaled to 1.25 times the larger power |
| `make cases` | regenerate the bench cases from model/ |
| `make bench` | signoff's lock, design and bench checks |
| `make four-state` | Icarus four-state reset check on the synthesized netlist |
| `make signoff` | `make layout`, then a whole signoff run, the own checks, the IR figure, the merge fault campaign, the bench probes and the hand-off views with their checks |
| `make handoff` | GDS, netlists, LEF, Liberty models with their early views, SPEF, per-mode SDC, chain and TAP tables into build/pupil_tracker/handoff/; `make handoff-check` checks them |
| `make clock-report` | insertion delay and skew of every clock in every mode at SS and FF, on the final database |
| `make merge-faults` | plants stuck bits and slow merges in the merge paths and runs the BIST on each |
| `make bench-probes` | binds the solver address-range assertion and the cross_ack watch into a bench of its own |

Stages rerun only when the content of their inputs changes. Make build/ a
link to a folder outside the checkout.

## Layout and sign-off

`make layout` takes the design from synthesis to a filled, streamed GDS:
synthesis, floorplan, scan flop swap, power grid, placement, clock tree, scan
stitching on the built tree, hold repair, global and detailed routing, a
timing and slew ECO of threshold-voltage swaps chosen on the extracted wires
and made on the routed database, the removal of router patches that touch
nothing of their net, fill and streaming.
`make signoff` does that from a clean checkout and then runs `signoff run`
whole, the project's own checks with their self-tests, the power-source check,
the IR figure at 1.25 times the larger of the saccade-burst and BIST power,
the clock report, the hand-off views with their checks and the final-netlist
simulations. The merge fault campaign, the bench probes, the own checks, the
clock report, the IR figure and the hand-off views run beside signoff's run,
since none of them reads its results; the hand-off checks and the
final-netlist simulations follow it. `make signoff SIGNOFF_ARGS=--record`
renews runs/signoff.csv from the run. Run layout-4 took 21 minutes from
synthesis to hold repair, 1 h 43 min of global routing (most of it in the
hold repair that reroutes each change), 2 h 26 min of detailed routing (42.6
GB on 8 threads), 6 minutes for the ECO and final stages, and 53 minutes for
signoff's run (layout-4b); it runs outside CI.

The project's own checks (scripts/, run by `make own-checks`) cover what
`signoff` does not measure: chain structure and balance against the chain
description, SLVT share, hold-buffer area, utilization, aspect and pin sides
on the final database, clock-path slew where an SDC limits it, a scan shift
through every chain on the final netlist (Icarus, zero-delay models) and the
four-state reset check on the final netlist. Each has a self-test that feeds
it a bad input (`make own-checks-selftest`).

The flow writes the scan chain description beside the database:
`scan_chains.tsv` (every element in shift order) and `scan_chains.rpt`
(chain, scan_in and scan_out port, flops, lockups).

Open items, each in signoff/pending with its figure and cause from run
layout-4b: 14 clock pins over the 60 ps clock slew bar at TT (long leaf wires of the
clock tree), and the own row for the Liberty timing models (a group of
camera outputs whose model arrivals are up to 18.8 ps early). The ECO stage
mends timing and slew by threshold-voltage swaps only, since the detailed
router, given a few changed nets on a routed database, takes up the whole
design again (runs/layout-3.rst). The Design review table lists the design's
own open findings.
