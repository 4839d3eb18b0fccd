Run layout-5: clock slew at the register pins
=============================================

Run layout-4b (runs/layout-4.rst) ended SIGNOFF OPEN with one item on the
pending list that the layout sets: 14 register clock pins over sign-off's
60 ps slew bar at TT, the worst 75.8 ps. Layout-5 takes layout-4's placement
(the same RTL, frozen at commit 98b88a4, and the same constraints) through a
changed clock-tree stage and every stage after it, by ``make layout`` with 8
threads at commit 20e013d. The stages up to placement were unchanged, so
their stamps held.

Cause
-----

Read from layout-4b's final database with sign-off's TT parasitics
(build/signoff/full/parasitics/TT.spef) in an OpenROAD session of the flow's
libraries at TT:

=====================================  =========  =============================================
clock pin                              slew (ps)  driver and geometry
=====================================  =========  =============================================
u_acc.moment[7].sum_low[10] (and 8     75.8       clkbuf_3_1__f__110315_ at (83.2, 116.4); its
others)                                           nine flops at x 34 to 58, y 80 to 85
u_acc.moment[7].term_high[3..6]        61.4       clkbuf_3_2__f__110315_ at (71.2, 73.2); its
                                                  six flops at x 26 to 36, y 109 to 129
cam_out_valid                          65.8       clkbuf_7_127__f_clk_port_regs at (199.6, 240.4),
                                                  whose net reaches leaf buffers at x 241 and 295
u_ts_bank[0] clock pin                 62.0       its buffer at (34.6, 226.4), pin at (22.5, 251.1)
u_ts_bank[7] clock pin                 61.2       its buffer at (296.0, 224.0), pin at (305.7, 251.1)
=====================================  =========  =============================================

The clock-tree builder places each branch point of a gated tree on an H-tree
over its flops and moves a point that falls on a macro out of it. The flops
of ``u_acc.moment[7]`` lie below and beside u_ts_bank[1] and [2], so their
leaf buffers were pushed 40 to 60 um east, behind u_ts_bank[2], and the
leaf wires ran back across. The macro clock buffers were placed beside the
chosen leaf driver, one buffer for up to 70 um, which left 35 um of wire
between the buffer and the macro's clock pin at the top corner of the
2048x39 macros. Threshold swaps of those drivers lowered the worst pin by 1.2
ps (SLVT) and 3.0 ps (BUFx24), so the wires, not the drivers, set the slew.

Fix (flow/cts.tcl, commit 20e013d)
----------------------------------

- After the tree is built, each tree buffer that drives flops, clock gates
  or dummy loads, and whose loads' centroid lies more than 12 um from it,
  moves onto the load nearest that centroid; the builder's dummy loads on its
  net move with it. Leaves go first. The upper levels stay where the builder
  put them.
- A flop more than 35 um from its leaf buffer gets a buffer of its own
  beside it, fed from the leaf buffer's input net, so that it keeps the
  leaf's depth.
- Each macro's clock buffers run from the leaf driver to the pin, the last
  one beside the pin (a single buffer at the pin where the leaf driver is
  within 10 um).

Trials of the stage on layout-4's placement (scratch build folders, the same
placement database, OpenROAD's placement estimate with the clock wire RC of
M5 at TT; that estimate read 130.6 ps at ``cam_out_valid`` where the routed
layout read 65.8 ps, so it ranks pins and does not predict the routed
figure):

==========================  ==========  ============  ===========  ========  =========
stage as run                worst flop  flop pins     clk mean     balance   stage
                            clock slew  over 60 ps    latency      buffers   hold WNS
==========================  ==========  ============  ===========  ========  =========
layout-4 (before)           130.6 ps    131           598.7 ps     171       -110.4 ps
every tree buffer moved     79.0 ps     2             654.3 ps     481       -149.9 ps
leaf buffers moved          79.1 ps     2             618.5 ps     162       -96.4 ps
leaves, outliers, macros    44.6 ps     0             618.6 ps     165       -95.4 ps
==========================  ==========  ============  ===========  ========  =========

Moving every level lengthened the upper wires and raised the latency by 55 ps,
so only leaves move. The two pins left at 79 and 62 ps were single flops 106
and 80 um from the rest of their leaf (``u_acc.stage_last[4]``,
``u_solver.fitted[7]``), which the outlier buffers took; 18 flops got one.

Stages
------

Each stage's own figures (flow SDC, SS and FF; estimated wires up to global
routing, extracted wires in the ECO stage), from build/pupil_tracker/logs of
``make layout NUM_THREADS=8``.

