Design review
=============

The plan was reviewed by reading, against the requirements, before design
work, again later for the cases R14 to R19, and once more, with worked cases,
after the change for R20 and R21 (R22 to R30). The changed plan for R20 and
R21 was checked by working cases through it, which gave R22 to R30. Each row
gives the failing case, its severity, the fix in the design or the reason for
none, and the test or run that covers it. A row stays open until its test or
run passes; the status column says where it stands.

=====  ====================================================================  ========  ==========================================================  ==============================  ==========
id     failing case                                                          severity  fix or reason                                               covered by                      status
=====  ====================================================================  ========  ==========================================================  ==============================  ==========
R1     The reset conic sits 60 px from the pupil, no event is fitted, and a  high      A batch is 256 accepted events whatever their weights. A    bench run reacquire             passes, bench-1
       batch of 256 fitted events never closes, so tracking freezes.                   failed batch keeps the conic and puts the gate into
                                                                                       acquisition (wide band, circle around the batch mean).
R2     The shift SDC held scan_en at 1, so no edge passed the ICGs in        high      In shift only test_mode is held and scan_en is timed.       constraints/shift.sdc, shift    passes, layout-4
       OpenSTA and every gated flop's shift hold went unchecked.                                                                                   timing in the flow and signoff
R3     A TAP-started BIST leaves the start toggle at 1; rst_n alone resets   high      Crossings carry levels that reset to 0, receivers act on    bench run resets                passes, bench-1
       the clk-side edge register, and March C- restarts over live data.               a synchronized rising edge, and an edge register follows
       A completed ring write is repeated the same way.                                its level during its own reset.
R4     With the camera valid bit inside the gated stage, valid = 1, 0, 0     high      Only the 288 data bits are gated; the valid flops run       bench run camera, four-state    passes, bench-1
       makes the ISP see one beat three times.                                         free (see R17 for their reset).                             check
R5     BIST starts while events stream and collides with a timestamp write.  medium    A BIST start drops evt_ready and drains the pipeline        bench run bist_traffic          passes, bench-1
                                                                                       first; initialization runs before traffic resumes.
R6     A pixel idle for 65.6 ms aliases, so dt reads 64 us.                  medium    Stale code, initialization pass, age sweep, dt saturates.   bench run idle_wrap             passes, bench-1
R7     After a recentre a pixel inherits the surface byte of a pixel 128     medium    Column and row slot times; the old byte counts as 0 when    bench run window                passes, bench-1
       columns away.                                                                   the pixel's previous event is not newer than its slot.
R8     A reset in beat 1 of a packet misframes every later packet.           medium    Beat 0 carries a start marker, and beats carry an index.    bench run resets                passes, bench-1
R9     A fixed band on abs(Q) is 3 px at r = 10 and 0.75 px at r = 40.       medium    First-order distance, Q^2 against delta^2 times the         bench run radius, model test    passes, bench-1
                                                                                       squared gradient. The run holds each pupil on a circle of
                                                                                       its own radius and counts the in-window events that the
                                                                                       band judges.
R10    ceil(21/M) leaves multipliers idle, 6 of 21 sums are duplicates,      medium    15 moments, holding register, MULTIPLIERS = 7 (P = 14).     synthesis record in runs/,      passes, bench-1
       and a 3-cycle accumulator drops every other event.                                                                                          workload figures
R11    In four-state simulation the TAP state stays X under TMS, and the     medium    Five-bit TMS history forces Test-Logic-Reset; plain-write   four-state check on the final   passes, layout-3
       kit's RAM model never clears X.                                                 macro models in the project's simulations.                  netlist
R12    289 camera pins do not fit an 18 um band on M4 alone.                 medium    Pins on M4 and M6; band height derived from the pin slots.  floorplan check in CI           passes, place-1
R13    The south band runs at twice the die's mean power density.            medium    Accumulator and solver in the centre column; bumps as       IR drop at sign-off, and the    passes, layout-3
                                                                                       feed points under a 20 um pad; mesh sized for the densest   IR figure
                                                                                       region.
R14    A TAP reset, or a random power-up value, flips a BIST start toggle    high      Start and ring requests are levels that reset to 0, acted   bench runs resets and tap,      passes, bench-1
       and starts BIST in mission mode; inverting X never resolves.                    on only at a synchronized rising edge.                      four-state check
R15    No production test covers the read-modify-write merges: the merge     medium    A merge pass follows March C- in every BIST run: 256        make merge-faults: 951 faults   passes
       path starts at an unknown macro output and ends at an unobservable              patterns, each read, merged through the bank's own merge    planted, 951 detected, 616 of
       macro input, and March C- bypasses it.                                          registers and gates and written in the next cycle, then     them only by the merge pass,
                                                                                       read back. Mismatches set the fail flag and address, and    and bench runs bist and tap
                                                                                       a merge flag per macro in MBIST_STATUS.
