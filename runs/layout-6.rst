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

