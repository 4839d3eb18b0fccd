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

![Routed layout, run layout-5](runs/layout-5.png)

The specification is in doc/: the Pupil tracker plan (function, numerics,
floorplan, clocking, power), the Pupil tracker interface (ports, registers,
packets, TAP, resets) and the Design review table. runs/ records every run
that decided something.

## Targets and measured results

The figures come from run layout-5 (runs/layout-5.rst): the RTL frozen at
commit 98b88a4, layout-4's placement, and the clock-tree stage and every
stage after it run again by `make layout NUM_THREADS=8`, then `make signoff
NUM_THREADS=8 SIGNOFF_ARGS=--record` at commit db3440e, unless the run column
names another. The block is not signed off: `signoff run` ended with
SIGNOFF FAIL, 26 checks passed and two failed:

- slack: hold at FF misses by 5.5 ps in every mode (24 endpoints, 46.8 ps in
  all), on scan paths whose two flops sit on clock leaves 36 ps apart with no
  cell between them, which the ECO stage's swaps of data cells could not
  reach. The ECO stage now also swaps the two registers' clock buffers
  (run layout-5b below); no whole run has judged that yet.
- clocks: every slew and port-skew item passed (clock-pin slew 43.6 ps at TT
  against 75.8 ps in layout-4b); the check failed only on its pending row,
  which matched no miss any more and has been removed.

`make signoff` ended with exit status 1, from signoff's verdict and from the
hand-off model checks (a group of camera outputs, below); the project's other
own checks, the IR figure, the final-netlist simulations, the merge fault
campaign and the bench probes passed.

Run layout-5b redid the ECO stage with those swaps on layout-5's routed
database (a session script, then the final stage's fill and streaming), and
`signoff run --only parasitics,slack,clocks,electrical` on it passed slack
(90 of 90 items: hold +2.5 ps at FF, +5.5 at TT, +6.3 at SS), electrical and
parasitics, and its clocks check (55 of 55 items: clock-pin slew 43.6 ps at TT,
port skew 36.5 ps in func at SS); setup at SS read +1.5 ps. No whole run has judged it, so it is not signed
off either.

| target | limit | measured | run |
|---|---|---|---|
| sustained intake | 2.0 cycles per event | 2.000 | layout-5 (signoff bench) |
| batch close to ellipse | 512 cycles | 406 | layout-5 |
| fitted events dropped | 0 at full rate | 0 | layout-5 |
| bench runs passing, RTL and both netlists | 12 of 12 | 12 of 12, gatesim 24 of 24 | layout-5 |
| coverage | 90% of lines and branches | 99.3% and 98.6% | layout-5 |
| mutants caught | 26 of 30, 14 of 20 control | 93.3%, control 90% | layout-5 |
| cells | planned 100,000 (limit 150,000) | 112,492 logic cells, 130,924 placed | layout-5 |
| outline | 53%, 1.2:1, die under 90,000 um2 | core 323.892 x 269.730 um (1.201:1), die 89,946 um2, 56.3% placed | layout-5 |
| setup, every mode, SS | 0 | +5.0 ps (func, capture, bist, tap) | layout-5 |
| hold, every mode and corner | 0 | -5.5 ps at FF (24 endpoints, open), +2.0 at TT, +10.7 at SS | layout-5 |
| hold with the ECO's clock-buffer swaps | 0 | +2.5 ps at FF, +5.5 at TT, +6.3 at SS; setup +1.5 ps at SS; clocks pass | layout-5b (signoff --only) |
| slew and capacitance | Liberty's | none over | layout-5 |
| routing, DRC, LVS | clean | pass | layout-5 |
| clock-pin slew at TT, port skew | 60 ps, 50 ps | 43.6 ps, no pin over; port skew 33.9 ps | layout-5 |
| RTL against netlist | equivalent | passes | layout-5 |
| IR drop at workload power | 2.4% | 1.15% at 82.5 mW (8.0 mV) | layout-5 |
| IR drop at 1.25 x larger of saccade and BIST power | 3% | 1.43% (VSS) at 103.1 mW, 1.25 x the saccade burst (BIST 71.9 mW) | layout-5 (own script) |
| chains | 16, within 10 flops | 1,166 each, 10 lockups | layout-5 (own script) |
| SLVT share | at most 32% of cells | 1.7% | layout-5 (own script) |
| hold buffers | under 8% of cell area | 2.77% (6,068 cells) | layout-5 (own script) |
| scan shift, four-state reset | pass | pass on the final netlist: 16 chains, 2,356 shift cycles; four-state reset pass | layout-5 (own scripts) |
| TAP, BIST and shift on the final netlist | pass | IDCODE, BYPASS, BIST with results read back, 16 chains: pass | layout-5 (own scripts on signoff's gatesim) |
| merge paths under test (design review R15) | every planted fault caught | 951 of 951 | layout-5 (make merge-faults) |
| hand-off views | each view's check passes | LEF and netlists pass; timing models within 10 ps but at a group of camera outputs, cam_out_data[176] to [194] and cam_out_valid (up to 17.5 ps at FF, open) | layout-5 (make handoff, handoff-check) |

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
renews runs/signoff.csv from the run. Run layout-5 took 10 minutes from the
clock tree to hold repair (its placement was layout-4's, 21 minutes from
synthesis), 40 minutes of global routing, 2 h 22 min of detailed routing
(42.4 GB on 8 threads), 8 minutes for the ECO and final stages, and 42
minutes for signoff's run; it runs outside CI.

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

Open items: the hold miss at FF above (run layout-5; layout-5b's ECO is the
attempt at it), and the own row in signoff/pending for the Liberty timing
models (a group of camera outputs whose model arrivals are up to 18.8 ps
early, from output buffers that stand 60 to 90 um from their pins). The ECO
stage mends timing and slew by threshold-voltage swaps only, since the
detailed router, given a few changed nets on a routed database, takes up the
whole design again (runs/layout-3.rst). The Design review table lists the design's
own open findings.
