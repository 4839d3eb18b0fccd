Run layout-11: the mended RTL to sign-off, with ordered port chains and repeated clock tree wires
=================================================================================================

The RTL of commit f3b2924, taken from an empty build folder on a new machine
with ``make hold NUM_THREADS=8`` at commit 4a7a0e6 and then ``make groute
NUM_THREADS=8`` three times, with the flow changed between the attempts
(commits d8dd691, 6152471 and the clock tree change below). A CI dry run on
a clean clone of commit 4a7a0e6 ran beside synthesis to hold repair (15
passed, 0 failed, 3,253 s), so those stages' times are longer than they
would be alone. That session ended after global route; the next took the
same build folder through detailed routing, the ECO and sign-off (layout-11b,
below), and the ECO with port skew swaps to sign-off (layout-11c).

Stages to hold repair
---------------------

Every figure equals layout-10's (runs/layout-10.rst), as the stages repeat
exactly at a fixed thread count: 122,126 cells after placement, worst hold
-2.8 ps after the third hold round on the placement estimate. Times: synthesis
403 s, placement 891 s, stitching 145 s, hold repair 603 s.

The west camera band in 6_hold.odb
----------------------------------

Read with a scratch script on the hold database (not committed):

* 1,329 cells stand in x under 14 um, y 250 to 275 um beside the 289 west
  pins (y 254.00 to 270.89 um): 577 BUFx2, 619 HB3xp67, 72 flops and 60
  inverters once global route has put a buffer back at each pin.
* Hold repair puts its delay cells on the pin net, between the pin and its
  port buffer: 206 chains of two HB3xp67 and the buffer, 82 of one. 123 of
  the 288 chains run back and forth in x.
* 189 pins between y = 254 and 265 um cross the GCell column at x = 4.85 um
  249 times with the chains as placed, and 197 times with each chain ordered
  by distance from its pin (277 against 189 at x = 3.5 um). Layout-10's first
  route left that column over capacity.

Global route
------------

Attempt a (commit d8dd691): each port's chain of buffers and hold cells
swaps places so that its cells stand in order of distance from the pin, once
before the first route (242 of 384 chains changed).

======================================  ==============================================
step                                    result
======================================  ==============================================
first route                             6 min 25 s, no GCell over capacity
design repair after it                  4 min; route ends with no GCell over
setup repair                            8 min: -318.5 ps (711 endpoints) to -9.9 ps
                                        (3 endpoints); 60 buffers removed, 85
                                        inserted, 1,329 cells resized
hold repair                             15 min: 779 endpoints, worst -49.6 ps, 44
                                        hold buffers
