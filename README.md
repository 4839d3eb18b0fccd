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

![Routed layout, run layout-11c](runs/layout-11.png)

The specification is in doc/: the Pupil tracker plan (function, numerics,
floorplan, clocking, power), the Pupil tracker interface (ports, registers,
packets, TAP, resets) and the Design review table. runs/ records every run
that decided something.

## Targets and measured results

The figures come from run layout-11c (runs/layout-11.rst), the layout of the
RTL of commit f3b2924: `make signoff NUM_THREADS=8` at commit fa480d9 on
the build folder in which runs layout-11 and layout-11b had built the stages
up to detailed routing and commit c85c800's ECO had been run; each stage's
stamp hashes its inputs' content, so every stage was taken as unchanged.
The picture is layout-11c's final layout. **`signoff run` ended with
SIGNOFF PASS**: 29 checks passed, record among them (19 of 19 figures equal to runs/signoff.csv within their tolerance), none failed, none pending; frozen, antenna, rebuilt, levels and faults had nothing to judge. `make signoff` ended with exit status 0: the
project's own checks with their self-tests, the IR figure, the clock report,
the hand-off views with their checks, the final-netlist TAP, BIST and shift
simulations, the merge fault campaign and the bench probes passed.

Layout-11c differs from layout-11b only in the ECO stage, whose port skew
swaps (commit c85c800) bring the late scan chain heads' clocks back from
51.8 ps to 39.5 ps after the clk registers' mean at SS (limit 50 ps).

The ECO route stage (flow/eco_route.tcl, eco_route_nets.tcl,
eco_route_passes.sh, eco_route_splice.py, eco_route_check.tcl), which split
nets over a slew or capacitance limit on the routed database, is out of the
build since commit 2543102: layout-11's ECO database has no pin over a
limit. The scripts stay in the tree and run at commit 255e60c, whose
Makefile calls them between the ECO and final stages.

