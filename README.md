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

![Placed layout, run place-2](runs/place-2.png)

The specification is in doc/: the Pupil tracker plan (function, numerics,
floorplan, clocking, power), the Pupil tracker interface (ports, registers,
packets, TAP, resets) and the Design review table. runs/ records every run
that decided something.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| sustained intake | 2.0 cycles per event | 2.000 | bench-2 (signoff bench) |
| batch close to ellipse | 512 cycles | 406 | bench-2 |
| fitted events dropped | 0 at full rate | 0 | bench-2 |
| bench runs passing on RTL | 12 of 12 | 12 of 12 | bench-2 |
| mutants caught | 85% of 30, 70% of 20 control | 90% and 70% | mutants-2 |
| MULTIPLIERS | 7 to 11, admissible only | 7 (only admissible value, P = 14) | synth-1 |
| cells | planned 100,000 (limit 150,000) | 111,216 logic cells | place-2 |
| outline | 53%, 1.2:1 | 324.1 x 269.7 um core (1.202:1), 53.5% placed | place-2 |
| placed func WNS at SS | -50 ps | -12.8 ps (TNS -0.24 ns) | place-2 |
| SLVT share | at most 32% of cells | 1.4% | place-2 |
| four-state control outputs after reset | none unknown | pass on the synthesized netlist | four-state-1 |

A first clock tree (`make cts`, run cts-1) leaves func WNS at -116 ps and
hold at -22 ps at SS, led by the camera's first clock gate. Scan stitching,
routing, GDS, the fast corner, IR drop and the other modes have not been run
yet, so the block is not signed off.

## Using the repository

The tools are the machine's Yosys (with read_slang), OpenROAD, Verilator,
Icarus Verilog, Python 3 with pytest, and the `signoff` command, which is the
project's sign-off and is needed for the tests. The ASAP7 platform files are
read in place from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through .ci/run, is:

    make ci

It runs the model's tests, checks that tests/cases equals the model's output,
runs `signoff run signoff/pupil_tracker.toml --only lock,design,bench,mutants`,
takes the flow through placement (failing on an unconstrained endpoint, an
SDC object that matches nothing, an illegal macro or an unconnected supply),
runs the floorplan check and the four-state check with their self-tests, and
runs `signoff run --early` on the placed database. It ends with a line
`N passed, N failed`.

Other targets:

| target | what it does |
|---|---|
| `make flow` | synthesis, floorplan, scan swap, power grid and placement into build/pupil_tracker/ |
| `make cts` | clock tree and repair on the placed database (not yet in CI) |
| `make cases` | regenerate the bench cases from model/ |
| `make bench` | signoff's lock, design and bench checks |
| `make four-state` | Icarus four-state reset check on the synthesized netlist |
| `make signoff` | the floorplan and four-state checks and a whole signoff run |

Stages rerun only when the content of their inputs changes. Make build/ a
link to a folder outside the checkout.
