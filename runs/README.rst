Runs
====

One row for each run that decided something; each has a record of its own in
this folder. Hold, overflow and DRC are empty where the stage was not reached.

===============  ==============  =========  =========  ======  ========  =====  ==========================
run              stage reached   WNS (ps)   TNS (ns)   hold    overflow  DRC    area
===============  ==============  =========  =========  ======  ========  =====  ==========================
synth-1          synthesis                                                      102,925 cells, 14,754 um2
bench-1          RTL bench                                                      12 of 12 runs pass
mutants-1        RTL mutants                                                    27 of 30, 14 of 20 caught
four-state-1     synth netlist                                                  control outputs known
place-1          placement       -348       -545                                110,054 cells, 53.7%
place-2          placement       -12.8      -0.24                               116,017 cells, 53.5%
bench-2          RTL bench                                                      12 of 12, solve 406 cycles
mutants-2        RTL mutants                                                    27 of 30, 14 of 20 caught
cts-1            clock tree      -116       -0.37      -22.2                      2,575 hold buffers
layout-1         sign-off        -26.7      -0.12      -28.2   0         0      140,634 cells, 57.0%
mutants-3        RTL mutants                                                    28 of 30, 18 of 20 caught
layout-2         global route    -7.57      -0.016     -1.65   0                137,025 cells, hold 4.40%
layout-3         sign-off        -40.4      -0.78      -43.3   0         fail   137,026 cells, 56.8%
layout-3b        ECO, timing     -39.4      -0.73      -43.3                    registers swapped, 1,480 swaps
layout-3c        ECO, checks                                             pass   routing and LVS pass
layout-4         sign-off        -10.7      -0.048     +3.0    12        pass   131,081 cells, 56.3%
layout-4b        sign-off        +4.2       0          +3.0    12        pass   ECO redone; OPEN: routing, clocks
layout-4c        patch, checks                                           pass   floating patch removed
layout-5         sign-off        +5.0       0          -5.5    0         pass   130,924 cells, 56.3%; clock slew 43.6 ps
layout-5b        ECO, timing     +1.5       0          +2.5                     ECO with clock-buffer swaps
layout-5c        sign-off        +1.5       0          +2.5    0         pass   SIGNOFF PASS; release bars pass
layout-6         sign-off        -2.7       -0.0096    +0.3    0         pass   port buffers at pins; models pass
layout-6b        sign-off        +3.5       0          +0.3    0         pass   SIGNOFF PASS; release 1.1
bench-3          RTL bench                                                      12 of 12, solve 418 cycles
place-3          placement       -153.8     -16.2                               121,703 cells, 54.5%
route-trial-1    global route    -47.1      -0.58      -35.9   0                pin-dense tiles 278 to 35
route-trial-2    global route    -21.0      -0.044     +8.7    0                density 0.38; not routed
layout-7         sign-off        +6.9       0          +5.2    0         pass   135,789 cells, 56.7%; FAIL: electrical
layout-8         sign-off        +6.1       0          +5.0    0         pass   repair with slew margin; FAIL: electrical
layout-8b        sign-off        +6.1       0          +5.1    0         fail   ECO route; electrical pass, DRC fail
layout-9         ECO route       +6.1       0          +0.1    0                empty build folder; ECO route stopped
bench-4          RTL bench                                                      12 of 12; mutants 93.3%, control 85%
layout-10        global route    -11.3               -48.9   1                mended RTL; hold repair not finished
layout-11        global route    -10.4      -0.049     +8.8    0                ordered port chains; clock wire repeated
layout-11b       sign-off        +5.2       0          +4.9    0         pass   FAIL: clocks (port skew 51.8 ps)
layout-11c       sign-off        +5.2       0          +4.9    0         pass   SIGNOFF PASS; port skew 39.5 ps
layout-11r       global route    -10.4      -0.049     +8.8    0                rebuilt on a new machine; same
===============  ==============  =========  =========  ======  ========  =====  ==========================

