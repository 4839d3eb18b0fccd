Run layout-9: the whole flow from an empty build folder, with the ECO route's growth of close held shapes
========================================================================================================

The RTL frozen at commit 727a72b (design review R20 to R30), taken from
synthesis to sign-off by ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record``
at commit 0c99245, in a new, empty build folder on a new machine: no stage
was taken from an earlier build. The flow is layout-8's (global route with
repair margins, runs/layout-8.rst) with the ECO route stage of commit
0c99245, which draws the held shapes that face a new wire too closely 2 nm
larger in a fresh routing session. A CI dry run on a clean clone of the same
commit ran beside synthesis to global route, so those stages' times
are longer than they would be alone.

Stages
------

================  ==========  ==========  ==================================================
stage             time        peak        result
================  ==========  ==========  ==================================================
synthesis         237 s       1.8 GB
floorplan, scan,  217 s       2.9 GB
power grid
placement         650 s       1.8 GB      121,844 cells, 17,779.7 um2, utilization 54.6%
clock tree        839 s       3.0 GB
stitching, hold   372 s       3.0 GB
global route      1,480 s     4.9 GB      setup -1.65 ps, hold +9.95 ps, no GCell over
                                          capacity (layout-8's figures, equal)
detailed route    8,710 s     43.1 GB     markers after each iteration 29,069, 2,854,
                                          1,348, 53, 10, 10, 0 (layout-8's, equal)
threshold ECO     369 s       3.7 GB      before: setup -11.4 ps, hold -11.6 ps; 44 hold
                                          and 11 setup swaps; after: setup +6.1 ps, hold
                                          +0.1 ps, SLVT 2.2%; 32 pins over their slew limit
ECO route         stopped     15.2 GB     splits as layout-8b's; session 1: no marker, 194
                  after 28                close held shapes; session 2 (shapes grown):
                  min                     21 to 22 markers in the stubborn iterations,
                                          stopped
================  ==========  ==========  ==================================================

Every stage from synthesis to the threshold ECO gave layout-8's figures, as
the stages repeat exactly at a fixed thread count; detailed routing took
8,710 s here against layout-8's 7,059 s with the same markers after every
iteration, on a machine of the same kind.

ECO route
---------

The stage split the same two nets as in layout-8b, at the same places
(``eco_split_027128``, BUFx12f at (158.17, 231.39), and
``eco_split_127129``, BUFx4f at (300.83, 199.53)), and routed 137 nets:

* session 1: no router marker; 194 held shapes faced a new wire closer than
  20 nm across a corner or end to end.
* session 2, with those shapes drawn 2 nm larger (198 shapes drawn, some
  listed shapes occurring twice): the markers stayed at 21 to 22 from the
  fifth iteration to the thirteenth, each stubborn-tile iteration taking
  about 3 minutes. The make run was stopped there (its process group ended
  by its id), since the stage's router runs up to 64 iterations and fails on
  any marker left.

The same session run by hand with the router's end iteration at 5 (a
scratch copy of the script and of the patch files, ``openroad`` in a folder
of its own) wrote its report: 27 markers, 14 LEF58 end-of-line keep-out, 10
metal spacing and 3 shorts, all on M2 between x = 291 and 301 um and y =
177 and 198 um, beside ``eco_split_127129``. 19 of them are between
``net14061``, one of the routed nets of a cell beside the new buffer (a net
of many loads in that region), and held nets whose grown shapes it passes,
and the other 8 between ``_038844_``, another routed net, and held nets.
The grown shapes take the room that the routed nets need between the pins,
so growth is not a fix; the session also found 93 further close shapes.
The report was overwritten by the trial below; these counts are as read
from it before.

The fix tried next
------------------

The nets that own the close held shapes are routed again with the listed
nets, in place of growing their shapes (commit 18d3e45), so that the
router applies every rule between them: each session lists those nets in
``7_eco_route_extra.txt``, the next one takes their wires off and routes
them with the rest, and the splice replaces their wires in the patch.

Run by hand in the scratch folder (``BUILD_DIR`` set to it, on the patch
files of layout-9's stage):

* session 1: the same as the stage's: no marker, 194 close held shapes,
  owned by 149 held nets (7 of them clock nets).
* session 2, with those 149 nets taken off and routed with the 137: 286
  nets routed in 7 min 41 s at 12.6 GB peak, markers after each iteration
  747, 105, 46, 7, 1, 1, 0; then 350 held shapes of 264 further nets faced a
  new wire closer than 20 nm, 413 nets in all (25 of them clock nets).

The count grows with every session, since each rerouted net brings new
wires against further held ones, so this does not converge either, and it
was not run further. A first attempt of session 2 stopped at once with "net
u_gate.u_slots.row_move[33] of the extra list is not in the patch DEF": the
owner's name had been taken from a string key, which drops the escapes of
its brackets; the list now keeps each shape as a Tcl list.

Neither fix is a way through, and both rest on the router treating held
wires as special wires, against which it applies no corner or end-of-line
rule. Layout-8's own notes name the cause of the two nets at global route:
the BUFx24 of placement's long-wire repair already drove 116 loads at the
far end of a 54 um net, which design repair does not split, and the AOI21x1
drives one load 105 um away. The next attempt bounds them there, before
detailed routing (a fanout and wire-length bound on design repair), so that
no cell need be added to the routed database. One probe of it was started:
the global route stage alone (``openroad`` on a scratch copy of layout-9's
hold database, 6 threads, beside a CI dry run) with ``set_max_fanout 32``
and ``repair_design -max_wire_length 60``. The repair warned that a bound
under 151 um adds wire delay (RSZ-0065) and had not finished its first
pass after 12 minutes, where layout-9's whole design repair took 5; it was
stopped then by its id, with nothing judged. (Layout-9's stage repair
reads the two nets as 116 loads up to 53.5 um from the BUFx24 and one load
104.7 um from the AOI21x1, Manhattan, on its global-route database.)

Not obtained: the final stage, sign-off, the own checks, the hand-off views
and release 1.3 on this RTL.
