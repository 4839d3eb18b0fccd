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

![Routed layout, run layout-6b](runs/layout-6.png)

The specification is in doc/: the Pupil tracker plan (function, numerics,
floorplan, clocking, power), the Pupil tracker interface (ports, registers,
packets, TAP, resets) and the Design review table. runs/ records every run
that decided something.

## Targets and measured results

The figures come from run layout-6b (runs/layout-6.rst): `make signoff
NUM_THREADS=8 SIGNOFF_ARGS=--record` at commit b9fff6b, on the RTL frozen at
commit 98b88a4, with layout-6's stages up to detailed routing (their stamps
held) and the ECO and final stages run again, unless the run column names
another. The picture is layout-6b's final layout. **`signoff run` ended with
SIGNOFF PASS**: 28 checks passed, none failed, none pending. `make signoff`
ended with exit status 0: the project's own checks with their self-tests,
the IR figure, the clock report, the hand-off views with their checks, the
final-netlist simulations, the merge fault campaign and the bench probes
passed.

The RTL has changed since that layout: commit 727a72b (design review R20 and
R21, small pupils and glint allocation at the pupil edge) is in main and
passes the RTL checks of run bench-3 (bench 12 of 12, solve 418 cycles,
lines 99.4%, branches 98.5%, mutants 93.3%, control 85%; runs/bench-3.rst).
Its first layout, run layout-7 (runs/layout-7.rst), was made by `make
signoff NUM_THREADS=8` from an empty build folder with the flow of commit
7e2482f and is not signed off: a whole `signoff run` on it (commit 53662d1)
ended with SIGNOFF FAIL, 27 checks passed, electrical failed (one net of 116
loads at 0.360 ns against the 0.32 ns slew limit at FF, one AOI21x1 output
at 24.45 fF against 23.04 fF) and record failed (the new RTL's figures
against layout-6b's record). Its setup (+6.9 ps at SS), hold (+5.2 ps at
FF), clocks, DRC, LVS, equivalence and gatesim (24 of 24, the radius and
reacquire runs on the final netlist among them) passed. Global route's
design repair with margins (commit bfb3997, run layout-8) did not mend the
electrical miss: layout-8 failed it on the same two nets. An ECO route
stage that splits those nets on the routed database and routes the changed
nets with every other wire held (commit a33afad, run layout-8b) left no pin
over a limit, but sign-off's DRC failed on nine corner spacings of about
19.7 nm against 20 nm between new and held wires (runs/layout-8.rst). Run
layout-9 (runs/layout-9.rst), the whole flow from an empty build folder on
a new machine at commit 0c99245, which draws the close held shapes 2 nm
larger in a second routing session, was stopped in that stage: the grown
shapes left the router 21 markers it did not clear, and routing the nets
of the close shapes again in place of growing them (commit 18d3e45,
tried by hand on layout-9's patch) found more close shapes in each session
(194, then 350). `make layout` on this RTL therefore stops in the ECO route
stage; the next attempt moves the fix to global route. Every layout figure
below, and release 1.2, is of the RTL before commit 727a72b.

Commit f3b2924 mends four RTL defects (the glint age limit of 15, a BIST run
started by a TAP reset through Update-DR, a timestamp sweep starved by a
stream that never hits the held word, and boundary register controls that
could pulse). Its RTL passes the bench and the mutant check of run bench-4
(runs/bench-4.rst) and a CI dry run on a clean clone (15 passed, 0 failed,
1,885 s, commit 373d3f9). Its layout, run layout-10 (runs/layout-10.rst),
reached global route only: the first route left GCells over capacity in
the west camera band, and every repair after it then rerouted through the
router's overflow loop. Run layout-11 (runs/layout-11.rst) orders each
port's chain of buffers and hold cells by distance from its pin before each
route (commits d8dd691, 6152471) and repeats clock tree wires over 150 um
(the tree builder had hung one leaf 332 um from its driver, 411 ps of slew
at SS): its global route ends with no GCell over capacity, setup -10.4 ps
and hold +8.8 ps on the flow's estimate, and no pin over a slew or
capacitance limit. Its detailed route, ECO and sign-off, run layout-11b
(`make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record` at commit 2543102 on
layout-11's global-route database), ended with SIGNOFF FAIL: 27 checks
passed (setup +5.2 ps at SS, hold +4.9 ps at FF, electrical, DRC, LVS,
routing, equivalence, gatesim 24 of 24, IR 0.89%), and clocks failed on
the port skew of clk at SS, 51.8 ps against 50 ps, at one register, the
head of scan chain 4 (runs/layout-11.rst). Its own checks, the IR figure
(1.24% at 1.25 times the saccade burst), the merge fault campaign and the
bench probes passed; the make was stopped before its hand-off views and
final-netlist simulations. No
layout of this RTL is signed off.

The ECO route stage (flow/eco_route.tcl, eco_route_nets.tcl,
eco_route_passes.sh, eco_route_splice.py, eco_route_check.tcl), which split
nets over a slew or capacitance limit on the routed database, is out of the
build since commit 2543102: layout-11's ECO database has no pin over a
limit. The scripts stay in the tree and run at commit 255e60c, whose
Makefile calls them between the ECO and final stages.

| target | limit | measured | run |
|---|---|---|---|
| sustained intake | 2.0 cycles per event | 2.000 | layout-6b (signoff bench) |
| batch close to ellipse | 512 cycles | 406 | layout-6b |
| fitted events dropped | 0 at full rate | 0 | layout-6b |
| bench runs passing, RTL and both netlists | 12 of 12 | 12 of 12, gatesim 24 of 24 | layout-6b |
| coverage | 90% of lines and branches | 99.3% and 98.6% | layout-6b |
| mutants caught | 26 of 30, 14 of 20 control | 93.3%, control 90% | layout-6b |
| cells | planned 100,000 (limit 150,000) | 112,492 logic cells, 130,934 placed | layout-6b |
| outline | 53%, 1.2:1, die under 90,000 um2 | core 323.892 x 269.730 um (1.201:1), die 89,946 um2, 55.9% of the core without taps and fill | layout-6b |
| setup, every mode, SS | 0 | +3.5 ps (func, capture, bist, tap; shift +215.7 ps) | layout-6b |
| hold, every mode and corner | 0 | +0.3 ps at FF, +4.8 at TT, +7.1 at SS | layout-6b |
| slew and capacitance | Liberty's | none over | layout-6b |
| routing, DRC, LVS | clean | pass | layout-6b |
| clock-pin slew at TT, port skew | 60 ps, 50 ps | 46.7 ps, no pin over; port skew 37.5 ps (clk, func, SS) | layout-6b |
| RTL against netlist | equivalent | passes | layout-6b |
| IR drop at workload power | 2.4% | 1.14% at 82.6 mW (8.0 mV) | layout-6b |
| IR drop at 1.25 x larger of saccade and BIST power | 3% | 1.42% (VSS) at 103.3 mW, 1.25 x the saccade burst (BIST 72.1 mW) | layout-6b (own script) |
| chains | 16, within 10 flops | 1,166 each, 10 lockups | layout-6b (own script) |
| SLVT share | at most 32% of cells | 1.8% | layout-6b (own script) |
| hold buffers | under 8% of cell area | 2.78% (6,080 cells) | layout-6b (own script) |
| scan shift, four-state reset | pass | pass on the final netlist: 16 chains, 2,356 shift cycles; four-state reset pass | layout-6b (own scripts) |
| TAP, BIST and shift on the final netlist | pass | IDCODE, BYPASS, BIST with results read back, 16 chains: pass | layout-6b (own scripts on signoff's gatesim) |
| merge paths under test (design review R15) | every planted fault caught | 951 of 951 | layout-6b (make merge-faults) |
| hand-off views | each view's check passes | LEF and netlists pass; the ten timing models (func, shift, capture, bist and tap at SS and FF) within 10 ps at every port check (largest +3.1 ps at SS, +2.6 ps at FF) | layout-6b, views of release 1.2 (make handoff, handoff-check; runs/layout-6.rst) |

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
minutes for signoff's run; layout-5c's ECO and final stages took 10
minutes and signoff's run 44. Run layout-6 took 6 minutes of placement, 9
minutes from the clock tree to hold repair, 29 minutes of global routing and
2 h 47 min of detailed routing (43.2 GB on 8 threads); layout-6b's ECO and
final stages took 12 minutes, signoff's run 45 and the whole `make signoff`
87 minutes. Run layout-7 (the RTL of commit 727a72b, placement density 0.40
with a free site beside each cell) took 40 minutes from synthesis through
global routing, 1 h 43 min of detailed routing (42.7 GB on 8 threads) and 4
minutes of ECO, and its signoff run 36 minutes. None of it runs in CI.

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
b9fff6b), with the hand-off views written again by `make handoff` at that
commit: Liberty models for all five modes, and integration notes
(doc/integration.rst) whose figures are all from that build. `signoff run
signoff/pupil_tracker.toml --release` on it ended with SIGNOFF PASS (29
checks passed, none open; record 19 of 19; runs/README.rst). Signed off:
every check of sign-off's, at every mode and corner it judges, and the
project's own checks listed above. Release 1.1 (commit 6f60847) has the same
layout with models for func and shift only; release 1.0 (commit f3f9076, run
layout-5c) has models that miss the project's 10 ps margin at
cam_out_data[170] to [199] and cam_out_valid. Both are superseded. Open:

- the Design review table's open rows: R20 to R30, whose RTL passes the bench of run bench-3 and
  gatesim on layout-7's final netlist, but whose layout has not passed
  sign-off (layout-7 and layout-8 fail electrical, layout-8b DRC, and
  layout-9 stopped in its ECO route), R23 (a glint near the pupil's edge from a
  core reset) and R25 (fits of arcs of 135 to 180 degrees) only partly fixed
  (doc/design_review.rst).

Known weaknesses, found by runs and probes and not mended:

- release 1.2 (layout-6b): hold at FF is +0.3 ps and setup at SS +3.5 ps,
  thin margins; hold closure rests on 663 clock-buffer flavour swaps; clk
  register skew at SS is 108.4 ps. Layout-7 (new RTL, not signed off) came
  to the ECO stage with hold at -9.2 ps and needed 41 swaps, but its clk
  skew grew to 140.9 ps at SS and 113.9 ps at FF.
- layout-6b's ECO hold passes thrashed, and its worst setup figure was
  stale (-2,600 ps); layout-7's ECO stage, which brings the required times
  up to date, read its worst setup equal to its path search and ended after
  two hold passes.
- design repair at global route left nets at their slew limit on the
  estimate, which extraction exceeds by about 13% (layout-7's electrical
  miss); the repair now keeps a 20% slew and 10% capacitance margin (run
  layout-8, global route only).
- an ECO that adds cells on the routed database routes the changed nets
  only with every other wire held as special wires (flow/eco_route_nets.tcl),
  and the router then applies neither the held nets' non-default rules nor
  the layers' corner and end-of-line spacing against them; layout-8b failed
  DRC on nine such gaps, and growing the close held shapes (layout-9) left
  markers (runs/layout-9.rst). The cells beside a new buffer are found by a
  box of 3 um by one row.
- detailed routing takes 1 h 43 min and 42.7 GB on 8 threads (layout-7), 1 h
  58 min and 43.8 GB (layout-8) and 2 h 25 min and 43.1 GB on a new machine
  of the same kind with the same markers (layout-9), and 4 h 18 min and
  43.3 GB on this machine with 27,878 markers after the first iteration
  (layout-11b, cause of the longer time not found), against an aim of one
  hour and 30 GB: the lower cell and pin density cut each iteration's time
  by a third against layout-6, but the first iteration still ends with
  about 29,000 markers, two thirds of them on M2, and the cause of that
  count is not found.
- a scan chain's head is a port register through its scan_in port, and
  the stitching stage picks it after the clock tree stage has balanced the
  port registers: layout-11b's head of chain 4 is clocked 51.8 ps after the
  port registers' mean at SS, over sign-off's 50 ps port skew limit.
- the south-west and south-east corners below y = 50 um stay filler only
  in layout-7: spreading moved cells outwards, but no unit is placed by the
  data flow.
- port buffers are held within 20 um of their pins by placement and by the
  floorplan check alike; the farthest stands at 19.8 um, so a later
  legalization that moves one by 0.2 um fails the check.
- the solver's address-range assertion runs only in the bench probes; four
  control mutants are argued unreachable rather than caught; the merge fault
  campaign plants faults on RTL signals of one bank of each kind; power is
  taken over fixed windows; the scan shift simulation is zero-delay; the
  timing models cover SS and FF only.
- a stream that keeps one timestamp bank busy in every cycle without
  hitting its held word now holds `evt_ready` low for up to 12 cycles once
  in each time-base code, so that the bank's sweep takes a word (design
  review R16). At 1 GHz with TIMEBASE 1000 such a stream gets one event
  every two cycles only to within about 0.05% (0.15% at worst), and at
  TIMEBASE 1 it loses about 41% of the port's cycles (bench probes of the
  one_bank run's first starved phase; Pupil tracker plan, section Timestamp
  store).
- in the RTL of commit 727a72b (run bench-3): fits that converge from
  acquisition can be accepted a few pixels off, so R20's 1 px bound holds
  only once tracking has settled; after a jump or a size change clusters
  still take edge events for 11 to 14 batches before they expire; the
  code-6 check can reject a large pupil that the window cuts to two side
  arcs for a few batches after a recentre; control mutant 93 (a decay
  register reloaded in cycles where nothing reads it) survives, argued but
  not proved equivalent; the reset of the candidate entries and settled bits
  cannot be seen at the ports.

The ECO stage mends timing and slew by threshold-voltage swaps only, since
the detailed router, given a few changed nets on a routed database, takes up
the whole design again (runs/layout-3.rst, runs/layout-7.rst).