| target | limit | measured | run |
|---|---|---|---|
| sustained intake | 2.0 cycles per event | 2.000 | layout-11c (signoff bench) |
| batch close to ellipse | 512 cycles | 418 | layout-11c |
| fitted events dropped | 0 at full rate | 0 | layout-11c |
| bench runs passing, RTL and both netlists | 12 of 12 | 12 of 12, gatesim 24 of 24 | layout-11c |
| coverage | 90% of lines and branches | 99.2% and 98.4% | layout-11c |
| mutants caught | 26 of 30, 14 of 20 control | 93.3%, control 85% | layout-11c |
| cells | planned 100,000 (limit 150,000) | 115,310 cells without buffers and ties, 137,417 placed standard cells | layout-11c |
| outline | 53%, 1.2:1, die under 90,000 um2 | core 323.892 x 269.730 um (1.201:1), die 89,946 um2, 56.9% of the core without taps and fill | layout-11c |
| setup, every mode, SS | 0 | +5.2 ps (func, capture, bist, tap; shift +281.4 ps) | layout-11c |
| hold, every mode and corner | 0 | +4.9 ps at FF, +9.5 at TT, +8.7 at SS | layout-11c |
| slew and capacitance | Liberty's | none over (worst slew 0.297 ns against 0.32 ns at SS) | layout-11c |
| routing, DRC, LVS | clean | pass | layout-11c |
| clock-pin slew at TT, port skew | 60 ps, 50 ps | 35.9 ps, no pin over; port skew 39.5 ps (clk, func, SS) | layout-11c |
| RTL against netlist | equivalent | passes | layout-11c |
| IR drop at workload power | 2.4% | 0.89% at 86.5 mW (6.2 mV) | layout-11c |
| IR drop at 1.25 x larger of saccade and BIST power | 3% | 1.24% (VDD, with the BIST run's distribution) at 108.2 mW, 1.25 x the saccade burst (BIST 74.7 mW) | layout-11c (own script) |
| chains | 16, within 10 flops | 1,199 to 1,200, 10 lockups | layout-11c (own script) |
| SLVT share | at most 32% of cells | 2.7% | layout-11c (own script) |
| hold buffers | under 8% of cell area | 3.62% (8,296 cells) | layout-11c (own script) |
| scan shift, four-state reset | pass | pass on the final netlist: 16 chains, 2,424 shift cycles; four-state reset pass | layout-11c (own scripts) |
| TAP, BIST and shift on the final netlist | pass | IDCODE, BYPASS, BIST with results read back, 16 chains: pass | layout-11c (own scripts on signoff's gatesim) |
| merge paths under test (design review R15) | every planted fault caught | 951 of 951 | layout-11c (make merge-faults) |
| hand-off views | each view's check passes | LEF and netlists pass; the ten timing models (func, shift, capture, bist and tap at SS and FF) within 10 ps at every port check (largest +3.7 ps) | layout-11c (make handoff, handoff-check) |

## Using the repository

The tools are the machine's Yosys (with read_slang), OpenROAD with OpenSTA
(`openroad`, `sta`), Verilator, Icarus Verilog, KLayout, Python 3, and the
`signoff` command, which is the project's sign-off and is needed for the
tests. What a new machine lacks is installed by .ci/run when missing: pytest
for the model's tests, for the `python3` that make runs (Debian's
python3-pytest where that is /usr/bin/python3, PyPI's pytest for a separate
build such as this machine's 3.11), and xvfb with xauth (`xvfb-run`, under
which the flow renders its layout pictures from placement on). On another
machine install them first, for example:

    apt-get install xvfb xauth
    python3 -m pip install pytest

The ASAP7 platform files are read in place from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through .ci/run, is:

    make ci

It runs the model's tests, checks that tests/cases equals the model's output,
runs the bench probes and the merge fault campaign with their self-tests,
runs `signoff run signoff/pupil_tracker.toml --only lock,design,bench,coverage,mutants`,
takes the flow through placement (failing on an unconstrained endpoint, an
SDC object that matches nothing, an illegal macro or an unconnected supply),
runs the floorplan check, the four-state check and the TAP control check
with their self-tests, and runs `signoff run --early` on the placed database. It ends with a line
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
| `make tap-controls` | each of the four `tap_bsr_*` controls driven by a flip-flop, through buffers or inverters only, in the synthesized netlist (`TAP_CONTROLS_NETLIST=` another); `make tap-controls-selftest` its self-test |
| `make signoff` | `make layout`, then a whole signoff run, the own checks, the IR figure, the merge fault campaign, the bench probes and the hand-off views with their checks |
| `make handoff` | GDS, netlists, LEF, Liberty models of every mode at SS and FF with their early views, SPEF, per-mode SDC, chain and TAP tables into build/pupil_tracker/handoff/; `make handoff-check` checks them, `make handoff-sdc-report` gives each mode's worst slack under its delivered SDC |
| `make clock-report` | insertion delay and skew of every clock in every mode at SS and FF, on the final database |
| `make merge-faults` | plants stuck bits and slow merges in the merge paths and runs the BIST on each |
| `make bench-probes` | binds the solver address-range assertion and the cross_ack watch into a bench of its own |

Stages rerun only when the content of their inputs changes. Make build/ a
link to a folder outside the checkout.

## Layout and sign-off

`make layout` takes the design from synthesis to a filled, streamed GDS:
synthesis, floorplan, scan flop swap, power grid, placement, clock tree, scan
stitching on the built tree, hold repair, global and detailed routing, an
ECO of threshold-voltage swaps chosen on the extracted wires and made on the
routed database (setup, hold and slew, and port skew: a port register whose
clock arrives more than 80% of sign-off's port skew limit from its clock's
mean gets faster flavours on its clock path), the removal of router patches
that touch nothing of their net, fill and streaming.
`make signoff` does that from a clean checkout and then runs `signoff run`
whole, the project's own checks with their self-tests, the power-source check,
the IR figure at 1.25 times the larger of the saccade-burst and BIST power,
the clock report, the hand-off views with their checks and the final-netlist
simulations. The merge fault campaign, the bench probes, the own checks, the
clock report, the IR figure and the hand-off views run beside signoff's run,
since none of them reads its results; the hand-off checks and the
final-netlist simulations follow it. `make signoff SIGNOFF_ARGS=--record`
renews runs/signoff.csv from the run. On 8 threads, runs layout-11 and
layout-11b took synthesis 403 s, floorplan, scan swap and power grid 377 s,
placement 891 s, clock tree 638 s, stitching 105 s, hold repair 592 s,
global route 2,078 s (its last attempt), detailed routing 15,450 s (43.3 GB
peak) and the final stage 127 s; layout-11c's ECO took 872 s and signoff's
run 6,133 s. None of it runs in CI.

The project's own checks (scripts/, run by `make own-checks`) cover what
`signoff` does not measure: chain structure and balance against the chain
description, SLVT share, hold-buffer area, utilization, aspect and pin sides
on the final database, clock-path slew where an SDC limits it, a scan shift
through every chain on the final netlist (Icarus, zero-delay models), the
four-state reset check on the final netlist and the TAP control check, which
finds a flip-flop behind each boundary register control of the final netlist.
Each has a self-test that feeds
it a bad input (`make own-checks-selftest`).

The flow writes the scan chain description beside the database:
`scan_chains.tsv` (every element in shift order) and `scan_chains.rpt`
(chain, scan_in and scan_out port, flops, lockups).

## Release

Release 1.2 is commit 3bafd06 on run layout-6b's layout (the flow of commit
b9fff6b), of the RTL before commit 727a72b, with Liberty models for all five
modes; `signoff run signoff/pupil_tracker.toml --release` on it ended with
SIGNOFF PASS (runs/README.rst). Releases 1.1 and 1.0 are superseded. The RTL
in main has a signed-off layout, layout-11c, and no release: `signoff run
--release` has not been run on it, and doc/integration.rst still gives
release 1.2's figures. Open:

