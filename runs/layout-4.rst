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
f        10 congestion iterations for the incremental routes          global routing as in e (12 GCells, 28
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

Stages of attempt f
-------------------

Each stage's own figures (flow SDC, SS and FF; estimated wires up to global
routing, extracted wires in the ECO stage), from build/pupil_tracker/logs of
``make layout NUM_THREADS=8``. Detailed routing restarted in the next session
from the saved global-route database, whose stamp was valid.

===================  ===============================================================
stage                result
===================  ===============================================================
placement            118,962 cells, 17,352 um2, 54.1%; camera flops and their
                     output cells by their pins; WNS -49.1 ps (335 s)
clock tree           372 gates moved to their flops; 12 macros on buffers of their
                     own; clk mean latency 598.7 ps (277 s)
stitch               16 chains of 1,166 flops, 10 lockup latches (57 s)
hold                 HB3xp67 cells only: 6,042 hold cells, setup -33.9 ps, hold
                     +4.4 ps (192 s)
global route         12 GCells over by one track; setup +0.4 ps after repair,
                     hold repair 232 cells in 10 passes; at the end setup -4.6 ps
                     and hold -16.3 ps, one camera input flop each (6,158 s)
detailed route       28,417 violations after the first iteration, 3,481, 1,908,
                     48, 5, 5, then 0; 8,750 s (2 h 26 min), 42.6 GB on 8 threads
ECO                  extracted: setup -11.2 ps, hold -10.3 ps; 495 hold swaps to
                     +3.0 ps, 5 setup swaps; 500 swaps in all (316 s)
final                fill, DEF, GDS and picture (62 s)
===================  ===============================================================

