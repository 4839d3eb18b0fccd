Run layout-7: the RTL of bench-3 from synthesis to sign-off
============================================================

The RTL frozen at commit 727a72b (design review R20 to R30) taken through
the whole flow from an empty build folder, with the flow changes that run
route-trial-1 tried, a hold repair after the last setup repair at global
route, and a placement density chosen from two runs side by side. Every
stage ran with ``NUM_THREADS=8``; no stage was taken from an earlier build.

Flow changes
------------

Against release 1.2's flow (commit b9fff6b with the ECO fix of 867a307):

* placement: target density 0.40 in place of 0.45, with one free site to the
  right of every cell at legalization, and port buffers that the padding
  pushes beyond their 20 um reach put back (commits 7da6289, 8d05359,
  7e2482f)
* clock tree: a macro's clock chain of two or more buffers starts at the leaf
  driver's parent; late gated groups are moved up past the tree builder's
  delay buffers; clock port wires longer than 60 um are cut by BUFx12f
  repeaters (7da6289)
* hold margins 10 ps after the tree and at global route, in place of 5
  (7da6289)
* global route: hold endpoint counts in the report (7da6289), and hold
  repaired once more after the last setup repair where it fell under the
  margin (7e2482f); in route-trial-1 that setup repair had taken hold from
  -2.6 to -35.9 ps
* a stage after the threshold ECO that splits each net over a Liberty slew or
  capacitance limit on the extracted wires and routes it again (08c824e)

Density: two runs to global route
---------------------------------

``make groute NUM_THREADS=8`` ran twice side by side from synthesis (the 0.38 run is
route-trial-2 in runs/README.rst), on main
at commit 7e2482f (density 0.40) and on a branch that differs only in the
density (0.38). The flow's own figures (flow SDC, SS and FF):

=====================================  ======================  ======================
figure                                 0.40 (layout-7)         0.38
=====================================  ======================  ======================
logic cells, flops after synthesis     115,015, 19,367         the same
placement: WNS, TNS                    -77.2 ps, -10.97 ns     -128.0 ps, -5.12 ns
placement: cells, utilization          121,844, 54.6%          121,920, 54.6%
tree: WNS, TNS, worst hold             -58.5 ps, -2.92 ns,     -98.9 ps, -2.02 ns,
                                       -137.6 ps               -135.2 ps
hold stage                             -80.8, then +10.0 ps    -95.6, then +10.0 ps
global route: first route              2 min 30 s, no GCell    1 min, no GCell over
                                       over capacity           capacity
global route: every later route        no GCell over capacity  no GCell over capacity
hold after the last setup repair       +4.6 ps                 -13.2 ps
global route end: setup WNS, TNS       -7.2 ps, -7.2 ps (one   -21.0 ps, -43.9 ps
                                       endpoint)
global route end: worst hold           +10.0 ps                +8.7 ps
hold endpoints under 0, 5, 10 ps       0, 0, 0                 0, 0, 3
stage times, synthesis to global       39 min                  35 min
route
=====================================  ======================  ======================

Tiles of 5.7 um on 7_groute.odb (guide demand over raw tracks; script of run
route-trial-1):

=====================================  ========  ========  ==========
figure                                 0.40      0.38      layout-6b
=====================================  ========  ========  ==========
centre column cell density             0.414     0.389     0.444
densest tile                           0.74      0.62      0.93
tiles over 0.5 cell density            147       101       317
tiles over 12 pins a square micron     59        40        278
south band west, east cell density     0.292,    0.315,    0.240,
                                       0.328     0.330     0.274
=====================================  ========  ========  ==========

0.40 was taken on: one setup endpoint at -7.2 ps against 0.38's 44 ps of
total, with hold under the margin at no endpoint, and a pin density that
was already a fifth of layout-6b's. The 0.38 run was not routed in detail.

Clock tree (placement estimate, SS unless named; probe of run
route-trial-1): register latency 551.8 to 697.0 ps, mean 593.7 ps, spread
145.2 ps (FF 107.8 ps; layout-6b 89 ps at SS); timestamp macros -3 to +26
ps from the flop mean (layout-6b +2 to +61 ps), surface macros -19 to
-15 ps; clk's root path slew at TT 34.8 ps at the first repeater
(layout-6b 278.8 ps on the estimate, 175.6 ps extracted).

Detailed routing
----------------

``droute`` (within ``make signoff``): 6,212 s (1 h 43 min) and 42.7 GB peak
on 8 threads, against layout-6's 10,026 s (2 h 47 min) and 43.2 GB.

