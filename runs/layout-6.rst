Run layout-6: port buffers at their pins
========================================

Run layout-5c passed sign-off, and ``make signoff`` failed only on the
project's hand-off model checks: at ``cam_out_data[170]`` to ``[199]`` and
``cam_out_valid`` each Liberty model's arrival is up to 14.0 ps early at SS
and 17.5 ps at FF against the 10 ps margin (the handoff_models row of
signoff/pending). Layout-6 is the first attempt at that row, made at its
cause in the placement stage.

Cause
-----

Read from layout-5's routed database (build/pupil_tracker/7_route.odb) in an
OpenROAD session, for every signal port the distance from the pin's centre
to the farthest cell on its net, x plus y:

- 54 port buffers stand more than 20 um from their pins: the buffers of
  ``cam_out_data[170]`` to ``[197]`` 60 to 94 um west of the north-east pin
  band, ``cam_out_valid``'s 78 um, ``cam_in_valid``'s 87 um,
  ``res_valid``'s 64 um, and a few camera and result outputs at 20 to 35 um.
- each of these buffers drives the whole wire to its pin. The model's
  clock-to-output arc is indexed by the port's load, and that wire, which lies
  after the buffer's output, is carried short in it (layout-4b, func SS,
  ``cam_out_data[174]``: 747.2 ps in the model against 759.0 ps flat).
- the placement stage puts each port buffer at its pin before global
  placement, but the placer moves it towards its logic; the stage then moves
  the camera flops to their pins and takes their output inverters along, but
  not the port buffers behind those inverters, which stay where the flops
  had been.

Change
------

The placement stage (flow/place.tcl) now puts each port buffer that stands
beyond ``port_buffer_reach`` (20 um, flow/settings.tcl) of its pin back at the
pin, after the camera move and before legalization. The floorplan check
(scripts/check_floorplan.tcl, run on the placed database in CI and on the
final database by the own checks) fails on any port buffer beyond that reach;
on layout-5's final database it failed with 54 buffers, up to 94.4 um away,
and its self-test, the moved ``cam_in_data[0]`` pin, now also fails on that
pin's buffer (399.9 um).

Trials
------

Both trials ran the flow from placement in a scratch build folder with 8
threads, beside run layout-5c's sign-off and release runs.

===========================  ===========================================================
trial                        outcome
===========================  ===========================================================
a: every port buffer to its  placement as layout-5's (WNS -49.1 ps, 118,963 cells); all
pin (commit 13b3943)         762 buffers within 4.3 um of their pins. Global routing left
                             29 GCells over capacity by one track each, all at x = 3.4
                             to 5.1 um beside the west camera pins, where the 289 input
                             buffers now stood in one column. Hold repair, which reroutes
                             after each buffer it inserts, was still in its first pass
                             after 40 minutes (4 minutes in layout-5); stopped.
b: only buffers beyond the   60 buffers moved (cam_in_valid, cam_out_data[118],
reach (commit 9feb2a4)       [170] and on; farthest 94.3 um); placement WNS -49.1 ps,
                             118,964 cells; every port buffer within 19.8 um of its pin
                             after placement and after hold repair.
===========================  ===========================================================

Trial b's stages (flow's own figures, flow SDC):

===========  =========  ==============================================================
stage        time       figures
===========  =========  ==============================================================
place        340 s      WNS -49.1 ps, 118,964 cells, utilization 54.1% (layout-5's
                        placement: -49.1 ps, 118,962 cells)
cts          295 s      WNS -37.5 ps, as layout-5
stitch       62 s
hold         205 s
groute       1,749 s    first route: no GCell over capacity; 379 port buffers put back
                        after repair; 246 hold buffers; setup +0.03 ps; hold -7.4 ps at
                        cam_in_data[169] against the flow SDC's 20 ps input hold margin
                        (+12.6 ps at the budget), register paths +2.4 ps (layout-5:
                        +0.04 and +2.4 ps); every port buffer within 19.8 um of its pin
