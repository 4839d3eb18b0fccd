Run layout-11: the mended RTL to global route, with ordered port chains and a bounded clock-buffer move
======================================================================================================

The RTL of commit f3b2924, taken from an empty build folder on a new machine
with ``make hold NUM_THREADS=8`` at commit 4a7a0e6 and then ``make groute
NUM_THREADS=8`` three times, with the flow changed between the attempts
(commits d8dd691, 6152471 and the clock tree change below). A CI dry run on
a clean clone of commit 4a7a0e6 ran beside synthesis to hold repair (15
passed, 0 failed, 3,253 s), so those stages' times are longer than they
would be alone. No stage went past global route, so nothing of this run is
signed off.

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

Not obtained
------------

Detailed routing, the ECO stages, sign-off, the own checks, the hand-off
views and release 1.3 on this RTL. Detailed routing takes about 2 h 25 min
(layout-9) and could not end before the session's stop, so it was not
started on attempt d's database. The stamps of every stage up to global
route hash their inputs' content, so a build folder that holds this run's
databases takes ``make signoff`` on from detailed routing.
