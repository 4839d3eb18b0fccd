Run layout-1: first routed layout and whole sign-off
====================================================

The RTL of commit 505acb4 (sliced camera clock gates, registered
``init_active``, state encoding kept in synthesis) was taken from synthesis to
a filled, streamed GDS, and ``signoff run`` was run whole on it. The stages
were run one at a time while the later ones were written, with 8 threads (11
for detailed routing), so the database is not the output of one ``make``
call. Synthesis to placement ran with the flow SDC before the ``scan_en``
exceptions of commit cfa4077 were added; the later stages ran with the
scripts of commit 36fd7a4.

===================  ==========================================================
stage                result
===================  ==========================================================
synthesis            117,282 cells, 44,616 um2 with macros (no FSM recoding)
floorplan            core 323.892 x 269.730 um, die 328.212 x 274.050 um
                     (89,946 um2), 53.0% and 1.201:1
placement            117,223 cells, 17,205 um2, 53.9%, SLVT 1.0%;
                     func WNS -78.1 ps, TNS -3.33 ns at SS (estimated wires)
stitch               16 chains of 1,161 to 1,162 flops, 4 lockup latches
clock tree           367 groups of clk flops, 122 delayed by 192 buffers to
                     642 ps; WNS -109 ps; 13,736 hold buffers
hold                 two rounds, 4,137 more buffers; hold +14.6 ps at SS and FF
global route         no overflow; WNS -16.0 ps, TNS -0.11 ns; hold +3.5 ps;
                     127 more hold buffers
detailed route       0 router markers after 7 iterations, 2 h 12 min on 11 threads,
                     44 GB
final                fill of every flavour, GDS streamed with the macros as
                     empty cells
===================  ==========================================================

The timing figures up to global routing are the flow's own, from the flow SDC
(func mode with ``scan_en`` free) at SS and FF with estimated or globally
routed wires. Sign-off's figures follow.


Sign-off
--------

``signoff run signoff/pupil_tracker.toml -j 12 --record`` ran whole on the
routed GDS in about 42 minutes: 24 checks passed, 6 had nothing to judge, and
rtl, ir, slack and electrical failed. Every miss stands in signoff/pending.
DRC, LVS, routing, placement, macros, grid, crossings, clocks (clock-pin slew
59 ps at TT, port skew 53 ps), equivalence with the synthesized netlist,
gate-level simulation of all twelve runs from random and all-ones starts,
coverage (99.3% of lines, 98.5% of branches) and mutants (28 of 30, 15 of
20) passed.

========  ===========================================================  ===========================================================
mode      worst setup at SS                                            worst hold at SS
========  ===========================================================  ===========================================================
func      -26.7 ps, cam_in_data[139] to u_cam.stage1_data[139]         -28.2 ps, scan_in[1] to a chain's first SI
shift     -4.92 ns, u_mbist.select to u_tsurf_bank[1] wd_in[56]        -375 ps, cross_req to u_csr.u_req_sync.u_stage1
capture   -13.9 ns, u_mbist.select to u_tsurf_bank[1] wd_in[56]        -41.3 ps, ring_rst_n to u_ring_rst_sync.u_sync.u_stage1
bist      -3.01 ns, bist_data to u_tsurf_bank[1] wd_in[56]             -28.2 ps, scan_in[1] to a chain's first SI
tap       -13.9 ns, u_mbist.select to u_tsurf_bank[1] wd_in[56]        -28.2 ps, scan_in[1] to a chain's first SI
========  ===========================================================  ===========================================================

At TT and FF func setup passes (+96 ps, +168 ps) and hold misses by 23 ps.

::

   setup/func/SS: -0.026736 ns, cam_in_data[139] to u_cam.stage1_data[139]$_DFF_P_/D; 16 of 38435 endpoints miss
   setup/capture/SS: -13.919 ns, u_mbist.select$_SDFFE_PP0P_/QN to u_tsurf_bank[1].u_bank.u_ram/wd_in[56]
   slew/func/SS: 1095 pins over; worst _186680_/B 6.56 ns (at most 0.32)
   drop/VDD: 2.4657 % (at most 2.4), 17.3 mV at u_tsurf_bank[2].u_bank.u_ram
   port_buffers: 18 ports meet logic with no buffer or pad between

Causes
------

The BIST select (``u_mbist.u_select_buf``) fans out to every macro's input
mux. The flow SDC held it at 0 by case analysis, so repair never buffered the
net, and its 6.5 ns slew makes every mode that times it miss by nanoseconds
and breaks the slew limit at 1,095 pins. The flow must leave it free, as it
does ``scan_en``.

In shift mode the functional crossings between ``clk`` and ``ring_clk`` are
timed as related clocks, and the ``clk`` tree is 400 ps later than the
``ring_clk`` tree, so their hold misses by up to 375 ps. They carry no shift
data, and the shift SDC should leave them out while keeping the lockup paths.
The same skew makes the chains that end on ``ring_clk`` flops miss output hold
at ``scan_out``.

The func misses are small: the camera's first stage takes 527 ps after its
500 ps input budget, and one ``scan_in`` port misses hold by 28 ps because
routing lengthened the clock more than the estimate did. The flow inserts no
port buffers, which fails the electrical check at 18 ports.

The power is 106 mW, twice the plan's estimate (macros 63 mW, clock 16.6
mW), so the drop is 2.47% against 2.4%, and the project's IR figure at 1.25
times the larger power is 3.88% against 3% (BIST's current spread, 99.7 mW).

The rtl check failed because this layout's synthesis joined small arrays'
entries into wide words; commit b00a1fd maps arrays to flops first, which
passes the check on the same netlist size.

Own checks
----------

``make own-checks`` on the final database and netlist: chains (16 of 1,161 to
1,162 flops, 4 lockups, connectivity and inversions as listed), SLVT 1.5%,
hold buffers 18,000 at 6.71% of cell area, utilization 56.6% and aspect
1.201, pins on their sides, clock-path slew not limited by any SDC, scan shift
through all 16 chains (Icarus, zero-delay models) and four-state after reset
all passed. The floorplan check first stopped on its own routing-layer probe,
which now checks only the flow's settings, since sign-off's routing check
holds the wires to M7. All seven self-tests failed their bad inputs as
expected. The IR figure failed as above.

Not checked
-----------

Timing of the shift paths with delays (the scan shift simulation has zero
delay), an ECO on this database, and a rebuild of this layout by one ``make``
call.