===========  =========  ==============================================================

Detailed routing (``make droute NUM_THREADS=8``, started at 02:30 UTC):
29,050 violations after the first iteration (layout-5: 28,666), 3,339 after
the second, 1,849, 64, 6, 6, and 0 after the seventh; 10,026 s (2 h 47 min)
and 43.2 GB peak on 8 threads (layout-5: 8,535 s, 42.4 GB).

ECO stage (make, 600 s with final): before it, setup -14.2 ps and hold
-24.8 ps by its own figures on the extracted wires; after 1,115 swaps, hold
+0.3 ps and setup +5.4 ps by its own figures, SLVT 1.6%; its later hold
passes again kept about 22 swaps each without moving the worst endpoint.
Final stage: filled and streamed. The floorplan check on the final database
passes (792 port buffers, farthest 19.8 um; utilization 55.9%).

Hand-off views (``make handoff``, then the four model checks, on layout-6's
final database): all four Liberty models pass the 10 ps margin at every port
check (func and shift, 1,580 and 1,586 checks), the largest difference +3.1
ps at SS and +2.6 ps at FF, at ``cam_out_data[247]`` setup; layout-5c's
views missed at 12 checks at SS (up to 14.0 ps) and 32 at FF (up to 17.5 ps).

Sign-off, by ``signoff run --only parasitics,slack,clocks -D
layout=<layout-6's 7_final> -j 6`` (not a whole run): parasitics pass;
slack fails at 86 of 90 items, setup at SS in func, capture, bist and tap by
-2.7 ps at ``cam_in_data[96]`` to ``u_cam.stage1_data[96]`` (7 endpoints,
9.6 ps in all), every hold item passes; the clocks check was still running
when the session had to land, and was stopped. The ECO stage's own setup
figure, +5.4 ps, did not show that camera input path: its session reads the
input budget differently from sign-off's mode SDCs, the drift already listed
for layout-5c. Layout-6 is therefore not signed off: its own checks other
than the floorplan check, the final-netlist simulations and a whole signoff
run were not made.


Whole run of layout-6
---------------------

``signoff run signoff/pupil_tracker.toml -j 8 --out build/signoff/full`` on
layout-6's build at commit 97710a3, started by the sign-off line of the
Makefile's signoff recipe, not as a record (48 minutes): SIGNOFF FAIL, 27
checks passed and one failed, slack, with the miss that ``--only`` had read
(setup at SS -2.7 ps at ``cam_in_data[96]``, 7 endpoints). Every other check
passed, among them clocks (clock-pin slew 46.7 ps at TT, port skew 37.5 ps),
IR (1.14% at 82.62 mW), DRC, LVS, routing, gatesim, equivalence and mutants.

Run layout-6b: the ECO stage at sign-off's port budgets
-------------------------------------------------------

Cause
~~~~~

Read from sign-off's path report (func, SS) and from OpenROAD sessions on
layout-6's routed database. Sign-off launched ``cam_in_data[96]`` at 1,059.2
ps (its reference register ``u_result.packet_conic[152]`` at 559.2 ps plus
the 500 ps budget); the ECO stage launched it at 1,051.1 ps, from its own
reference register ``u_ts_bank[1].u_bank.s1_addr[9]``. The clock path to the
capturing flop and the data path were the same to 0.1 ps in both.

Every port budget counts from the register whose clock arrival is nearest the
mean, chosen when the SDC is read. The ECO session read the SDC before its
swaps; 664 of its 1,115 swaps are clock-buffer flavour swaps, which
moved its reference register 4.2 ps earlier (517.3 to 513.1 ps, midway
latency at SS) and the mean 2.7 ps later (517.1 to 519.7 ps). Sign-off, reading
the SDC on the final layout, took the register nearest the new mean. Both
shifts made the session's input setup look better than sign-off's, together
8.1 ps at the launch. The extraction was not the cause: the ECO session's
SPEF with the platform's via resistances set on the cut layers is byte for
byte the one without them (only its date line differs).