=========  ================  ==========  ================  ==========
iteration  layout-7 markers  time        layout-6 markers  time
=========  ================  ==========  ================  ==========
0          28,540            32 min 55   29,050            48 min
1          2,805             43 min 21   3,339             60 min
2          1,438             17 min 28   1,849             29 min
3          39                7 min 20    64                13.5 min
4 to 6     1, 1, 0           1 min       6, 6, 0           9 min
=========  ================  ==========  ================  ==========

After iteration 0 the markers by layer and type are much as layout-6's: M2
eolKeepOut 9,669 (10,026), M2 shorts 2,105 (1,987), M2 end-of-line 1,309
(1,393), M3 spacing 1,518 (1,514). The lower pin and cell density cut the
time of each iteration by a third but not the number of first-iteration
markers, so route-trial-1's reading, that those markers come from pin
crowding on M2, explains the time and not the count; the cause of the count
was not found. Memory is set by the same first iterations and did not fall:
the aim of an hour and 30 GB is not met.

ECO stages
----------

Threshold ECO (234 s): before it, setup -7.3 ps and hold -9.2 ps (total
-20.8 ps) by its own figures on the extracted wires (layout-6b: -14.2 ps
and -24.8 ps with 595 hold endpoints under 5 ps); 41 hold swaps, then 6
setup swaps, then 6 slew swaps; after it setup +5.2 ps, hold +2.9 ps, SLVT
2.2%. Layout-6b's stage needed 1,214 hold swaps, 663 of them clock buffers.
The stage read -7.3 ps as worst setup after its hold passes as well, equal
to its path search: the stale figure of layout-6b (-2,613 ps) is gone.

The stage left 30 pins over the Liberty slew limit on one net and one pin
over its capacitance limit, which flavour swaps cannot mend. ``signoff run
--only parasitics,slack,clocks,electrical -j 4`` on that first final
database: parasitics pass, slack 90 of 90 items pass, electrical fails (at
FF 30 pins over, worst ``_187091_/A1`` 0.360 ns against 0.32, on net
``net15023``, a BUFx24 of global route's repair driving 116 loads over 54
um; ``_192602_/Y``, an AOI21x1, 24.45 fF against 23.04 fF into one load 105
um away). A new stage, ``ecoroute`` (flow/eco_route.tcl), splits each such
net: the half of the loads farther from the driver gets a BUFx12f at their
centroid, and a single load is driven through a BUFx4f by the driver; only
the new buffers are legalized, the two nets of each split lose their wires,
and the global and detailed routers route them again on the routed
database.

The ECO route stage ran twice within ``make signoff`` and was then taken out
of the flow (commit 53662d1):

* first run: after the splits and legalization, the detailed router stopped
  10 minutes in with DRT-1231 at the scan enable pin of
  ``u_gate.u_slots.row_stamp[42][8]``, 5 um from a new buffer in its row, a
  net the stage had not touched. The stage was changed to route the nets of
  the cells beside each new buffer again too (137 nets in all).
* second run: the detailed router, in a session of its own on the routed
  database, worked over the whole die: 1,054 markers and 44.6 GB at half of
  its first iteration after 17 minutes, when the kernel ended it for memory,
  with a CI dry run beside it. Its memory follows the whole design, not the
  137 nets, so the stage cannot run beside anything on this machine, and
  alone it would have needed most of the time of a full detailed route.

Cause at global route
---------------------

On layout-7's 7_groute.odb with the global-route estimate, ``_187091_/A1``
read 318.1 ps against the 320 ps limit: design repair had mended the net to
just under the limit, and extraction then added 13%. 1,360 pins stood over
85% of their slew limit on the estimate. Global route's design repair now
leaves 20% of each slew limit and 10% of each capacitance limit (commit
bfb3997). ``make groute NUM_THREADS=8`` with that change, from layout-7's
hold database in a scratch folder (run layout-8 below): design repair found
206 slew and 2 capacitance misses against the margins and inserted 375
buffers on 183 nets; the stage ended at setup -1.7 ps (one endpoint), hold
+9.95 ps, no endpoint under 5 ps of hold, no GCell over capacity on any
route, and 34 pins over 85% of their slew limit; 1,266 s. Its detailed
routing was started and ended by the kernel for memory 9 minutes in, beside
the sign-off run below (its out-of-memory score had been raised so that it,
not sign-off, would be the one ended); it was not run again, since it needs
about 1 h 45 min.

