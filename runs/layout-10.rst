Run layout-10: the mended RTL to global route, with design repair moved ahead of the first route
===============================================================================================

The RTL of commit f3b2924 (the glint age limit, the held MBIST_CTRL update,
the boundary register controls from flops and the sweep hold), taken from
an empty build folder on a new machine with ``make hold NUM_THREADS=8`` and
then ``make groute NUM_THREADS=8`` three times, with the global route stage
changed between the attempts (commits 64fe81d, f24d81a, 873cf64). No stage
went past global route, so nothing of this run is signed off.

Stages to hold repair
---------------------

============  =======  =======  ==================================================
stage         time     peak     result
============  =======  =======  ==================================================
synthesis     211 s    1.8 GB
floorplan,    182 s    2.8 GB   core 323.892 x 269.730 um, utilization 53.7%
scan, grid
placement     438 s    1.7 GB   122,126 cells, 17,809.0 um2, utilization 54.6%
clock tree    520 s    2.8 GB   worst setup -85.5 ps, hold -113.8 ps (estimate)
stitching,    459 s    2.9 GB   worst setup -93.0 ps, hold -3.7 ps (estimate)
hold
============  =======  =======  ==================================================

Global route
------------

Attempt a (commit 64fe81d: fanout bound 64 and a 25% capacitance margin in
the repair after the first route). The first route took 35 minutes and
ended with 6 GCells over capacity at x = 4.56 to 5.13 um, y = 254 to 265 um,
the first GCell column beside the west camera pins. Their nets are the pin
nets, the hold cells (HB3xp67) that hold repair put between each pin and its
port buffer, and the port buffers' nets. In every earlier layout the first
route ended with no GCell over. Design repair after it reroutes each net it
changes, and with a GCell over capacity each reroute runs the route's 150
iterations (a stack sample showed ``repairNet`` inside
``FastRouteCore::getOverflow2Dmaze``). It had printed nothing past its first
report line after 20 minutes and was stopped.

Attempt b (commit f24d81a: every repair inside an incremental route of 3
iterations). The first route gave the same 6 GCells. Design repair, now
splitting the 87 nets over the fanout bound, was still at its first report
line after 17 minutes, again inside the router's overflow loop, and was
stopped.

Attempt c (commit 873cf64: the fanout, slew and capacitance repair also runs
on placement parasitics before the first route, where it reroutes nothing):

==========================  ==========================================================
step                        result
==========================  ==========================================================
repair before the route     1 min: 87 fanout and 155 slew violations, 506 buffers in
                            223 nets, 107 cells resized
first route                 05:06 to 05:47: 1 GCell over capacity
repair after the route      30 min: 74 slew and 1 capacitance violations, 127 buffers
                            in 69 nets
setup repair                35 min: worst setup from -313.7 ps (728 endpoints) to
                            -11.3 ps (13 endpoints), 1,411 cells resized, 82 buffers
hold repair                 started at 06:52 on 720 endpoints, worst -48.9 ps; not
                            finished at 08:25, stopped then by its id
==========================  ==========================================================

Each repair after the route is slow for the same reason as in attempt a:
the incremental routes end with a GCell over capacity, so every change is
rerouted through the overflow loop. The worst setup of -313.7 ps at the start
of the setup repair is far below the -93.0 ps after hold repair on placement
parasitics; the 633 buffers of the design repairs lie on the paths that the
setup repair then mended, which was not analysed further.

Not obtained
------------

Detailed routing, the ECO stages, sign-off, the own checks, the hand-off
views and release 1.3 on this RTL. The next attempt must let the first
route end with no GCell over capacity in the west camera band, where the
hold cells now stand between the pins and their port buffers, or keep the
repairs after the route from rerouting through the overflow loop.