Change (commit b9fff6b)
~~~~~~~~~~~~~~~~~~~~~~~

flow/eco.tcl keeps the budgets as the SDC set them and, before every pass of
swaps and once more before its report, sets each referenced budget again,
moved by its register's offset from the mean clock arrival: input max by the
smallest offset over the corners, input min by the largest, output max by the
largest and output min by the smallest, so that at each check the session is
at sign-off's figure or worse. The clock leaf buffers of the three reference
registers, and their parents, are kept out of the swaps (six buffers), since a
swap there would move every port budget at once inside a pass. flow/vt_swap.tcl
calls the stage's hook at the start of each pass and skips the kept buffers.

Results
~~~~~~~

ECO stage (``make signoff`` from the ECO on layout-6's routed database; 631
s, 3.6 GB): before it, setup -14.2 ps and hold -24.8 ps; 1,214 hold swaps in
six passes; the setup pass then found 33 endpoints under its 5 ps target
(layout-6's stage found 17), kept 32 swaps and ended at +5.1 ps; 137 more hold
swaps and one slew swap; 1,132 cells swapped in all (663 clock buffers),
SLVT 1.6%. The stage's
own reference register moved by -1.7 to -0.6 ps from the mean after the first
pass and its budgets followed. Final stage 63 s.

Sign-off, ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` at commit
b9fff6b (layout-6's stamps held to detailed routing): SIGNOFF PASS, 28
checks passed, none failed or pending.

=================================  ===========================================================
figure                             layout-6b (layout-5c)
=================================  ===========================================================
setup, SS                          +3.5 ps at ``cam_in_data[108]`` in func, capture, bist and
                                   tap; shift +215.7 ps (+1.5 ps)
hold                               +0.3 ps at FF (``u_ts_bank[4].u_bank.sweep_addr[10]``
                                   scan input), +4.8 at TT, +7.1 at SS (+2.5, +5.5, +6.3)
clock-pin slew, TT                 46.7 ps (43.6)
port skew, clk                     37.5 ps at SS (36.5)
power, IR                          82.62 mW, 1.14% VSS (82.68 mW, 1.15%)
wire length                        902,953 um (907,252)
cells                              130,934 placed (130,924)
=================================  ===========================================================

Own checks on the final database, all passed: chains 16 x 1,166 flops with
10 lockups; SLVT 1.8%; hold buffers 2.78% of cell area (6,080 cells);
utilization 55.9%, aspect 1.201:1; every port buffer within 19.8 um of its
pin; scan shift through the 16 chains on the final netlist (2,356 cycles);
four-state reset. IR figure at 1.25 times the saccade-burst power (103.3
mW): 1.42% on VSS (BIST 72.08 mW). Clock report: clk skew 108.4 ps at SS
(layout-5c: 104.9) and 62.0 ps at FF.

Hand-off views (``make handoff`` and ``make handoff-check`` within ``make
signoff``): LEF (die 328.212 x 274.050 um, 802 signal pins on their sides,
supplies on M9), both netlist comparisons, the chain and TAP tables, and the
four Liberty models pass; every model meets the 10 ps margin at every port
check, the largest difference +3.1 ps at SS and +2.6 ps at FF, at
``cam_out_data[247]`` setup. Final-netlist simulations (signoff's gatesim of
the final netlist and the own scan shift): TAP (IDCODE, BYPASS, pad ring,
MBIST_CTRL), BIST with its results read back and the shift through all 16
chains pass. The merge fault campaign (951 of 951 planted faults caught) and
the bench probes pass. ``make signoff`` ended with exit status 0 after 87
minutes; the handoff_models row of signoff/pending is removed.

Seen and left alone: after its hold passes the ECO session's worst setup
slack reads -2,613 ps (total -18,486 ns), while its path search finds no
setup endpoint under +5 ps and the saved database passes sign-off at +3.5 ps.
With that figure the hold swaps' 10 ps setup floor does not bind; only a
swap that adds negative setup slack is refused (the total must not fall).
The figure was not reached by one hold pass alone: a scratch session with
the stage's first hold pass (4 threads, 905 swaps) read -14.1 ps from
OpenSTA's worst slack, its path search and its total alike.

Release 1.1 was made from this build at commit 6f60847 (the flow of b9fff6b
with the recorded figures): ``signoff run signoff/pupil_tracker.toml
--release -j 8 --out build/signoff/release`` ended with SIGNOFF PASS, 29
checks passed, record 19 of 19, in 2,834 s.

Views of release 1.2
--------------------

Release 1.1's hand-off had Liberty models for func and shift only, and a new
machine could not build it. Release 1.2 keeps layout-6b's layout and writes
the views again from it.

Install on a new machine
~~~~~~~~~~~~~~~~~~~~~~~~

The flow renders its layout pictures from placement on under ``xvfb-run``,
which a new machine of the project's kind lacks, so ``make ci`` stopped in the
place stage there. .ci/run now installs xvfb and xauth beside python3-pytest
when they are missing, and checks for the machine's tools (``sta``,
``klayout`` and ``xvfb-run`` added). The three packages were removed from this
machine (``apt-get remove xvfb xauth python3-pytest``), and .ci/run then ran
from a clean clone of commit c4bf8d4 with an empty HOME::

    installing: python3-pytest xvfb xauth
    Setting up python3-pytest (8.3.5-2) ...
    Setting up xvfb (2:21.1.16-1.3+deb13u4) ...
    Setting up xauth (1:1.1.2-1.1) ...
    === flow_place passed in 656 s
    13 passed, 0 failed
    rc=0 after 1371 s

Other tools that ``make ci`` and ``make signoff`` call (Yosys, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, GNU time, Python 3 with only its
standard library and OpenROAD's odb module) come with the machine.

Timing models of every mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~

scripts/handoff.mk now writes a model and its early view for each of the five
modes at SS and FF, each in an OpenROAD session with only its corner loaded,
and checks each against the flat layout of its own mode. The spoiled-model
self-test (every res_valid arc 500 ps late) runs on each mode's SS model.
``make handoff`` and ``make handoff-check`` on layout-6b's final database:

=========  ============  ========================  ========================
model      port checks   SS, largest difference    FF, largest difference
=========  ============  ========================  ========================
func       1,580         +3.1 ps                   +2.6 ps
shift      1,586         +3.1 ps                   +2.6 ps
capture    1,584         +3.1 ps                   +2.6 ps
bist       1,580         +3.1 ps                   +2.6 ps
tap        1,580         +3.1 ps                   +2.6 ps
=========  ============  ========================  ========================

Every largest difference is at ``cam_out_data[247]`` setup, and every hold
difference lies within -2.6 ps. The bist and tap models equal func's in every
arc at SS and within 0.01 ps at FF. ``make handoff-check-selftest`` passed:
every check failed on its bad input, and each mode's spoiled model failed at
``res_valid`` by -524.3 ps. The models took 51 to 75 s each to write and about 40 s
each to check.

``make handoff-sdc-report`` (scripts/handoff_sdc_slack.tcl) reads each
delivered mode SDC on the final database with one corner's SPEF. Its worst
setup slack is within 0.4 ps of sign-off's (func at SS 3.7 ps against 3.476,
at FF 216.9 against 216.46) and its hold equal to 0.1 ps in every mode.

Release 1.2
~~~~~~~~~~~

At commit 3bafd06, on this build, ``signoff run signoff/pupil_tracker.toml
--release -j 8 --out build/signoff/release12`` ended with SIGNOFF PASS: 29
checks passed, none open, record 19 of 19, in 2,262 s with nothing else
running beside it.