===================  ===============================================================
stage                result
===================  ===============================================================
clock tree           372 gates moved to their flops; 108 of 3,172 tree buffers moved
                     to their loads (3,530 um in all); 18 outlier flops on buffers of
                     their own; 165 balance buffers; clk mean latency 618.6 ps,
                     ring_clk delayed to 579.8 ps; setup -37.5 ps (372 s)
stitch               16 chains of 1,166 flops, 10 lockup latches (61 s)
hold                 two rounds, hold -103.1 to +5.0 ps; setup -45.0 ps (243 s)
global route, first  first route with no GCell over capacity (26 min, against 12
run (20e013d)        GCells over in layout-4); setup repair to +0.04 ps; hold repair
                     -26.1 to +2.3 ps with 334 cells; the route after it ended
                     congested, and setup fell to -155.7 ps at the camera's first
                     stage (2,478 s). Detailed routing was stopped in its first
                     iteration (17 minutes)
global route         the same to hold repair; setup repair after the rerouting (4
(db3440e)            cells sized up, 27 swapped to a faster flavour) from -155.7 to
                     +0.04 ps; hold +2.4 ps; the last route still reported
                     congestion (2,406 s)
detailed route       28,666 violations after the first iteration, 3,342, 1,763, 22,
                     then 0 in the fifth; 8,535 s (2 h 22 min), 42.4 GB on 8 threads
ECO                  extracted: setup -14.8 ps, hold -22.7 ps; 1,029 hold swaps to
                     -5.5 ps, where 67 scan-input endpoints stayed under the 5 ps
                     aim; 31 setup swaps to +5.0 ps; 2 slew swaps; 1,066 swaps in
                     all (416 s)
final                fill, DEF, GDS and picture (61 s)
===================  ===============================================================

Routed layout (runs/layout-5.png, the final stage's picture, scaled down):

.. image:: layout-5.png

The ECO stage's hold figure, -5.5 ps at FF in the flow SDC, is a scan path
from ``u_solver.file[12][14]``'s output straight into
``u_acc.product3[18]``'s scan input: no cell lies between the two flops, both
are RVT already, and the capture clock arrives 36.4 ps after the launch
clock. The stage swaps only data cells, so such an endpoint keeps its miss.

The first global-route run's timing report (build/pupil_tracker/reports/
7_groute_timing.rpt of that run) and a session on its database with the
global-route parasitics read the cause of the -155.7 ps: on
``cam_in_data[226]`` the pin net carried 14.7 fF and the port buffer's net
19.4 fF to a hold cell 5 um away, so the BUFx2 port buffer drove a 100.6 ps
slew and the hold cell after it took 159.1 ps. Those are detours of the route
after hold repair, which ended congested in the north-west camera band. The
stage now repairs setup once more after that route by sizes and threshold
flavours only (no buffer taken out, none added to the band), and its last
route takes 30 iterations.

Global routing took 40 minutes against 1 h 43 min in layout-4: the first
route ended with no GCell over capacity, so the repairs' reroutes found room.

Not changed, and seen in the probes
-----------------------------------

- The wire from ``clk_port_buffer`` at the clk pin to the root buffer
  ``clkbuf_0_clk_port`` carries 185 ps of slew at TT in layout-4b (104 ps of
  stage delay at SS, about a sixth of the latency). It is not a register
  clock pin, so sign-off's bar does not judge it; buffering that wire would
  lower the insertion delay. Not tried in this run.
- The camera outputs' 289 pins share a 17 um band at the north-east corner
  (x = 327.8 um, y 254 to 271 um), beside u_ts_bank[7]. Placement put the
  port buffers of ``cam_out_data[170]`` to ``[199]`` 60 to 90 um west of their
  pins, so each drives about 48 ps (SS) of wire to its pin, where
  ``cam_out_data[0]``'s buffer drives 1.6 ps. That wire is the part of the
  clock-to-output path that the hand-off timing models carry least well
  (handoff_models row in signoff/pending): at SS the func model's arc for
  ``cam_out_data[174]`` is 747.2 ps against 759.0 ps of flat timing, both
  without derates.

Sign-off (run layout-5)
-----------------------

