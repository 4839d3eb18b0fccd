Run layout-4: the misses of layout-3 fixed at their causes
==========================================================

Run layout-3 (runs/layout-3.rst) ended with hold misses at input ports,
output setup misses at ``cam_out_data``, one clock leaf over the slew and
port-skew limits, 54 slew misses and the router's patches dropped by the ECO
stage. Layout-4 takes the same RTL (frozen at commit 98b88a4) through the flow
with the fixes below, from an empty build folder, by ``make layout`` with 8
threads. Its stages and what each attempt showed are recorded here as they
ran.

Causes read in layout-3 and the fixes
-------------------------------------

Every figure in this section was read from layout-3's sign-off reports
(build/signoff/full of that run) or from probes on its databases with the
flow's libraries and sign-off's SPEF.

Port budgets in the flow. Sign-off counts each port budget from the register
clock pin nearest the mean clock arrival (``at_mean_arrival``), chosen when the
SDC is read. The flow's stages read the SDC before any parasitics existed, so
the reference was chosen from latencies without wires: at SS its early arrival
was 517 ps against sign-off's 480 ps, and the flow saw every input hold and
output setup check 37 ps better than sign-off did. A probe that read
sign-off's SPEF before the SDC gave sign-off's slack to the picosecond
(``cam_in_valid`` hold -23.2 ps at SS). The stages now read the SDC again once
the wires have parasitics (``reread_constraints`` in flow/checks.tcl: the
clock-tree, hold, global-route and ECO stages). A probe showed that the second
read replaces the reference pin rather than adding a second input delay.

Reset ports. The flow SDC took the func mode's bound on ``rst_n`` and
``ring_rst_n`` into their synchronizers, with no hold check, but capture and
shift time the same ports into the same first stages as tester inputs, with
hold, since ``test_mode`` passes the resets around the synchronizers. Nothing
repaired that hold, and sign-off missed it by 43.3 ps at TT. The flow SDC now
sets ``reset_hold_timed``, and constraints/resets_async.sdc keeps the hold
check in the flow while every mode leaves it as before.

Input hold estimate. The flow's placement estimate made the wires from the
input pins to their port buffers about twice as slow as extraction
(``cam_in_valid``: 132 ps against 76 ps at SS). The flow SDC repairs input hold
20 ps beyond the budget (``input_hold_margin``; 0 in every mode and in the ECO
stage, which times extracted wires). A first attempt at 50 ps, paid at FF where
delay cells are 2.3 times faster than at SS, put 11 buffers before a camera
input flop and broke its setup at SS by 80 ps at the hold stage.

Camera outputs. The placement stage moved the camera flops to their pins after
global placement but left the inverter on each flop's output (the scan flop
has QN only) where the placer had put it, 130 to 180 um away, so the path
from the second stage to its pin crossed the die twice: 400 ps of wire
buffers, -40.4 ps of output setup, and the flops' QN nets, which also feed the
next flop's scan input, broke the slew limit (all 54 slew misses were camera
flops' QN and SI pins and the inverters' inputs). The stage now moves the
inverters and buffers on each camera flop's output with the flop.

Macro clocks. The clock-tree stage hung each macro's clock pin on the nearest
leaf net. Two macros, ``u_ts_bank[6]`` and ``u_ts_bank[7]``, hung on the leaf
of ``u_ts_bank[7].u_bank.s2_evict`` put the wire to both macros on that
leaf: 129 ps of clock slew at TT at its flops and 83 ps over the port
registers' mean latency. Each macro now gets buffers of its own, the first
beside the leaf's driver and fed from the net above it, each wire at most
70 um.

ECO patches. Fixed before this run (flow/eco_apply.tcl, commit fe455bd) and
judged on layout-3's database as run layout-3c.

Attempts
--------

=======  ===========================================================  ==============================================
attempt  change                                                       outcome
=======  ===========================================================  ==============================================
a        the fixes above, input hold margin 50 ps                     hold stage: setup -80.4 ps at camera inputs
                                                                      (11 buffers before each); stopped in global
                                                                      routing
b        margin 20 ps                                                 hold stage: setup -41.0 ps, hold +2.3 ps;
                                                                      global routing stalled on the camera stage's
                                                                      gated clock nets by the west pins (no end in
                                                                      15 minutes); about 2,000 hold buffers in the
                                                                      20 um beside those pins; stopped
c        camera flops in 24 columns, not 12                           hold stage: setup -33.9 ps, hold +2.3 ps;
                                                                      global routing failed (GRT-0116), horizontal
                                                                      overflow at x = 5 um by the west camera pins
                                                                      (up to 13 over a capacity of 19)