The figures of place-1 and place-2 are func mode at SS with estimated wires;
those of layout-1 are sign-off's func mode at SS on the extracted, routed
layout, whose other modes are in its record. Those of layout-2 are the flow's
own at global route, from the flow SDC at SS and FF; its detailed routing was
stopped in its second iteration. Those of layout-3 are sign-off's: WNS and TNS
are the worst mode's output setup at SS (every register path met), hold the
worst of every mode and corner (TT), DRC the deck's verdict. layout-3b and
layout-3c are judged by ``signoff run --only`` on the checks named in their
records. The figures of layout-4 and layout-4b are sign-off's: WNS and TNS
the worst mode's setup at SS (capture in layout-4), hold the worst of every
mode and corner (FF), overflow the GCells that global routing left over
capacity. layout-4b is ``make signoff`` at commit 6d580dd on layout-4's
routed database with the ECO and final stages redone; layout-4c is that
database with one floating router patch removed, judged by ``signoff run
--only routing,drc,lvs`` (runs/layout-4.rst).

The figures of layout-5 are sign-off's, as for layout-4b; its overflow is
that of the first global route (the later incremental routes report
congestion without counting it). layout-5b is layout-5's routed database with
the ECO stage redone (commit 1a51d8e), judged by ``signoff run --only
parasitics,slack,clocks,electrical`` (runs/layout-5.rst). layout-5c is the
whole ``make signoff`` of that ECO at commit f3f9076 on layout-5's routed
database (its stamps held), with sign-off's figures as for layout-5.
layout-6 (placement change of commit 9feb2a4) was taken from placement to a
filled GDS by make; its figures are sign-off's, from a whole ``signoff run``
at commit 97710a3 that failed slack alone, and its hand-off models pass their
checks. layout-6b is the whole ``make signoff`` at commit b9fff6b (ECO stage
at sign-off's port budgets) on layout-6's routed database, with sign-off's
figures as for layout-5 (runs/layout-6.rst).

route-trial-2 and layout-7 ran side by side from synthesis to global route
at commit 7e2482f, differing only in the placement density (0.38 and 0.40);
their figures are the flow's own at global route. Layout-7 went on to a
filled GDS within ``make signoff``; its figures are sign-off's, from a whole
``signoff run`` at commit 53662d1 on its final database, which failed
electrical (one net over the slew limit, one pin over its capacitance
limit) and record (figures of the new RTL against layout-6b's record).
Layout-8 is layout-7's hold database taken through global route with the
design repair margins of commit bfb3997 and on to sign-off within ``make
signoff`` at commit 8b28352; its figures are sign-off's record line (setup
+6.1 ps, hold +5.0 ps), and it failed electrical on layout-7's two nets.
Layout-8b is layout-8's ECO database with the ECO route stage of commit
a33afad: the flow's figures after the stage (setup +6.12 ps, hold +5.05 ps)
and sign-off's verdicts as read during its run, which was stopped once DRC
had failed (runs/layout-8.rst). Layout-9 is ``make signoff`` at commit
0c99245 from an empty build folder on a new machine, stopped in its ECO
route stage; its figures are the threshold ECO's own after that stage
(runs/layout-9.rst).

Layout-11b is layout-11's global-route database taken on by ``make droute``
at commit 255e60c and ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` at
commit 2543102 (the ECO route stage out of the chain); its figures are
sign-off's (setup the worst mode at SS, hold the worst mode and corner, at
FF), and its sign-off run failed clocks alone, on one scan chain head's
clock (runs/layout-11.rst). The make was stopped before its hand-off views
and final-netlist simulations.

Layout-11c is layout-11b's routed database with the ECO stage of commit
c85c800 (port skew swaps), taken to sign-off by ``make signoff NUM_THREADS=8
SIGNOFF_ARGS=--record`` at that commit; its figures are sign-off's, as for
layout-11b. That make was ended by a session stop in its last hand-off model
check; the targets after it passed in the next session, and a whole ``make signoff NUM_THREADS=8`` at commit fa480d9 on the same build then passed: SIGNOFF PASS with 29 checks, record 19 of 19, and every own check, hand-off check and final-netlist simulation
(runs/layout-11.rst).

runs/signoff.csv holds the main figures of run layout-11c, written by
``signoff run --record`` (``make signoff SIGNOFF_ARGS=--record``); later runs
are compared with it.

Release
-------

==========  ========  ===========================================================
release     commit    outcome
==========  ========  ===========================================================
1.0         f3f9076   ``signoff run signoff/pupil_tracker.toml --release -j 8 --out
                      build/signoff/release`` on run layout-5c's build: SIGNOFF PASS,
                      29 checks passed, none open; record: 19 of 19 items, each
                      figure equal to layout-5c's in runs/signoff.csv within its
                      tolerance; 2,548 s
1.1         6f60847   ``signoff run signoff/pupil_tracker.toml --release -j 8 --out
                      build/signoff/release`` on run layout-6b's build: SIGNOFF PASS,
                      29 checks passed, none open; record: 19 of 19 items, each
                      figure equal to layout-6b's in runs/signoff.csv within its
                      tolerance; 2,834 s (beside the end of layout-6b's make
                      signoff)
1.2         3bafd06   the same on layout-6b's build with the views of commit
                      3bafd06 (models for all five modes), ``--out
                      build/signoff/release12``: SIGNOFF PASS, 29 checks passed,
                      none open; record: 19 of 19 items; 2,262 s
==========  ========  ===========================================================

The release bars are sign-off's. Release 1.0's Liberty models miss the
project's own 10 ps margin at a group of camera output ports (stated in the
Pupil tracker integration notes); release 1.1's pass it at every port check
(runs/layout-6.rst) and replace them. Release 1.2 has release 1.1's layout
and adds models for the capture, bist and tap modes, which pass the same
margin (runs/layout-6.rst, section "Views of release 1.2").

RTL freeze
----------

The RTL was first frozen at commit 384e452 (sliced camera clock gates,
registered ``init_active``), the RTL of run layout-1. After it, an RTL change
needs a reason from a report, a review or a failing test.

It is frozen again at commit 98b88a4, with these changes and their reasons:

=========================================  ================================================================
change                                     reason
=========================================  ================================================================
a registered BIST select beside each       layout-1's select flop drove 1,095 mux pins, with 6.56 ns slew
macro (``select_stage``)                   and -13.9 ns of setup in capture and tap mode
``ring_ack`` taken from its register       layout-1's ``ring_ack`` was ANDed with the raw ``ring_rst_n``
                                           port, a combinational path from an asynchronous input to an
                                           output
BIST merge pass after March C-, with       design review R15: no production test covered the timestamp and
twelve merge flags in MBIST_STATUS         surface read-modify-write merges, which March C- bypasses
=========================================  ================================================================

It is frozen a third time at commit 727a72b, for design review rows R20 and
R21 and the faults that the review of their change found (R22 to R30), as
run bench-3 records:

=========================================  ================================================================
change                                     reason
=========================================  ================================================================
moments normalized 2^8 higher, 16          R20: a pupil under about 15 px of radius was never fitted (code
fraction bits on T_00, T_10 and T_01       2), and the forgetting step's truncation spoiled small pupils far
                                           from the array centre
solver step 9 (code 6) and code 3 at       R24, R25: fits of one-sided reset windows and short arcs were
2^28                                       accepted far from the pupil
glint decision after the distance          R21, R22, R27, R28: the pupil's own saturated edge allocated
weight, settled conic, two candidate       clusters at the full event rate, and edge events kept them valid
entries, age rule outside the band
=========================================  ================================================================

The synthesis experiments that chose Kogge-Stone adders are in place-2.