route after the timing repair           ended congested (GRT-0115)
setup repair after it                   from -197.4 ps at u_cam.stage1_data[159]
                                        (the camera's first stage) to -9.9 ps
route after it                          ended congested
last hold repair                        from -56.0 ps, inside the router's overflow
                                        loop (stack sample in
                                        ``FastRouteCore::getOverflow2Dmaze``);
                                        stopped by its id after 5 minutes
======================================  ==============================================

Attempt b (commit 6152471): the chains are ordered again before each route
that ends a repair, and the log counts the band's cells at each step.

======================================  ==============================================
step                                    result
======================================  ==============================================
first route, design repair              as in attempt a; 315 chains ordered again
                                        after the design repair
setup repair                            -318.5 to -9.9 ps; 49 buffers removed (the
                                        band's HB3xp67 from 619 to 568)
hold repair                             12.5 min, 49 hold buffers; 70 chains ordered
                                        again; 1,354 cells in the band
route after the timing repair           no GCell over capacity
setup repair after it                   -16.2 to -0.25 ps; route: no GCell over
last hold repair                        from +0.1 ps, 5 buffers, to +7.2 ps; route:
                                        no GCell over
stage                                   3,085 s, 4.97 GB peak
======================================  ==============================================

At the end of attempt b the flow's report reads setup -12.37 ps (TNS
-66.0 ps, 13 endpoints: 12 of the camera's first stage, whose clock arrives
104 ps before the mean latency that the input budget counts from, and one
solver flop), hold +7.21 ps at FF, 0 endpoints under 5 ps and 2 under 10 ps.
It also lists one pin over its Liberty slew limit, on a clock net:
``clkbuf_leaf_73_clk_port/A`` at 411.3 ps against 320 ps at SS. Its net,
``clknet_3_4_0_clk_port``, runs from ``clkbuf_3_4_0_clk_port`` at (139.4,
222.5) to that leaf buffer at (277.7, 28.9), which clocks four flops in the
south-east corner: 59.5 fF of wire. The clock tree stage had moved the
driver, which drives a delay buffer and a dummy load in the north as well,
onto the delay buffer, since its rule moves a buffer with loads of its own
onto the load nearest their centroid without regard to the farthest load.
Detailed routing was started on this database and stopped by its id, since
sign-off's electrical check fails on that pin.

Attempt c (a trial of the clock tree stage, not committed): a tree buffer
moves only if the move does not lengthen its farthest branch. The stage then
moved 77 of 3,314 tree buffers and kept 18 in place (95 moved before), and
global route again ended every route with no GCell over capacity (2,215 s;
setup -22.61 ps, hold +10.01 ps). The same pin read 411.29 ps on the same
net, so the move rule was not its cause: the tree builder itself hung that
leaf on a level-3 buffer 332 um away. The trial was taken back.

Attempt d (the clock tree change of this run's commit): each tree wire
longer than 150 um gets repeaters (BUFx12f) every 60 um on the straight
line, as the stage already does between a clock port buffer and a far root.
Only that one wire qualifies (332.2 um, 5 repeaters); the next longest tree
wire in 6_cts.odb spans 132.7 um (a scratch listing of every clock net's
driver-to-load spans over 50 um). Every other move of the stage is as in
attempts a and b.

Global route of attempt d: every route ended with no GCell over capacity
(2,078 s, 4.98 GB peak). The setup repair went from the first route's
estimate to -9.7 ps, the hold repair added 57 buffers, the setup repair
after rerouting ended at -0.23 ps, and the last hold repair (from -47.1 ps)
added 6. The flow's report at the end: setup -10.40 ps (TNS -48.6 ps), hold
+8.80 ps at FF, 0 endpoints under 5 ps and 2 under 10 ps, and no pin over a
Liberty slew or capacitance limit. The ECO stage (threshold swaps on the
extracted wires) is what closes the last setup misses; on layout-8's flow it
took -11.4 ps to +6.1 ps.

Detailed routing, ECO and final stage (layout-11b)
--------------------------------------------------

In the next session the build folder held attempt d's databases, and
``make droute NUM_THREADS=8`` at commit 255e60c took the stages up to global
route as unchanged (their stamps hash the inputs' content). ``make eco`` then
ran, and ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` at commit
2543102 ran the final stage and the rest.

==================  ==========  ==========  =============================================
stage               time        peak        result
==================  ==========  ==========  =============================================
detailed route      15,450 s    43.3 GB     markers after each iteration 27,878, 3,006,
                                            1,505, 26, 1, 1, 0; 974,794 um of wire
threshold ECO       597 s       3.7 GB      before: setup +0.4 ps, hold -22.0 ps (TNS
                                            -335.3 ps); 317 hold swaps, 2 setup swaps,
                                            0 slew swaps; after: setup +5.2 ps, hold
                                            +4.9 ps, SLVT 2.2%; no floating patch
final stage         113 s       2.6 GB      fill, DEF, netlist, GDS, picture
==================  ==========  ==========  =============================================

Detailed routing took 71 min for its first iteration and 95 min for its
second, against 35 and 46 min for layout-8's on a machine of the same kind
(runs/layout-8.rst) with a similar marker count; each iteration used about
7.7 of its 8 threads (cpu time over elapsed), so the cause of the longer time
is not found.

The ECO database's wires were extracted in a session of their own
(flow/extract.tcl) and read at SS and FF by a scratch copy of
flow/eco_route_check.tcl that reads 7_eco.odb: no pin over a Liberty slew or
capacitance limit, worst setup +5.24 ps and hold +4.87 ps. The ECO route
stage therefore left the chain at commit 2543102: the final stage reads the
ECO stage's database, and the ECO route scripts stay in the tree.

Sign-off (layout-11b)
---------------------

``signoff run`` within that ``make signoff``:

* SIGNOFF FAIL after 5,369 s: 27 checks passed, clocks failed, and
  frozen, antenna, rebuilt, levels, faults and record had nothing to judge
  (record: the 17 figures were written to runs/signoff.csv by
  ``--record`` and not compared; that file was not committed, since this
  layout is not signed off, and it still holds layout-6b's figures).
* clocks, 51 of 55 items: port skew of clk at SS in func, capture, bist
  and tap is 51.8 ps against at most 50 ps. One of the 709 port registers
  is over: ``u_gate.u_slots.column_stamp[21][8]``, clocked at 682.4 ps
  against 630.5 ps, the mean that sign-off takes over all clk registers
  (in shift mode, where every flop is a port register, the mean is the
  same). That flop is the head of
  scan chain 4: its SI pin takes ``scan_in[4]``, which is what makes it a
  port register. At TT the worst port register is another chain head,
  ``column_stamp[57][2]`` (39.7 ps, at most 50). Clock-pin slew at TT is
  35.9 ps (at most 60); ring_clk's port skew 8.2 ps, tck's 17.6 ps.
* passed among the rest: bench (bench_solve_cycles 418, 2 cycles per
  event, 0 dropped), coverage (lines 99.2%, branches 98.4%), mutants
  (93.3%, control 85%), gatesim 24 of 24, equiv, lvs, drc, routing,
  electrical 31 of 31, slack 90 of 90 (setup +5.24 ps, hold +4.87 ps),
  ir (0.89% on VDD, 0.87% on VSS at 86.5 mW, at most 2.4%).

Cause: the stitching stage makes each chain's first flop a port register
after the clock tree stage has balanced the port registers' clock groups,
so a chain head on a late leaf is not balanced. Layout-6b's port skew was
37.5 ps with the same stage order; which flop heads a chain depends on
placement. The ECO of layout-11c (below) mends it by swaps.

Setup and hold from sign-off's reports (build/signoff/full/timing, worst slack
of each mode and corner):

=========  ==============  ==============  ==============
mode       SS setup, hold  TT setup, hold  FF setup, hold
=========  ==============  ==============  ==============
func       +5.2, +8.7      +161.5, +9.5    +240.1, +5.0
shift      +281.4, +8.7    +504.4, +9.5    +621.3, +4.9
capture    +5.2, +8.7      +161.5, +9.5    +240.1, +4.9
bist       +5.2, +8.7      +161.5, +9.5    +240.1, +5.0
tap        +5.2, +8.7      +161.5, +9.5    +240.1, +4.9
=========  ==============  ==============  ==============

Figures in ps. The project's own checks on the final database
(``make own-checks``): all 8 passed, and ``make own-checks-selftest`` passed
(each of its 8 self-tests saw its check fail on a bad input); the clock
report's and the power-source check's self-tests passed too.
Chains of 1,199 to 1,200 flops (spread 1, limit 10), 16 chains, 10 lockups;
SLVT 3,745 of 137,417 standard cells (2.7%); hold buffers 8,296 cells,
717.1 of 19,812.8 um2 (3.62%); utilization 56.9%; core 323.89 x 269.73 um
(1.201:1); pins west, east, north, south 289, 289, 121, 103; 783 port buffers,
the farthest 19.8 um from its pin; scan shift through all 16 chains on the
final netlist (2,424 cycles); four-state reset and TAP control checks pass.
The clock report (``make clock-report``): clk over its 19,130 register and
macro pins 624.5 to 764.4 ps at SS (skew 139.9 ps) and 387.3 to 481.1 ps at FF
(93.7 ps); ring_clk 9.1 ps of skew at SS; tck 30.3 ps.

Beside signoff's run, the merge fault campaign passed (951 of 951 planted
faults detected, 0 undetected) with its self-test, and the bench probes and
their self-tests passed. The IR figure passed: 1.25 times the saccade
burst's 86.55 mW is 108.2 mW, and the worst rail scales to 1.239% (VDD with
the BIST run's distribution, 0.8557% at 74.74 mW) against 3%; its
self-test passed. The make was then stopped by its process group, since
the session had to end, in the hand-off views' SPEF step: the hand-off
views and their checks and the final-netlist TAP, BIST and shift
simulations have no result for this layout.

ECO with port skew swaps and sign-off (layout-11c)
--------------------------------------------------

Read on layout-11's ECO database in an OpenSTA session of the ECO stage (a
scratch script, not committed): the port registers that sign-off judges for
clk in func mode are the 709 flops that a data input port reaches or that
reach an output port, the scan chain heads among them through their scan_in
ports. Each is judged against the mean over all clk registers. The late ones
were chain heads in ``u_gate.u_slots.column_stamp``, each behind its
column's clock gate (ICGx1, RVT, as all 377 clock gates are): [21][8]
+51.8 ps, [57][2] +48.0 ps, [73][4] +46.6 ps, [72][4] +45.7 ps and [72][1]
+45.3 ps at SS.

Commit c85c800 adds a port skew repair to the ECO stage
(``vt_port_skew_repair`` in flow/vt_swap.tcl, called by flow/eco.tcl after
the setup pass and before the last hold pass). Each port register whose
clock arrives more than 80% of the limit from its clock's mean gets up to
four cells of its clock path swapped to a faster flavour, leaf first; a swap
stays only when the offset falls by at least 0.5 ps and setup and hold stay
at or above their values at the start of the step. scan_en and test_mode
are left out of the ports, since through scan_en every flop would be a port
register. Two tries in the same session were stopped or discarded: with
every input port counted, every flop was a port register (stopped by its
id); without the 0.5 ps tolerance every swap was undone.

``make eco`` at commit c85c800 on layout-11b's routed database (872 s,
3.7 GB): 317 hold swaps and 2 setup swaps as in layout-11b; 11 port skew
swaps (the leaf and parent clock buffers of the four late heads' columns
from L to SL, and the clock gates ``_215536_``, ``_215430_`` and
``_215433_`` from R to L); the largest offset after them +39.5 ps at
``column_stamp[72][4]`` at SS; setup +5.2 ps and hold +4.9 ps, unchanged;
no further hold or slew swap.

``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` at commit c85c800 took
every stage to the ECO as unchanged and ran the final stage (127 s, 2.6 GB).
Its ``signoff run`` ended with SIGNOFF PASS after 6,133 s: 28 checks passed;
frozen, antenna, rebuilt, levels and faults had nothing to judge; record
wrote the 17 figures to runs/signoff.csv (committed in fa480d9) and
compared none.

* clocks, 55 of 55: clk port skew 39.5 ps at SS, 35.2 ps at TT and
  33.4 ps at FF in func, capture, bist and tap (``column_stamp[72][4]``),
  81.3 ps at SS in shift (limit 500 ps, the shift clock's period of 10 ns);
  ring_clk 8.2 ps, tck 17.6 ps; clock-pin slew at TT 35.9 ps (at most 60).
* slack, 90 of 90, as in layout-11b's table above (setup +5.2 ps at SS,
  hold +4.9 ps at FF); electrical 31 of 31 (worst slew 0.297 ns against
  0.32 ns, worst capacitance 18.5 fF against 23.04 fF).
* bench 17 of 17 (solve 418 cycles, 2 cycles per event, 4,997 fitted,
  0 dropped), coverage (lines 99.2%, branches 98.4%), mutants (28 of 30,
  control 17 of 20), gatesim 24 of 24, equiv, rtl, routing, drc, lvs,
  macros, corners, parasitics, power (86.55 mW, workload at TT) and ir
  (0.89% on VDD, 6.22 mV; 0.87% on VSS).

Beside and after it, in the same make: the own checks passed (8 of 8, with
their 8 self-tests; figures as in layout-11b, SLVT 3,753 cells, 2.7%), the
clock report gave layout-11b's figures, the IR figure passed (1.239% at
108.2 mW, VDD with the BIST run's distribution), the merge fault campaign
(951 of 951) and the bench probes passed with their self-tests, and the
hand-off views were written (SDC 1,262 s, models 1,119 s). Under the
delivered SDC each mode's worst setup is +5.2 ps at SS (shift +281.4 ps)
and hold +4.9 ps at FF. The hand-off checks had passed the LEF, both
netlist checks and nine of the ten model checks (each within 10 ps at
every port, largest +3.7 ps at ``cam_out_data[43]`` setup) when the
session stop ended the make in the last model check (tap at FF).

The next session ran the targets that follow signoff's run in ``make
signoff`` at the same commit on the same build: ``make handoff-check
handoff-check-selftest final-netlist-sims final-netlist-sims-selftest``
passed (12 of 12 hand-off checks, the tap model at FF within 10 ps, largest
+3.7 ps; 10 of 10 self-tests; test=tap and test=bist pass on the final
netlist in signoff's gatesim; 16 of 16 chains shift on the final netlist;
3 of 3 self-tests).

A whole ``make signoff NUM_THREADS=8`` at commit fa480d9 (docs and
records only since c85c800) on the same build took every stage and the
hand-off views as unchanged. Its ``signoff run`` ended with SIGNOFF PASS
after 5,738 s: 29 checks passed, record among them (19 of 19 figures equal
to runs/signoff.csv within their tolerance), with the figures above. The
own checks (8 of 8) and their self-tests, the clock report, the IR figure,
the hand-off checks (12 of 12) and self-tests (10 of 10), the final-netlist
TAP, BIST and shift simulations and their self-tests, the merge fault
campaign and the bench probes passed, and the make printed no failure.
The release bars (``signoff run --release``) were not run on this layout.


Rebuild through global route on a new machine (layout-11r)
----------------------------------------------------------

On a new machine of the same kind (Debian 13.6, OpenROAD 26Q2, Yosys 0.69)
with an empty build folder, ``make groute NUM_THREADS=8`` at commit c4c70e2
(documents only since fa480d9) rebuilt the stages from synthesis to global
route, beside a clean-clone run of .ci/run (8 threads) for the first 50
minutes. The figures that this record gives for layout-11's global route
(-47.1 ps before the last hold repair, 6 hold buffers, setup -10.40 ps, TNS
-48.6 ps, hold +8.80 ps, 2 endpoints under 10 ps, no overflow) came out
equal; the earlier stages' figures below are not in layout-11's record and
were not compared:

==================  ==========  ==========  =============================================
stage               time        peak        result
==================  ==========  ==========  =============================================
synthesis           341 s       1.8 GB      115,307 logic cells, 19,390 flops, 377 clock
                                            gates; wns -5.37 ps, tns -127.43 ps
floorplan           28 s        1.2 GB      core 323.892 x 269.730 um, 53.7%, 1.201
scan swap           36 s        1.2 GB      19,113 clk and 79 ring_clk flops; 355 of 376
                                            clock gates moved to scan_en
power grid          242 s       2.9 GB
placement           737 s       1.8 GB      762 of 767 signal ports buffered
clock tree          808 s       2.9 GB
stitching           115 s       2.1 GB
hold repair         527 s       3.0 GB
global route        2,474 s     5.0 GB      no GCell over capacity; -47.1 ps before the
                                            last hold repair, 6 hold buffers; setup
                                            -10.40 ps (TNS -48.56 ps), hold +8.80 ps,
                                            0 endpoints under 5 ps, 2 under 10 ps
==================  ==========  ==========  =============================================

``make droute NUM_THREADS=8`` was then started on that database to time the
router on this machine, and stopped by its process group after its first
iteration, since the whole stage, the ECO and sign-off would not end within
the session. The first iteration left 27,878 markers, as layout-11b's did,
and took 81 min (layout-11b 71 min; layout-8 35 min) at 42.4 GB peak, with
10 h 24 min of processor time, 7.7 of its 8 threads busy. Its progress
lines went 4, 9, 13, 22, 29, 38, 51, 57, 73 and 81 min at each tenth, with
38 GB of memory by the seventh. A 30 s sample of the router's process
(``perf record -F 99 -g``) at the fourth tenth put 13.4% of the time in
``drt::frLayer::getMinSpacingValue`` and 4.5% in
``drt::FlexDRWorker::modMinSpacingCostViaHelper``, that is in the spacing
costs that the maze router marks around fixed shapes and routed wires, and
2 to 3% each in grid graph set-up and search; one sample does not tell which
shapes those are, so the cause of the long detailed route is still not found.
The slowness is not this machine's: it repeats on a new one.

The run shows that the committed flow rebuilds layout-11's global-route
database and the first detailed-route iteration's markers from an empty
folder on a new machine; it does not show that of the later stages.