d        hold repair with HB3xp67 delay cells (RVT), not BUFx2        hold stage: 6,042 hold cells (2.79% of cell
                                                                      area), setup -33.9 ps, hold +4.4 ps; global
                                                                      routing failed (GRT-0116) with 45 GCells at
                                                                      x = 4 to 6 um over by 1 to 5 tracks
e        global routing with 150 iterations and the remainder, at     global routing left 12 GCells over by one
         most 100 GCells, left to the detailed router                 track each, all within 6 um of the west
                                                                      edge (28 minutes); setup repair then took
                                                                      WNS from -264.6 to +0.4 ps (camera inputs
                                                                      behind hold cells); hold repair had not
                                                                      ended after 30 minutes; stopped
f        10 congestion iterations for the incremental routes         global routing as in e (12 GCells, 28
                                                                      minutes); setup repair to +0.4 ps; hold
                                                                      repair, 10 passes, 292 endpoints from
                                                                      -30.9 to +3.4 ps with 232 buffers; the
                                                                      stage ended after 6,158 s (4.6 GB) with
                                                                      setup -4.6 ps and hold -16.3 ps on
                                                                      estimated wires, one camera input flop
                                                                      each; detailed routing had begun when
                                                                      the session's time ran out, and the
                                                                      next session routed from the saved
                                                                      global-route database
=======  ===========================================================  ==============================================

In attempt e the incremental routes after repair warned that global routing
had ended congested (GRT-0115) but wrote no report, and the stage's check,
which then read only the report, printed that no GCell was over capacity.
The stage now reads each call's log (commit 53d38df). Each global_route call
also sets the congestion iterations, 50 unless given, and repair reroutes its
changed nets with the last call's settings, so with a few GCells over
capacity every reroute during hold repair ran its iterations; attempt f gives
the incremental calls 10.

The hold repair takes BUFx2 in RVT whenever a buffer is allowed: a trial that
freed the HB cells still got 6,510 BUFx2. With every other buffer barred
during the repair, it took the HB cell that was left. HB3xp67 in RVT gives 26
ps at FF against 13 ps for a BUFx2, at 1.98 times that at SS for both, so a
port needs fewer cells for the same delay.

Placement of attempts c to f (runs/layout-4-place.png, from the placement
stage's picture, scaled down): the camera's two stages sit in 24 columns in
the north-west and north-east corners beside their pins, the logic spreads
over the free area.

.. image:: layout-4-place.png

Global routing's congestion report of attempts e and f (reports/7_groute_congestion.rpt),
all twelve GCells, all in the band beside the west camera pins::

    capacity:22 usage:23 overflow:1  bbox = (4.5600, 264.4800) - (5.1300, 265.0500)
    capacity:23 usage:24 overflow:1  bbox = (4.5600, 272.4600) - (5.1300, 273.0300)
    capacity:22 usage:23 overflow:1  bbox = (4.5600, 267.9000) - (5.1300, 268.4700)
    capacity:21 usage:22 overflow:1  bbox = (4.5600, 262.7700) - (5.1300, 263.3400)
    capacity:22 usage:23 overflow:1  bbox = (4.5600, 259.9200) - (5.1300, 260.4900)
    capacity:16 usage:17 overflow:1  bbox = (4.5600, 256.5000) - (5.1300, 257.0700)
    capacity:22 usage:23 overflow:1  bbox = (4.5600, 263.9100) - (5.1300, 264.4800)
    capacity:23 usage:24 overflow:1  bbox = (4.5600, 253.0800) - (5.1300, 253.6500)
    capacity:22 usage:23 overflow:1  bbox = (4.5600, 270.7500) - (5.1300, 271.3200)
    capacity:20 usage:21 overflow:1  bbox = (5.1300, 258.2100) - (5.7000, 258.7800)
    capacity:22 usage:23 overflow:1  bbox = (4.5600, 254.2200) - (5.1300, 254.7900)
    capacity:15 usage:16 overflow:1  bbox = (3.9900, 256.5000) - (4.5600, 257.0700)

Where it stands
---------------

Layout-4 has not reached detailed routing. Its hold stage is the best of any
layout so far (6,042 hold cells, 2.79% of cell area, against 4.41% in
layout-3 and 6.71% in layout-1; setup -33.9 ps and hold +4.4 ps on estimated
wires), and global routing leaves 12 GCells over by one track each. The
global-route stage's own hold repair is now the slow step: with those GCells
over capacity it ran over 30 minutes in attempts e and f, where layout-3's,
with none, took minutes. The next run starts there; whether the repair ends,
and what the detailed router makes of the west band, is not known.

The camera inputs need the hold delay because each input budget counts from
the early arrival of the register nearest the mean clock latency, while the
first-stage flop is captured at its late arrival, and OpenSTA gives a port
path no reconvergence credit: 10% of about 600 ps of clock latency, before
the flop's hold time and the uncertainty. Clocking the camera's first stage
early would remove most of it, and was not tried.