To learn where the first iteration's markers lie, the detailed router was
run once more on layout-8's global route in a session of its own (8
threads, ``-drc_report_iter_step 1``): its first iteration left 29,069
markers after 34 min 10 s at 41.8 GB peak, with the same mix as layout-7's
(M2 eolKeepOut 9,996, M2 rechecks 4,908, M2 shorts 2,083), so the global
route margins change neither count nor memory. The option wrote no marker
report after that iteration, and the run was stopped in its second, so the
markers' places were not obtained.

Sign-off of layout-7
--------------------

``signoff run signoff/pupil_tracker.toml -j 8 --out build/signoff/layout7``
on layout-7's final database (the ECO stage's output, filled), at commit
53662d1, whose flow equals commit 7e2482f's (2,188 s): SIGNOFF FAIL, 27
checks passed, electrical and record failed, none pending.

================================  ==========================================================
figure                            layout-7 (layout-6b)
================================  ==========================================================
electrical                        fails: 12, 16 and 30 pins over the 320 ps slew limit at SS,
                                  TT and FF on net ``net15023`` (worst ``_187091_/A1`` 0.360 ns
                                  at FF), and ``_192602_/Y`` 24.45 fF against 23.04 fF, in
                                  every mode
record                            fails: 8 of 19 figures differ from layout-6b's record (RTL
                                  and layout are new): fitted events 4,997 (4,069), solve 418
                                  cycles (406), synthesized cells 121,760 (119,100), cell area
                                  19,591 um2 (18,960), wire 993,465 um (902,953), power 85.06
                                  mW (82.62), timed endpoints 219,700 (213,960), excepted
                                  endpoints 5,624 (5,608)
setup, SS                         +6.9 ps at ``cam_in_data[78]`` in func, capture, bist and
                                  tap; shift +218.8 ps (+3.5 ps; +215.7)
hold                              +5.2 ps at FF, +7.4 at TT, +7.1 at SS (+0.3, +4.8, +7.1)
clock-pin slew, TT                33.5 ps (46.7)
port skew, clk, func              32.4 ps at SS (37.5)
IR drop at workload power         0.90% VDD, 0.89% VSS at 85.06 mW (1.14% at 82.62 mW)
gatesim                           24 of 24: every bench run on the synthesized and the final
                                  netlist, radius and reacquire among them
DRC, LVS, routing, equivalence    pass
================================  ==========================================================

Own checks on that final database (``make own-checks``, ``make
clock-report``), all passed: 16 chains of 1,198 to 1,199 flops with 12
lockups; SLVT 2.5%; hold buffers 3.41% of cell area (7,736 cells; layout-6b
2.78%); utilization 56.7%, aspect 1.201:1; every port buffer within 19.8 um
of its pin; scan shift through the 16 chains on the final netlist; four-state
reset. Clock report: clk skew 140.9 ps at SS and 113.9 ps at FF (layout-6b
108.4 and 62.0 ps): the tree's register spread grew while hold came to the
ECO stage with margin.

The project's other layout scripts were run on the same final database and
sign-off's results of that run, to try them on the new RTL (``make
power-sources-check ir-figure``, ``make handoff handoff-sdc-report
handoff-check handoff-check-selftest final-netlist-sims
final-netlist-sims-selftest SIGNOFF_OUT=build/signoff/layout7``); all passed:

* IR figure at 1.25 times the saccade-burst power (106.3 mW; BIST 73.34 mW):
  worst 1.27% on VDD with the BIST distribution (layout-6b 1.42%), limit 3%.
* hand-off views: LEF and both netlist checks pass; each of the ten Liberty
  models (five modes at SS and FF) within 2.9 ps of flat timing at every
  port check (largest at ``cam_out_data[220]`` setup); the delivered mode
  SDCs give setup +5.4 ps at SS and hold +5.2 ps at FF; the self-tests fail
  as they should.
* final-netlist simulations: IDCODE, BYPASS and BIST through the TAP pass in
  sign-off's gatesim, and the 16 chains shift (2,422 cycles).

What this run does not show: a layout of the bench-3 RTL that passes
sign-off; the detailed router's time and memory with the global-route
margins; release 1.3.

The picture (runs/layout-7.png, from the final stage's image of this run)
shows the cells spread further than layout-6's, into the south band's west
and east thirds (cell density 0.292 and 0.328 at global route, against
0.240 and 0.274), but the outermost corners below y = 50 um in the west and
east stay filler only: the units that the data flow puts there (intake,
result transmitter) were not placed by region, as route-trial-1 proposed.