R16    Every event in one bank at the full rate leaves the sweep no free     medium    Each bank holds one word whose hits need no macro cycle,    bench run one_bank, with its    passes, layout-11c
       macro cycle, so an entry ages past the wrap.                                    and the sweep uses the cycles they free. A bank whose       starved phases
                                                                                       sweep has found no free cycle for a whole code holds
                                                                                       evt_ready low until the sweep takes a word (12 cycles at
                                                                                       most), so every bank is swept at least one word per code.
R17    rst_n clears the camera valid flops, so about 100 beats vanish while  medium    The two valid flops have no reset; two clocks with a known  bench run camera                passes, bench-1
       the camera keeps sending.                                                       input flush them.
R18    Slot times alias: equal codes keep a foreign byte, and a slot older   medium    Equal codes count as older; a scan clears each slot's       bench run window                passes, bench-1
       than half the wrap discards a valid one.                                        valid bit once it is half a wrap old.
R19    With the whole sensor silent for a wrap, the latest timestamp as      medium    A microsecond time base on clk, reloaded by every accepted  bench run idle_wrap             passes, bench-1
       current time lets entries alias.                                                event, drives the sweep.
R20    A pupil under about 15 px of radius has fourth-order pivots below     low       Moments normalized 2^8 higher (m_00 in [2^37, 2^38)),       model tests, bench run radius   RTL passes, bench-3
       the 2^14 limit after normalization by 128 px, so it is never fitted             which lifts every pivot without changing the fit, and 16    (radius-10 and radius-40
       and the gate stays in acquisition.                                              fraction bits on T_00, T_10 and T_01, since the forgetting  pupils from core resets)
                                                                                       step's truncation otherwise spoils a small pupil far from
                                                                                       the array centre. Pupils of 5 px and more fit everywhere
                                                                                       (R26). Fits converging from acquisition can still be
                                                                                       accepted a few pixels off.
R21    At the full event rate one 8 us timestamp code spans 4,000 events,    low       The tracker decides after the distance weight. Only a       model tests, bench run          RTL passes, bench-3
       so pupil-edge pixels saturate the surface and allocate glint                    strong event with weight 0 allocates, while its batch       reacquire (glint phases)
       clusters that then take edge events out of the fit.                             tracks a settled conic and when one of two candidate
                                                                                       entries left by earlier such events of the batch lies
                                                                                       within the match radius. In acquisition a strong event
                                                                                       with no match is held out of the fit. A match resets the
                                                                                       age only while tracking with wd at most 1 (R22).
R22    A glint-free pupil allocates clusters on its own edge after a jump,   high      A match resets a cluster's age only while tracking with wd  model tests, bench runs         RTL passes, bench-3 and bench run camera (age phase)
       a size change or a noisy start, and edge events keep them valid for             at most 1. A cluster expires at the close of the L-th       reacquire (size change and
       good (radius-10 pupil after a 12 px jump: 6 clusters; 40 to 10 px:              batch after the one that last reset its age, for every age  jump phases) and camera (age
       6).                                                                             limit L from 0 to 15, so a cluster in the band expires.     phase)
                                                                                       Allocation waits for a settled conic: two accepted fits in
                                                                                       a row whose depths agree within a sixteenth. The two
                                                                                       batches after a jump still allocate, and those clusters
                                                                                       take edge events for 14 batches.
R23    A glint within twice the band of the edge (4.3 px inside to 7.7 px    high      Partly fixed. The zone and its effect are stated (one       bench run reacquire (glints 7   partly open, bench-3
       outside a radius-10 pupil) is fitted and bends the fit, and from a              glint 4 px outside a tracked radius-10 pupil 0.8 px, two    and 10 px outside the edge);
       core reset it can bend the first fit and lock the gate onto a wrong             2.4 px), edge clusters expire (R22), and glints from 7 px   lock from a core reset not
       ellipse with clusters on the edge.                                              outside are tracked. The lock from a core reset stays       covered
                                                                                       open: at the full rate the surface saturates at the edge
                                                                                       and at a glint alike, so telling them apart needs a
                                                                                       spatial glint detector, a redesign. Holding strong
                                                                                       polarity-0 events in acquisition was tried and leaves
                                                                                       acquisition no fit (code 1).
