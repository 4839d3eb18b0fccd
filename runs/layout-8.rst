Run layout-8: global route with design repair margins, and the ECO route stage
==============================================================================

Layout-7 (runs/layout-7.rst) failed sign-off's electrical check on two nets
that global route's design repair had left at their limits on the estimate.
Layout-8 is layout-7's flow with that repair given margins (commit bfb3997),
taken from global route to sign-off. Layout-8b adds an ECO route stage
(commit a33afad) that splits the two nets on the routed database and routes
the changed nets alone. Every stage ran with ``NUM_THREADS=8``.

Stages synthesis to hold repair were not run again for layout-8: their
inputs are unchanged since layout-7's run from an empty build folder (every
stage stamp, which hashes each input's content and the thread count,
matched), and the stages repeat exactly at a fixed thread count.

Layout-8: global route to sign-off
----------------------------------

``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` at commit 8b28352, in
the build folder whose global route had run with the flow of commit bfb3997
(the stamps of every stage to global route matched):

* global route (1,266 s, run in the previous session): design repair found
  206 slew and 2 capacitance misses against the margins and inserted 375
  buffers on 183 nets; setup -1.7 ps (one endpoint), hold +9.95 ps, no GCell
  over capacity.
* detailed routing: 7,059 s (1 h 58 min) at 43.8 GB peak.

=========  ================  ==========  ================  ==========
iteration  layout-8 markers  time        layout-7 markers  time
=========  ================  ==========  ================  ==========
0          29,069            34 min 52   28,540            32 min 55
1          2,854             45 min 59   2,805             43 min 21
2          1,348             18 min 35   1,438             17 min 28
3          53                8 min 05    39                7 min 20
4 to 6     10, 10, 0         8 min       1, 1, 0           1 min
=========  ================  ==========  ================  ==========

* threshold ECO (254 s): before it setup -11.4 ps, hold -11.6 ps on its own
  figures; 44 hold swaps, then 11 setup swaps; after it setup +6.1 ps, hold
  +0.1 ps (with its hold margin), SLVT 2.2%. Its slew pass found 32 pins
  over their limit and kept no swap.
* final stage: 56 s.

``signoff run`` within that make (``--record``, ``--out build/signoff/full``):
SIGNOFF FAIL, 27 checks passed, electrical failed. The misses are layout-7's
two nets again: ``net15023`` (``wire15024``, a BUFx24 SLVT from placement's
long-wire repair, driving 116 loads over 54 um), worst ``_187091_/A1``
0.3329 ns at SS, 0.3443 ns at TT and 0.3679 ns at FF against 0.32 ns (16,
20 and 32 pins over), and ``_192602_/Y`` (an AOI21x1 driving one load 105 um
away) 24.25 fF against 23.04 fF. Setup +6.1 ps and hold +5.0 ps in the
record line; every other check passed, slack 90 of 90, DRC, LVS, routing,
clocks and gatesim 24 of 24 among them.

Global route's margins had not reached these nets: the driver was already
the largest buffer, and its loads lie at the far end of the net, which the
repair did not split; the later setup and hold repairs of the same stage
may also have moved the net back over. The make run was stopped after
sign-off, during the IR figure, since its own checks and views were of a
layout that does not pass; its sign-off figures were kept outside the build
folder before layout-8b's run replaced them.

Attempts at the electrical miss
-------------------------------

1. An ECO route stage on layout-7 (commits 08c824e, 1607736) split the nets
   and let the detailed router route the changed nets on the routed
   database. The router, in a session of its own, takes up every regular
   net of the die: the first run stopped with DRT-1231 at an untouched pin
   beside a new buffer, the second, with the neighbours' nets added, reached
   44.6 GB at half of its first iteration and was ended by the kernel.
2. Design repair at global route with margins of 20% on slew and 10% on
   capacitance (commit bfb3997, layout-8): the same two nets failed.
3. The ECO route stage with every other wire held (commit a33afad,
   layout-8b, below).

Layout-8b: the ECO route stage
------------------------------

``ecoroute`` runs between the threshold ECO and the final stage:

* ``flow/extract.tcl`` extracts the ECO database in a session of its own.
* ``flow/eco_route.tcl`` reads the violators at SS and FF on those wires and
  splits each net: the half of the loads farther from the driver goes to a
  new BUFx12f at their centroid, a single load is driven through a new
  BUFx4f by the driver. Only the new buffers are legalized. The changed nets
  and the nets of every cell within 3 um in its row and the rows beside each
  new buffer lose their wires; the patch is written as a database and as
  DEF.
* ``flow/eco_route_nets.tcl`` reads the DEF in a scratch session and makes
  every other routed net special, its wire shapes becoming special wires, so
  that the global and detailed routers route the listed nets alone against
  fixed shapes. It fails on a router marker or an unrouted net.
* ``flow/eco_route_splice.py`` copies each routed net's wire, entry by entry,
  into the patch database and fails if a copy differs from its source.
* the floating-patch removal, then an extraction and a report of what is
  left over a limit (``flow/eco_route_check.tcl``).

On layout-8's ECO database (``make signoff NUM_THREADS=8
SIGNOFF_ARGS=--record`` at commit a33afad; 719 s, 9.5 GB peak):

======================================  ============================================
step                                    result
======================================  ============================================
violators                               33 pins on 2 nets: ``net15023``, ``_001215_``
``net15023``                            58 loads, 28.8 to 53.5 um from the driver, to
                                        ``eco_split_027128`` (BUFx12f) at (158.17,
                                        231.39)
``_001215_``                            its one load, 104.7 um away, through
                                        ``eco_split_127129`` (BUFx4f) at (300.83,
                                        199.53)
nets routed again                       137, 133 of them of the cells beside the new
                                        buffers
nets held as special wires              135,211 (2,295,727 shapes)
routing of the 137 nets                 339 s, 9.7 GB peak; markers after each
                                        iteration 335, 55, 35, 1, 1, 0
splice                                  137 wires copied, each equal to its source
after the stage, extracted              no pin over a slew or capacitance limit;
                                        setup +6.12 ps, hold +5.05 ps (flow SDC)
======================================  ============================================

The same scripts run by hand in a scratch folder on a copy of the ECO
database gave the same counts. The splice's check was seen to fail on a bad
input: with a net added to the list that the patch had kept routed
(``net15024``), it stopped with "net net15024 was not routed".

What the stage does not do: the held nets' non-default rules (the clock
nets' double spacing) are not applied against the new wires, since a
special wire carries only the layer rules; sign-off's routing check holds
every net to the LEF's spacing alone. The cells beside a new buffer are
found by a box of 3 um in x and one row in y; a pin-access failure further
away would stop the router, which fails the stage.

Layout-8b: sign-off
-------------------

The ``signoff run`` of that make (``--record``, ``--out build/signoff/full``)
was read as it went and the make was stopped once DRC had failed. Electrical
passed, no pin over a slew or capacitance limit at any corner, as did slack,
LVS, IR and gatesim. DRC failed on nine corner-to-corner spacing markers of
20 nm: three M2.S.6 and six M3.S.6, all beside the two new buffers, each
between a wire of a changed net and a held wire at about 19.7 nm. The
detailed router keeps its spacing to a special wire but does not apply the
layers' corner and line-end spacing (LEF58) against it. The build folder and
the run's reports were on a machine that has since been replaced, so these
counts are as read from the run's report then; no report of it is kept.

The fix tried next
------------------

In a scratch copy of layout-8's ECO database:

1. Every held shape on M2 and above drawn 2 nm larger on each side: the
   router left about 300 markers after its iterations, most of them at pins
   that the grown shapes crowd, and the run was stopped.
2. Only the held shapes that face a new wire too closely drawn larger
   (commit 0c99245): the routing session routes, lists every held shape
   on M2 and above that faces a new wire across a corner closer than 20 nm,
   or end to end closer than 20 nm where both facing edges are at most 36 nm
   long, and ends without a database if there is any. The next session, a
   fresh OpenROAD (a second ``detailed_route`` in one session did not see
   shapes added after the first; it repeated the same markers), draws the
   listed shapes 2 nm larger on each side, so that a new wire at the 18 nm
   spacing from a grown copy stands 20 nm from the real shape. The stage
   allows four sessions. On layout-8's ECO database the first session
   routed with no marker and listed 194 shapes; the second was started and
   its result was lost with the machine.

Run layout-9 (runs/layout-9.rst) takes this stage through the whole flow.