``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` at commit db3440e, with
every layout stage's stamp valid, ran ``signoff run`` whole (2,522 s). It
ended SIGNOFF FAIL: 26 checks passed; failed slack and clocks.

=============================  ==================================  ===========================
check                          layout-5                            layout-4b
=============================  ==================================  ===========================
clock slew at TT (60 ps)       43.6 ps, no pin over                75.8 ps, 14 pins over
setup, every mode, SS          +5.0 ps (func, capture, bist, tap)  +4.2 ps
hold, every mode, FF           -5.5 ps, 24 endpoints, -46.8 ps in  +3.0 ps
                               all, in each mode
hold at TT and SS              +2.0 ps, +10.7 ps                   +9.8 ps, +16.5 ps
port skew, func SS (50 ps)     33.9 ps                             32 ps
routing, DRC, LVS              pass (no floating patch found)      one floating M4 patch
IR at workload power (2.4%)    1.15% at 82.5 mW                    1.14% at 82.5 mW
clock latency, clk SS          517.5 ps mean arrival               (not recorded)
=============================  ==================================  ===========================

- clocks: every slew and port-skew item passed; the check failed only on
  its pending row, which no longer matched a miss ("remove the row"). The
  row is removed.
- slack: hold at FF, the worst ``u_solver.file[12][14]`` to
  ``u_acc.product3[18]``'s scan input, the path the ECO stage could not mend
  (above). The ECO stage's own list of its 20 worst hold endpoints held 18
  scan inputs and two ``D`` pins of ``u_ts_bank[7]``; the same worst path
  misses in every mode, since each mode times the scan path's hold.

runs/signoff.csv holds run layout-5's figures (written by ``--record``).

Run layout-5b: clock buffers in the ECO's hold swaps
----------------------------------------------------

The ECO stage's hold swaps tried only a path's data cells and its capturing
register. On a scan path from one flop's output straight into the next
flop's scan input there is no data cell, both flops were RVT, and the miss
is the skew between the two leaves. The stage now also tries, for each hold
endpoint under its aim, the launch register's leaf buffer and that leaf's
parent one flavour slower and the capture register's leaf and parent one
faster, and an RVT cell tries LVT (the platform's RVT library at FF is the
faster of the two on some cells). Every swap is still timed over the whole
design and kept only under the same rules (flow/vt_swap.tcl, commit 1a51d8e).

Run layout-5b redid the ECO stage with that code on layout-5's routed
database (build/pupil_tracker/7_route.odb, copied to a scratch build folder)
by a session script on 4 threads, then the ECO apply step, the patch removal
(none found) and the final stage's fill and streaming, not by make:

- an ECO trial with the leaf buffers alone ended hold at -0.9 ps (two scan
  endpoints); with the parents as well, the stage ended hold at +2.5 ps and
  setup at +5.1 ps by its own figures, with 1,090 swaps of which 670 are
  clock buffers (446 BUFx12f and 50 BUFx8 to RVT, 63 BUFx12f and 111 BUFx8
  to SLVT); SLVT share 1.6%.
- a probe session with sign-off's libraries (its SEQ copies included), its
  SPEF of run layout-5 (the swaps change no wire), its helper and each mode
  SDC, on layout-5b's final database, read hold +2.5 ps at FF, +5.5 ps at TT
  and +6.3 ps at SS, and setup +1.5 ps at SS (func, capture, bist, tap;
  shift +219.3 ps), in every mode. The same session on layout-5's database
  read hold -5.46 ps at FF, as sign-off did.
- ``signoff run signoff/pupil_tracker.toml --only
  parasitics,slack,clocks,electrical -D layout=build/eco5b/7_final -j 4
  --out build/signoff/layout-5b``: parasitics, electrical (31 of 31) and
  slack (90 of 90) pass, and so does clocks (55 of 55: clock-pin slew
  43.6 ps at TT, port skew 36.5 ps in func at SS). Sign-off's figures: setup
  +1.5 ps at SS, hold +2.5 ps at FF (SIGNOFF PARTIAL, 4 checks passed, 2,432 s).

No whole run has judged layout-5b: the hand-off views, own checks and
final-netlist simulations of this file are layout-5's.

Own checks, hand-off and simulations (run layout-5)
---------------------------------------------------

Run by the same ``make signoff`` on layout-5's final database (logs in
build/signoff/layout_checks.log and beside.log of that run):

- own checks pass: 16 chains of 1,166 flops with 10 lockups, SLVT 1.7%,
  hold buffers 2.77% of cell area (6,068 cells), utilization 55.9%, aspect
  1.201:1, pin sides, taps, scan enables; scan shift through all 16 chains
  (2,356 cycles) and the four-state reset check on the final netlist; every
  self-test failed on its bad input as it should.
- clock report (SS, func): clk registers 519.7 to 607.3 ps (mean 556.4),
  macros 559.4 to 608.2 ps, skew 88.5 ps; ring_clk 576.8 to 583.0 ps; tck
  200.7 to 211.9 ps.
- IR figure: 1.43% (VSS) at 103.1 mW, 1.25 times the saccade burst's 82.5
  mW (BIST 71.9 mW), limit 3%.
- hand-off views (25 files): LEF and both netlist checks pass; the timing
  models miss the 10 ps margin at a group of camera outputs (func and shift:
  12 checks at SS up to 14.0 ps, 32 at FF up to 17.5 ps), the handoff_models
  row; the hand-off self-tests pass.
- final-netlist simulations: TAP (IDCODE, BYPASS, BIST with a TAP reset and
  a planted stuck bit), BIST with results read back, and the 16-chain shift
  pass; merge fault campaign 951 of 951; bench probes pass.

Run layout-5c: the whole run of the ECO's clock-buffer swaps
------------------------------------------------------------

``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` at commit f3f9076 with
the build folder of run layout-5: every stage up to detailed routing kept its
stamp, and the ECO stage (commit 1a51d8e's code) and the final stage ran
again by make. The ECO ended as in layout-5b: 1,090 swaps, hold +2.5 ps and
setup +5.1 ps by its own figures, after six hold passes that kept 18 swaps
each without moving the worst endpoint (548 s, 3.5 GB; final 58 s).

Sign-off's run (build/signoff/full, 2,662 s on 8 cores beside the own
checks): **SIGNOFF PASS**, 28 checks passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record.

