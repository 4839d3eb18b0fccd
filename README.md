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

![Routed layout, run layout-1](runs/layout-1.png)

The specification is in doc/: the Pupil tracker plan (function, numerics,
floorplan, clocking, power), the Pupil tracker interface (ports, registers,
packets, TAP, resets) and the Design review table. runs/ records every run
that decided something.

## Targets and measured results

The figures come from run layout-1, the routed layout of the RTL at commit
384e452 (the first RTL freeze), signed off with the scripts of commit
36fd7a4, unless the run column names another. The block is not signed off:
`signoff run` ends with SIGNOFF FAIL, and every miss stands in
signoff/pending with its figure. The RTL was frozen again at commit 98b88a4;
its layout, run layout-2, reached global routing with the flow's own figures
in runs/layout-2.rst and has no sign-off figures yet.

| target | limit | measured | run |
|---|---|---|---|
| sustained intake | 2.0 cycles per event | 2.000 | layout-1 (signoff bench) |
| batch close to ellipse | 512 cycles | 406 | layout-1 |
| fitted events dropped | 0 at full rate | 0 | layout-1 |
| bench runs passing, RTL and both netlists | 12 of 12 | 12 of 12, gatesim 24 of 24 | layout-1 |
| coverage | 90% of lines and branches | 99.3% and 98.5% | layout-1 |
| mutants caught | 26 of 30, 14 of 20 control | 28 and 18 | mutants-3 (RTL of 98b88a4) |
| cells | planned 100,000 (limit 150,000) | 110,889 logic cells | layout-1 |
| outline | 53%, 1.2:1 | core 323.892 x 269.730 um (1.201:1), die 89,946 um2 | layout-1 |
| func setup at SS | 0 | -26.7 ps (16 endpoints) | layout-1 |
| hold, every mode and corner | 0 | -375 ps in shift, -28 ps in func | layout-1 |
| setup in capture, tap, shift, bist | 0 | -13.9, -13.9, -4.9, -3.0 ns (unbuffered BIST select) | layout-1 |
| slew and capacitance | Liberty's | 1,095 pins over, one unbuffered net | layout-1 |
| DRC, LVS, routing | clean | clean, 0 router markers | layout-1 |
| clock-pin slew at TT, port skew | 60 ps, 50 ps | 58.8 ps, 53.0 ps of 500 allowed in shift | layout-1 |
| IR drop at workload power | 2.4% | 1.92% VDD, 2.04% VSS at 81.7 mW, macro power counted once, steady window | layout-1 (signoff --only power,ir) |
| IR drop at 1.25 x larger of saccade and BIST power | 3% | 4.51% on the 21.6 um top mesh; 2.54% in trials of the 7.2 um mesh | layout-1 (own script) |
| chains | 16, within 10 flops | 1,161 to 1,162, 4 lockups | layout-1 (own script) |
| SLVT share | at most 32% of cells | 1.5% | layout-1 (own script) |
| hold buffers | under 8% of cell area | 6.71%; 4.40% at global route | layout-1, layout-2 (own script) |
| scan shift, four-state reset | pass | pass on the final netlist | layout-1 (own scripts) |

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
| `make handoff` | GDS, netlists, LEF, Liberty, SPEF, per-mode SDC, chain and TAP tables into build/pupil_tracker/handoff/; `make handoff-check` checks them |
| `make clock-report` | insertion delay and skew of every clock in every mode at SS and FF, on the final database |
| `make merge-faults` | plants stuck bits and slow merges in the merge paths and runs the BIST on each |
| `make bench-probes` | binds the solver address-range assertion and the cross_ack watch into a bench of its own |

Stages rerun only when the content of their inputs changes. Make build/ a
link to a folder outside the checkout.

## Layout and sign-off

`make layout` takes the design from synthesis to a filled, streamed GDS:
synthesis, floorplan, scan flop swap, power grid, placement, clock tree, scan
stitching on the built tree, hold repair, global and detailed routing, a
timing ECO on the extracted wires of the routed database, fill and
streaming.
`make signoff` does that from a clean checkout and then runs `signoff run`
whole, the project's own checks with their self-tests, the power-source check
and the IR figure at 1.25 times the larger of the saccade-burst and BIST
power. It takes several hours and runs outside CI.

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

Open items, each in signoff/pending with its figure from layout-1: the BIST
select net, shift-mode hold on the functional crossings between `clk` and
`ring_clk`, port buffers, the last 27 ps of func setup and hold, the IR
figure at 1.25 times the larger power, and the RTL comparison. The RTL of commit 98b88a4 and the flow since commit
0c0db2f address each of them (runs/README.rst, RTL freeze, and
runs/layout-2.rst), but no sign-off run has judged a layout of that RTL yet.
The ECO stage's routing step does not yet work: on a routed database the
detailed router took up every net rather than the changed ones, and was
stopped at 1.46 million violations and 44.5 GB (runs/layout-2.rst), so
`make layout` cannot yet finish. The hand-off check finds the Liberty models
17 to 110 ps optimistic against
flat timing on layout-1, because `write_timing_model` drops the derates and
keeps one delay per arc. The Design review table lists the design's own open
findings.
