Run route-trial-1: causes of layout-6b's slow routing, hold margin and ECO figure
================================================================================

Layout-6b passed sign-off, but its detailed routing took 2 h 47 min and 43.2
GB, hold at FF closed at +0.3 ps only on 663 clock-buffer swaps, and the ECO
stage read a worst setup slack of -2,613 ps that no path had. Each cause was
read from layout-6b's databases in OpenROAD sessions, and the flow changes
were tried from synthesis to global routing (``make groute NUM_THREADS=4``)
on the RTL of commit af0187a (the small-pupil change before its review,
113,029 logic cells).

Causes
------

Detailed routing. After the first iteration 29,050 violations were left, two
thirds of them on M2 (10,026 end-of-line keep-outs, 4,962 rechecks, 1,987
shorts): conflicts between a cell's M1 pins and the M2 wires that leave its
neighbours' pins. The first global route had no GCell over capacity and M5 to
M7 carried a fifth of the wire, so tracks were not short. The placer's target
density of 0.45 packed the centre column to 0.44 on average (0.93 in its
densest 5.7 um tile) with 10.4 pins a square micron, and 278 tiles held more
than 12. Pin access took 40 min of CPU for 84,144 access groups.

Hold. Of the 595 hold endpoints under 5 ps on layout-6b's extracted wires at
FF before the ECO (worst -24.8 ps), 175 were macro inputs whose clock arrived
25 ps (median) after the launching flop's. Seven of the eight timestamp
macros hung one buffer below the flops beside them, because the tree stage
fed each macro's buffer chain from the input net of the nearest leaf driver.
Six gated groups of 48 solver flops sat 43 to 48 ps above the mean latency
at SS, behind more of the tree builder's delay buffers than their branches
need. Hold repair left 5 ps at global route, where the estimate was 20 to 30
ps optimistic at these endpoints.

ECO figure. After a pass of swaps, OpenSTA's worst and total setup slack read
required times that the swaps had invalidated. On a copy of 7_route.odb with
the stage's set-up, one hold pass of 918 swaps gave:

==================================  ===============  ===========
state                               worst setup      total
==================================  ===============  ===========
before any swap                     -14.2 ps         -0.1 ns
after one hold pass                 -2,352.7 ps      -1,322.8 ns
then ``sta::find_requireds``        -14.1 ps         -0.0 ns
==================================  ===============  ===========

The worst vertex was a scan enable pin whose path, read at that moment, had
+8,013.7 ps. With the stale figure the hold swaps' setup floor,
min(worst, 10 ps), was -2,352 ps and never bound.

Clock root. The tree builder put the root of the clock gates' tree at their
centre, 251.6 um from clk's port buffer, with nothing repeating the wire:
278.8 ps of slew at TT on the placement estimate, 175.6 ps extracted.

Changes tried
-------------

* placement target density 0.38 in place of 0.45, with one free site to the
  right of every cell at legalization
* a macro clock chain of two or more buffers starts at the leaf driver's
  parent, so the macro sits as deep in the tree as its neighbours
* a late gated group has its gate moved up the chain of the tree builder's
  delay buffers (one for each 18 ps above the upper-quartile latency), and
  emptied buffers are removed
* each clock port buffer's wire to a root farther than 60 um is cut by
  BUFx12f repeaters
* hold margins of 10 ps after the tree and at global route, in place of 5
* the ECO stage's timing figures call ``sta::find_requireds`` first

Results at global routing
-------------------------

===================================  ================  ==================
figure                               layout-6          route-trial-1
===================================  ================  ==================
tiles over 12 pins a square micron   278               35
centre column cell density           0.444             0.402
pin access, CPU                      40 min 44 s       5 min 44 s
first global route                   11 min 14 s       2 min 4 s
GCells over capacity, every route    0, then           0
                                     uncounted
clk root wire slew, TT (estimate)    278.8 ps          30.4 ps
register latency spread, SS (est.)   107.3 ps          88.2 ps
global route stage                   1,749 s (8 thr.)  1,414 s (4 thr.)
setup WNS, TNS at global route       0, 0              -47.1 ps, -0.58 ns
worst hold at global route           -7.4 ps           -35.9 ps
===================================  ================  ==================

The spreading cut the pin conflicts that drive the router's first
iterations, but it stretched the broadcast paths from the intake and the
BIST controller to the far timestamp banks (21 to 28 logic levels), and the
trial ended global routing with setup and hold both worse than layout-6.
Detailed routing was not run, so its time and memory are not known. Only the
ECO change is in the flow now: the ECO stage's timing figures bring the
required times up to date before they are read. On the same copy, after the
first hold pass its worst setup read -14.1 ps, equal to its path search, and
it refused a hold swap (port_buffer_cam_in_data_277_ from LVT to RVT) that
would have taken setup from +5.16 to -5.71 ps, on a floor of +5.16 ps. A
whole ECO stage with the change was not run. The other changes wait for a
trial that keeps setup and hold at layout-6's figures.