===========================  ========================================================
item                         figure
===========================  ========================================================
setup, SS                    +1.5 ps in func, capture, bist and tap
                             (cam_in_data[149] to u_cam.stage1_data[149]); shift
                             +219.3 ps
hold                         +2.5 ps at FF in every mode
                             (u_gate.u_slots.row_stamp[3][6] to
                             u_ts_bank[4].u_bank.sweep_addr[10]/SI), +5.5 ps at TT,
                             +6.3 ps at SS
output setup and hold        +178.3 ps at SS, +29.1 ps at FF, every mode
clock-pin slew, TT           43.6 ps, 0 of 18,859 pins over 60 ps
port skew, func, SS          clk 36.5 ps, ring_clk 5.8 ps, tck 22.5 ps
electrical                   31 of 31: worst slew 313.7 ps at SS (limit 320), worst
                             load 15.5 fF (limit 23.0)
power, workload, TT          82.68 mW
IR drop, workload            VDD 0.69%, VSS 1.15% (8.0 mV), limit 2.4%
routing, DRC, LVS            0 opens, 0 shorts, 0 rule violations; deck 258 rules
                             clean; LVS clean
equivalence, RTL             every output, register and macro input proved; 64
                             random runs of 20,000 cycles equal
mutants                      28 of 30, control 18 of 20
===========================  ========================================================

runs/signoff.csv was written by this run (hold 2.5 ps, setup 1.5 ps, power
82.68 mW).

``make signoff`` ended with exit status 1, only from the four hand-off model
checks, which missed the 10 ps margin at the same camera output group as
layout-5 (12 port checks at SS up to 14.0 ps, 32 at FF up to 17.5 ps), the
handoff_models row. Everything else passed:

- own checks: 16 chains of 1,166 flops, 10 lockups; SLVT 1.8% (2,376 of
  130,924 cells); hold buffers 2.77% (6,068); utilization 55.9%, aspect
  1.201:1, pin sides, taps, scan enables; scan shift of 16 chains (2,356
  cycles) and the four-state reset on the final netlist; every self-test
  failed on its bad input.
- clock report (SS, every mode): clk registers 520.4 to 625.3 ps (mean
  559.3), macros 556.2 to 602.1 ps, skew 104.9 ps (layout-5: 88.5 ps, the
  clock-buffer swaps); ring_clk 576.8 to 583.0 ps; tck 200.7 to 211.9 ps.
- IR figure: 1.43% (VSS) at 103.4 mW, 1.25 times the saccade burst's
  82.68 mW (BIST 72.12 mW), limit 3%.
- hand-off views: LEF and both netlist checks pass; models as above.
- final-netlist simulations (TAP, BIST with results read back, 16-chain
  shift), merge fault campaign (951 of 951 planted faults caught) and bench
  probes pass.
