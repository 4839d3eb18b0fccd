Run layout-2: the frozen RTL of commit 98b88a4 through the new flow
=====================================================================

The RTL frozen at commit 98b88a4 (a registered BIST select beside each macro,
``ring_ack`` from its register, the BIST merge pass) was taken by
``make groute`` and ``make layout`` with 8 threads from an empty
build/pupil_tracker, with the flow of commit 0c0db2f and the top grid of
commit f1ad9f4. Two starts were stopped and restarted by make from their last
good stage: placement, once the camera flops had been spread over 12 columns
(global routing of run ``exp``, on the RTL before the merge pass, did not end
in 30 minutes with the camera's gated clock nets overflowing beside the pins),
and synthesis, because a change to flow/settings.tcl reruns every stage.
Detailed routing was stopped in its second iteration, so no sign-off check
has run on this layout.

===================  ===============================================================
stage                result
===================  ===============================================================
synthesis            112,492 logic cells, 18,849 flops, 372 clock gates,
                     15,231 um2 (149 s)
floorplan            core 323.892 x 269.730 um fixed in the settings, 53.0%
scan                 18,656 scan flops, 191 tck flops kept; 350 of 371 clk and
                     ring_clk gates moved to ``scan_en``, the tck gate left tied low
pdn                  M8 and M9 straps at 7.2 um (113 s)
placement            119,701 cells, 17,442 um2, 54.2%, SLVT 1.1%; 762 signal ports
                     buffered at their pins; WNS -49.1 ps, TNS -1.56 ns (258 s)
clock tree           372 gates moved to their flops; clk mean latency 612 ps, 105 of
                     370 groups delayed by 183 buffers; ring_clk delayed by 24
                     buffers from 178 to 580 ps; WNS -35.5 ps (227 s)
stitch               16 chains of 1,166 flops, 10 lockup latches, 32 scan ports
                     buffered (54 s)
hold                 three rounds, worst hold +0.24 ps, WNS -41.0 ps (199 s)
global route         no overflow; WNS -7.57 ps, TNS -16.3 ps, hold -1.65 ps;
                     11,681 hold buffers, 851.5 um2, 4.40% of cell area (839 s)
detailed route       33,035 violations after the first iteration (34 min, 41.5 GB
                     peak on 8 threads), 24,692 at 30% of the second (47 min);
                     stopped there
===================  ===============================================================

The timing figures are the flow's own, from the flow SDC (every mode's paths at
1 GHz, with ``scan_en``, ``test_mode`` and the BIST selects free) at SS and FF
with estimated or globally routed wires.

Causes and fixes
----------------

Placement. At a target density of 0.62 layout-1 packed the logic into the
centre. The cells need about 30% of the free core, so the placer now spreads
them at 0.45, and the picture (runs/layout-2-place.png) shows the south band
filled to both corners. The camera's first stage stands in 12 columns beside
its west pins and the second beside its east pins, each flop level with its
own pin, so the 1 ns stage-to-stage path is the only one that crosses the die.

Ports. Every signal port gets a buffer at its pin before global placement,
the scan ports once the chains are stitched, and the clock ports at the tree
stage. A kept buffer stops the placer's repair (RSZ-3006), so the buffers are
not kept, and global routing and the ECO stage put back any that repair took
out (none at global route).

Clock tree and hold. The chains are now stitched on the built tree, with the
flops of one leaf net moved as a group, so that chain neighbours share a leaf
buffer. The shift paths between such neighbours keep 15 to 20 ps of hold at
FF (read from the placed database of run ``exp``), so the flow's 15 ps hold
margin buffered most of them. The margin is now 5 ps in the tree and route
stages, and the ECO stage repairs what routing takes, on extracted wires.
Hold buffers fell from 18,000 (6.71% of cell area, layout-1) to 11,681
(4.40%), about a third less area, not the half aimed at.

Shift mode. The ring_clk tree is delayed at its port buffer to the clk tree's
mean latency, since the tester drives both from one source. The ring_clk run
of a chain follows its first clk flop between two lockup latches, so both scan
ports meet clk flops and no chain ends on ring_clk. The shift SDC bounds the
functional clk/ring_clk D paths like the other modes, with no hold check;
sign-off's early run refused a full false path (an unbounded crossing) and a
``-through`` list (matching no path), and passes the bound listed by the
registers' D pins.

Detailed routing. With a flat 0.25 adjustment, global routing left 28% of the
wire on M2 and 37% on M3 and only 0.1% on M7, and the first iteration ended
with 33,035 violations, 22,193 of them on M2 (11,601 end-of-line keep-outs,
3,058 shorts). At that rate the router would have needed about two hours, as
on layout-1, so it was stopped. The settings now keep half of M2 and a third
of M3 for the detailed router, for the next run.

Run ``exp2`` took layout-2's hold database through global and detailed routing
with those adjustments and the scan-input multicycle of the flow SDC. Global
routing took 17 minutes with no overflow, WNS -0.63 ps and hold -3.46 ps.
The first detailed iteration took 39 minutes and ended with 28,763
violations, 18,609 of them on M2, against 33,035 and 22,193, with 23% of the
wire on M2 (223,178 um, against 276,630). The gain is small, so the M2
crowding is local pin access rather than through traffic, and where the
markers lie is still to be read. The run was stopped there.

====================  ===========  ===========  =============  ============
global routing        M2 wire      M4 to M6     violations     of them on
adjustments           (um)         wire (um)    (iteration 1)  M2
====================  ===========  ===========  =============  ============
0.25 on every layer   276,630      339,280      33,035         22,193
0.5, 0.35, 0.2        223,178      421,388      28,763         18,609
====================  ===========  ===========  =============  ============

Not checked
-----------

No sign-off check, own check on the final layout, clock report, IR figure or
hand-off view has run on this layout.

The ECO stage has not finished on any database, and its routing step does not
work as written. On layout-1's routed database (run ``ecotest2``, 8 threads,
alone on the machine) the extraction and repair took 10 minutes and changed
1,018 cells (67 repair buffers, 359 hold buffers, 406 port buffers, resized
cells), and the wires of their 1,971 nets were removed. The detailed router
then assigned tracks to every net of the design, not only to those, and its
first iteration reached 1,463,770 violations at 30% and 44.5 GB, so it was
stopped. A first try (``ecotest``, 4 threads, beside other runs) ended on
signal 9 at 33.7 GB at the same step. The router has to be given the changed
nets alone, or the stage must remove every wire and route the whole design
again from the updated guides, at the cost of a full detailed route. Run ``exp`` (the RTL before the merge pass, up to global routing)
gave the hold figures quoted above; its global route with the camera flops in
6 columns was stopped after 30 minutes.
