Design review
=============

The plan was reviewed by reading, against the requirements, before design
work, and again later for the cases R14 to R19. Each row gives the failing
case, its severity, the fix in the design or the reason for none, and the test
or run that covers it. A row stays open until its test or run passes; the
status column says where it stands.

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
R16    Every event in one bank at the full rate leaves the sweep no free     medium    One held word per bank: hits need no macro cycle, and the   bench run one_bank              partly open
       macro cycle, so an entry ages past the wrap.                                    sweep uses them. A stream that never touches the held word
                                                                                       while it is held still starves the sweep (open weakness).
R17    rst_n clears the camera valid flops, so about 100 beats vanish while  medium    The two valid flops have no reset; two clocks with a known  bench run camera                passes, bench-1
       the camera keeps sending.                                                       input flush them.
R18    Slot times alias: equal codes keep a foreign byte, and a slot older   medium    Equal codes count as older; a scan clears each slot's       bench run window                passes, bench-1
       than half the wrap discards a valid one.                                        valid bit once it is half a wrap old.
R19    With the whole sensor silent for a wrap, the latest timestamp as      medium    A microsecond time base on clk, reloaded by every accepted  bench run idle_wrap             passes, bench-1
       current time lets entries alias.                                                event, drives the sweep.
R20    A pupil under about 15 px of radius has fourth-order pivots below     low       Moments normalized 2^8 higher (m_00 in [2^37, 2^38)),       model tests, bench run radius   open
       the 2^14 limit after normalization by 128 px, so it is never fitted             which lifts every pivot without changing the fit, and 16    (radius-10 pupil fitted within
       and the gate stays in acquisition.                                              fraction bits on T_00, T_10 and T_01, since the forgetting  1 px)
                                                                                       step's truncation otherwise spoils a small pupil far from
                                                                                       the array centre. Pupils of 4 px and more fit.
R21    At the full event rate one 8 us timestamp code spans 4,000 events,    low       The tracker decides after the distance weight. While        model tests, bench run          open
       so pupil-edge pixels saturate the surface and allocate glint                    tracking only a strong event with weight 0 allocates, and   reacquire (glint phases)
       clusters that then take edge events out of the fit.                             only when the candidate left by the previous such event
                                                                                       lies within the match radius. In acquisition a strong
                                                                                       event with no match is held out of the fit. Matching is
                                                                                       unchanged.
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