R24    A radius-40 pupil at (67, 95) from a core reset, whose reset window   high      Solver step 9 rejects a fit whose events' weighted mean     model test, bench run radius    RTL passes, bench-3
       holds only its right arc, locks onto a wrong ellipse 12 to 17 px off            lies more than 0.61 of the way from its centre to the       (pupil at (67, 95) from a core
       and allocates 8 clusters on its edge.                                           ellipse, in the conic's own metric (code 6), and code 3     reset)
                                                                                       now rejects axes further apart than 3.7:1. The batch then
                                                                                       acquires around its mean position. 9 products, no
                                                                                       division, 10 cycles.
R25    The lifted pivots accept fits of short arcs far from the drawn        medium    Partly fixed by steps 6 and 9: every static arc of 90       model tests (static arcs);      partly open, bench-3
       circle (90 degrees of a radius-10 pupil 8.8 px off, of a radius-25              degrees and the arcs of 135 degrees of radius-10 and        bench run radius (90 degrees
       pupil 19 px off).                                                               radius-25 pupils are rejected, but 12 of 72 arcs of 135     rejected, 135 degrees a listed
                                                                                       degrees of a radius-40 pupil are accepted up to 9.5 px      miss)
                                                                                       off, and at event level arcs of 135 to 180 degrees are
                                                                                       still accepted several pixels off. A short arc's totals
                                                                                       cannot tell a good fit from a bent one, so a fix needs a
                                                                                       constrained fallback fit, a solver redesign.
R26    The smallest radius was stated as 4 px, but near the corners 4 px     low       Restated: 5 px everywhere, set by the pivots of B and E     model tests (5 px near the      RTL passes, bench-3
       gives code 2 in some batches and fits up to 4 px off at weight 4,               against the limit and, at low weights, by truncation.       corners, 3 px rejected)
       and with the reset ACQUIRE a pupil under 6 px at the window centre              Acquisition weighs an edge point within twice the
       is never acquired.                                                              acquisition band of the ACQUIRE circle, 5.7 to 101.7 px
                                                                                       from the window centre at the reset values; for a small
                                                                                       pupil ACQUIRE is set to its radius and the band to 8 px.
R27    Two glints whose strong events alternate never allocate with one      low       Two candidate entries, the newer one in entry 0, and both   model tests, bench run          RTL passes, bench-3
       candidate register, and a candidate left before an acquisition                  are cleared at every batch close.                           reacquire (batch close phase)
       period allocates with a strong event long after it.
R28    The plan placed neither glint_last nor the ageing, the invalidation   low       glint_last comes with glint_valid in cycle 12. The last     bench run reacquire (one pixel  RTL passes, bench-3
       and the snapshot copy in the pipeline, so the first event of the                event's update, the ageing, the invalidation and the        across two batch closes, age
       next batch could see the clusters before or after the close.                    clearing of the candidate entries are registered together   limit 0)
                                                                                       at the end of cycle 14, the snapshot at the end of cycle
                                                                                       15.
R29    Units and Unit connections still gave 625 bits for the totals and no  low       Totals of 673 bits, snap_moments of 673 bits with its       synthesis record of the         RTL passes, bench-3
       width for snap_moments, and the unit estimates left out the added               packing, and an estimate of about 1,500 cells for the       changed RTL in runs/
       logic.                                                                          added logic.
R30    The radius run's criterion cannot be seen at the ports, and no run    low       The plan names the criteria that the generator checks on    bench runs radius and           RTL passes, bench-3
       covered glints near the edge, a one-sided reset window, arcs, jumps             the model. The radius and reacquire runs cover a one-sided  reacquire
       or size changes.                                                                reset window, arcs, glints near the edge, a size change, a
                                                                                       jump and the batch close, within the 12 runs.
=====  ====================================================================  ========  ==========================================================  ==============================  ==========

A status names the run in runs/ that showed the fix. R2 passes on run
layout-4: sign-off timed the shift mode on the built tree, every gated flop
included, and met setup and hold at every corner (hold +3.0 ps at FF). Run
layout-3 had missed shift hold at the ``ring_rst_n`` port by 40.9 ps, because
the flow SDC left the reset ports' hold into their synchronizers unchecked, as
the func mode does, while capture and shift check it; the flow now times it
(runs/layout-4.rst). R11 passed on run layout-3's final netlist with the chains
stitched (make four-state-final, as on the synthesized netlist in run
four-state-1). R13 passed on run
layout-3: signoff's drop at workload power is 1.15% (limit 2.4%), and the
project's figure at 1.25 times the larger power is 1.44% (limit 3%). R15 is closed by its own fault campaign,
which the covering column names.

R16 passes the bench run one_bank, whose starved phases walk bank 3 and then
bank 1 without a held-word hit, on the RTL with the sweep hold (run bench-4),
and its layout, run layout-11c, passes sign-off with that run in its bench
and its gatesim.

R20 to R30 pass on run bench-3: the changed RTL equals the model bit for bit in
all twelve bench runs, and the released RTL fails the runs that cover R20 and
R21. The RTL of commit f3b2924, which keeps those fixes, has a layout that
passes sign-off, run layout-11c (runs/layout-11.rst), with every bench run
passing on its final netlist as well (signoff's gatesim, 24 of 24). R23 and
R25 are only partly fixed, and R20 leaves fits that converge from
acquisition, which can be accepted a few pixels off.