Routed layout (runs/layout-4.png, the final stage's picture, scaled down):

.. image:: layout-4.png

Sign-off of run layout-4
------------------------

``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` at commit aa9b186 took the
stamped stages and ran ``signoff run`` whole (3,072 s). It ended SIGNOFF FAIL:
24 checks passed, routing, slack and clocks failed, and electrical stood open
on its pending row. Every miss of layout-3 that its fixes aimed at passed:
hold in every mode and corner (worst +3.0 ps at FF, in shift +3.0 ps, against
-43.3 ps), output setup (+152 ps at SS, against -40.4 ps), port skew (32 ps at
SS, limit 50, against 83), and DRC and LVS (the router's patches kept). The
record check wrote the run's figures to runs/signoff.csv and compared none.
New misses, each read to its cause:

- Capture setup, -10.7 ps at SS, ``rst_n`` to the eight timestamp banks'
  reset flops (seven endpoints). The flow SDC gives ``rst_n`` the func mode's
  asynchronous bound with no delay outside the pin; capture passes it around
  the synchronizer with 40% of the period outside, and no stage timed that
  budget. The path carries the hold cell that the reset's hold check asked
  for (99 ps at SS).
- Setup -0.9 ps at SS on ``cam_in_data[272]`` (func, bist, tap). The ECO
  stage's own figure for it was +0.1 ps after its setup swaps.
- Slew: one net over 320 ps at SS (351 ps at ``port_buffer_scan_out_15_/A``):
  chain 15 ends on the camera output flop ``cam_out_data[277]``, whose QN
  drives its output inverter and, 98 um away, the ``scan_out[15]`` port
  buffer. Row kept in signoff/pending from the ECO stage's own report.
- Clock slew at TT: 14 pins over 60 ps, worst 75.8 ps at
  ``u_acc.moment[7].sum_low[10]``. The leaf buffers of clock gate
  ``_110315_``'s tree stand 40 to 60 um from their flops, one leaf of
  ``clk_port_regs`` drives a 96 um wire, and two macros' clock buffers see 61
  and 62 ps at the macro pin. A probe with sign-off's TT parasitics gave the
  same 75.76 ps; an SLVT driver gave 74.6 ps and a BUFx24 72.7 ps, so the
  wire, not the driver, sets it, and the fix lies in the clock-tree stage.
- Routing: one Min Area marker on M4, net ``_015474_``. The net's wire holds
  a router patch of 82 x 24 nm (DEF ``RECT ( 125 -252 207 -228 )`` from
  ``( 97929 72060 )``) that touches none of the net's other shapes; the
  detailed router had ended with 0 violations, and it is already in the
  routed database, before the ECO stage.

The project's own checks on the same database (make signoff's log): chain
balance, SLVT share (1.7%), hold buffers (2.86% of cell area), scan shift and
the four-state check passed. The chain check and the final floorplan check
failed on the ECO stage's work, not on the layout: the chain check compared
each cell with its threshold flavour, which the swaps change, and the
floorplan check traced ``scan_en`` only through BUF cells, while hold repair
had put an HB delay cell at the port. Both were corrected (commit 6d580dd)
and pass on this database. The clock report and the IR figure were stopped
with the run's tail to start the next run.

The ECO stage was then extended (commit 6d580dd): it times ``rst_n`` at the
capture budget as well, aims setup swaps at +5 ps, and swaps a slew-violating
net's driver one flavour faster where that helps. Its trial on the routed
database saw the capture paths at -9.7 ps, mended them and the camera input
to +5.3 ps, and cleared the slew net by an SLVT swap of ``cam_out_data[277]``.

Sign-off of run layout-4b
-------------------------

``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` at commit 6d580dd redid
the ECO stage (316 s: the same 495 hold swaps, 16 setup swaps to +5.3 ps by
its own figures, one slew swap; 512 swaps in all) and the final stage, and
ran ``signoff run`` whole (3,187 s). It ended SIGNOFF OPEN: 26 checks passed,
and routing and clocks failed exactly on their pending rows.

==========================  ==============================  ==============================
figure (sign-off)           layout-4                        layout-4b
==========================  ==============================  ==============================
setup, worst mode at SS     -10.7 ps (capture, ``rst_n``)   +4.2 ps (``cam_in_data[36]``)
hold, every mode, corner    +3.0 ps (FF)                    +3.0 ps (FF); +9.8 TT, +16.5 SS
output setup at SS          +152 ps                         +166 ps
slew at SS                  3 pins over (351 ps)            none over
clock slew at TT            75.8 ps, 14 pins over           the same
port skew (clk, SS)         32 ps                           32 ps
routing                     1 Min Area marker               the same
DRC, LVS                    pass                            pass
power at TT (workload)      82.5 mW                         82.5 mW
IR drop (workload)          1.14% (VSS)                     1.14% (VSS)
wire                        912.5 mm, 1,279,425 vias        the same
==========================  ==============================  ==============================

The project's own checks passed on layout-4b's database with the corrected
chain and floorplan checks: 16 chains of 1,166 flops, SLVT 1.7% of cells,
hold buffers 2.86% of cell area (6,236 cells), utilization 55.9%, aspect
1.201, pins on their sides, scan shift through all 16 chains (2,356 cycles)
and the four-state reset check on the final netlist; every self-test failed
its bad input as expected. The clock report (own extraction) gives ``clk``
registers at 511.9 to 612.0 ps at SS (mean 548.5, skew 100.1 ps) and 322.1
to 387.3 ps at FF (skew 75.4 ps), in every mode.

Hand-off views and final-netlist simulations of run layout-4b, from the same
``make signoff``: the views were written (25 files in the manifest); the LEF
reads back with the die size, 802 signal pins and their sides; the netlist
without fill equals the one signoff's gate-level runs read, and the flow's
final netlist without physical cells. The four timing models met the 10 ps
margin at every port but the outputs ``cam_out_data[174]`` to ``[199]`` and
``cam_out_valid``, whose model arrivals are 10.3 to 15.1 ps early at SS (16
port checks) and up to 18.8 ps at FF (35), in func and shift alike; the own
row ``handoff_models`` keeps it open. The shift models' check first stopped
on the shift SDC's ``ring_data_pins`` variable, which the check's port-only
copy of the SDC kept while dropping the command that set it; the check now
drops the commands that use such variables too, and ran. TAP (IDCODE,
BYPASS, BIST with a stuck bit found in macro 5) and BIST runs passed on the
final netlist in signoff's gate-level simulation, and the shift through all
16 chains passed; their self-tests failed their bad inputs as expected. The
merge fault campaign (951 of 951 faults detected) and the bench probes
passed beside the run. ``make signoff`` ended with exit status 1, from the
model checks.

Run layout-4c
-------------

Layout-4b's ECO database with flow/floating_patches.py applied (commit
87e3da9), filled and streamed by the final stage in a scratch build folder,
and judged by ``signoff run signoff/pupil_tracker.toml -D
layout=build/pt5/7_final --only routing,drc,lvs``. The script found the one
patch of net ``_015474_`` and no other; the database's DEF afterwards differs
from the one before by that line only. Routing passed every rule (its only
failed item was the pending row, then stale, which was removed), and LVS
and DRC passed. Since the ECO and final stages repeat exactly, this is the
database that the flow at commit 87e3da9 builds from layout-4's routed
database; a whole run of it has not been made.

Where it stands
---------------

Run layout-4b is the closest to sign-off so far: every timing, electrical,
DRC, LVS, power and IR check passes, and two checks stay open. The floating
router patch is removed by the ECO stage from commit 87e3da9 on
(flow/floating_patches.py), and run layout-4c's routing, DRC and LVS checks
pass with it; no whole run has judged it yet. The clock slew at TT needs the clock-tree stage to keep leaf buffers
beside their flops (the gated tree of ``_110315_``, the ``clk_port_regs``
leaf that feeds three macro buffers, and the macro buffers of
``u_ts_bank[0]`` and ``[7]``), which means routing again: about four hours
from the clock tree to sign-off.

The global-route stage took 1 h 43 min, most of it in hold repair, which
reroutes each change with the 12 GCells over capacity; the camera inputs need
the hold delay because each input budget counts from the early arrival of the
register nearest the mean clock latency, while the first-stage flop is
captured at its late arrival, and OpenSTA gives a port path no reconvergence
credit: 10% of about 550 ps of clock latency, before the flop's hold time and
the uncertainty. Clocking the camera's first stage early would remove most of
it, and was not tried.