- design review R23 (a glint near the pupil's edge from a core reset) and
  R25 (fits of arcs of 135 to 180 degrees), only partly fixed
  (doc/design_review.rst).

Known weaknesses, found by runs and probes and not mended:

- setup at SS is +5.2 ps and hold at FF +4.9 ps, thin margins; timing
  closure rests on 317 hold and 2 setup threshold swaps on the routed
  database, and clk register skew is 139.9 ps at SS and 93.7 ps at FF
  (layout-11c's clock report).
- a scan chain's head is a port register through its scan_in port, and the
  stitching stage picks it after the clock tree stage has balanced the port
  registers; the ECO stage's port skew swaps mend the late heads (layout-11c:
  39.5 ps after the clk registers' mean at SS, limit 50 ps). Every one of
  the 377 clock gates is an RVT cell.
- the camera bus's first-stage flops are clocked about 104 ps before the
  mean latency that the input budget counts from, and hold 12 of the 13
  worst setup endpoints at global route (runs/layout-11.rst).
- detailed routing takes 4 h 18 min and 43.3 GB on 8 threads, with 27,878
  markers after the first iteration (layout-11b), against an aim of one hour
  and 30 GB, and against 1 h 43 min for layout-7 on a machine of the same
  kind; the cause is not found. A rebuild on a new machine (layout-11r)
  took 81 min for the first iteration with the same 27,878 markers, and a
  30 s sample of the router put its largest share, about a fifth, in its
  spacing-cost updates.
- an ECO that adds cells on the routed database routes the changed nets
  only with every other wire held as special wires (flow/eco_route_nets.tcl),
  and the router then applies neither the held nets' non-default rules nor
  the layers' corner and end-of-line spacing against them; layout-8b failed
  DRC on nine such gaps (runs/layout-8.rst, runs/layout-9.rst).
- the south-west and south-east corners below y = 50 um stay filler only:
  no unit is placed there by the data flow.
- port buffers are held within 20 um of their pins by placement and by the
  floorplan check alike; the farthest stands at 19.8 um, so a later
  legalization that moves one by 0.2 um fails the check.
- the solver's address-range assertion runs only in the bench probes; the
  bench probes starve banks 3 and 1 only; four control mutants are argued
  unreachable rather than caught; the merge fault campaign plants faults on
  RTL signals of one bank of each kind; power is taken over fixed windows;
  the scan shift simulation is zero-delay; the timing models cover SS and FF
  only, and the ECO stage times SS and FF only.
- a stream that keeps one timestamp bank busy in every cycle without
  hitting its held word holds `evt_ready` low for up to 12 cycles once in
  each time-base code, so that the bank's sweep takes a word (design review
  R16). At 1 GHz with TIMEBASE 1000 such a stream gets one event every two
  cycles only to within about 0.05% (0.15% at worst), and at TIMEBASE 1 it
  loses about 41% of the port's cycles (bench probes of the one_bank run's
  first starved phase; Pupil tracker plan, section Timestamp store).
- fits that converge from acquisition can be accepted a few pixels off, so
  R20's 1 px bound holds only once tracking has settled; after a jump or a
  size change clusters still take edge events for 11 to 14 batches before
  they expire; the code-6 check can reject a large pupil that the window
  cuts to two side arcs for a few batches after a recentre; control mutant
  93 (a decay register reloaded in cycles where nothing reads it) survives,
  argued but not proved equivalent; the reset of the candidate entries and
  settled bits cannot be seen at the ports (run bench-3).

The ECO stage mends timing, slew and port skew by threshold-voltage swaps
only, since the detailed router, given a few changed nets on a routed
database, takes up the whole design again (runs/layout-3.rst,
runs/layout-7.rst).
