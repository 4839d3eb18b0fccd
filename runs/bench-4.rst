Run bench-4: starved bank 1 and the held word of bank 5
=======================================================

Each timestamp bank ages its words with a background sweep and raises a sweep
hold when a whole code of the time base has passed without a sweep step
(Pupil tracker plan, section Timestamp store). Sign-off's mutant check passed
on the RTL with the sweep hold, but two mutants in ``ts_bank.sv`` survived it:

======  =========  ================  ==============================================
number  draw       place             change
======  =========  ================  ==============================================
30      all        ts_bank.sv:266    the step term inverted in ``sweep_step`` of
                                     bank 1
96      control    ts_bank.sv:233    ``~s2_valid`` stuck at 1 in ``bank_quiet`` of
                                     bank 5
======  =========  ================  ==============================================

With mutant 30, bank 1 never raises its sweep hold. The bench run one_bank
starved only bank 3, so a bank 1 without its hold was never seen. With mutant
96, bank 5 also ages its held word in a cycle with an event in stage 2 alone.
At the full rate that event hits the held word, its merge overwrites the aged
word, and the sweep steps past, so the held word misses every pass. The
one_bank phase that keeps the word of pixel (176, 100) held was made to show
this: the pixel then reads as 4 us old one wrap after it fired and is held out
of the fit. That event's batch is dropped by the core reset before the starved
phase, however, and no counter was read in between, so the ports never showed
the difference.

Change
------

The run one_bank was extended. Its first 348 expected packets are unchanged,
and 79 packets are appended (427 in all).

* FITTED is read after the bank 5 pixel, within the settling time before the
  core reset. The pixel is counted only when it reads stale.
* A second starved phase follows the one over bank 3, without a core reset.
  It walks the 1,024 words of bank 1 with the same stride, in rows 32 to 63
  and 160 to 191 in turn, which lie outside the window at origin (0, 79).
  22 probes of bank 1 in rows 128 to 137 with the full distance weight on the
  acquisition circle are fired. The sensor is then silent until 1 ms before
  the first probe's half wrap, because the sweep need only be starved from
  then on and a silence costs less simulation than a walk. The walk resumes,
  and the probes are fired again 68,154 to 68,238 us after their first event.

With the sweep hold, every probe reads stale (surface value 150, not strong),
and the two batches that hold them fit 9 and 13 events. Without a sweep of
bank 1 the probes read as about 330 codes old, all 22 are held out of the
fit, and both batches fit none. The generator raises unless the first result
holds, and the model tests check both.

The run grows from 89,194 to 109,418 events and from about 273,000 to 372,000
bench cycles. In the sign-off function check (``--only lock,design,bench
-j 2``) it took 5.8 s of wall time, within the bench's limit of 40 s.

Mutant 96 can thus be seen at the ports, through FITTED. It changes no packet
of the run, because the only affected event is in a batch that the core reset
drops.

Each mutant was made by sed in a copy of ``ts_bank.sv``, in its one bank only
through a condition on the ``BANK`` parameter, and the Verilator bench was
built with it. The bench self-tests sweep-step-selftest and held-age-selftest
keep these checks:

=========  ==============================================================
mutant     one_bank on the mutated RTL
=========  ==============================================================
30         packet 423 (batch 216) differs from the model (fitted 0,
           expected 9), packet 424 (batch 217) (0, expected 13), then
           register FITTED read 0x000000a7, expected 0x000000bd
96         register FITTED read 0x000024ed, expected 0x000024ee
=========  ==============================================================

Both mutants pass the one_bank run of commit 0c60c66. The RTL as it is passes
the new run (427 of 427 packets), and sweep-hold-selftest still fails as it
should.

Before and after
----------------

Both columns are ``signoff run signoff/pupil_tracker.toml --only
lock,design,bench,coverage,mutants -j 3`` on the same RTL, with the cases of
commit 0c60c66 (before, in an export of that commit) and of commit cf99707
(after). Lock is not applicable in a work tree, and every other check passed
in both. The one_bank wall times are from the check's bench, which ran the
twelve runs three at a time.

===========================  ==================  ==================
figure                       before              after
===========================  ==================  ==================
bench runs passing           12 of 12            12 of 12
cycles_per_event             2                   2
solve_cycles (bound 512)     418                 418
fitted (workload)            4,997               4,997
lines, branches              99.2%, 98.4%        99.2%, 98.4%
all mutants caught           27 of 30 (90%)      28 of 30 (93.3%)
control mutants caught       16 of 20 (80%)      17 of 20 (85%)
proved equivalent            3 all               3 all
one_bank wall time           4.5 s               6.2 s
mutants check                865 s               760 s
model tests                  36 passed, 1 xfail  36 passed, 1 xfail
===========================  ==================  ==================

Before, the survivors were 23, 30 and 32, and the control mutants 92, 93, 95
and 96. After, they are 23 and 32, and the control mutants 92, 93 and 95:

======  ====================  ==============================================
number  place                 change
======  ====================  ==============================================
23      ring_port.sv:78       ``ready_sync`` stuck at 1 in the REQUEST branch
                              of ``ack_pulse``
32      gate_distance.sv:300  bit 3 of the folded Q stuck at 0 in the
                              clamp's all-ones test
92      normal_acc.sv:149     the drop condition stuck at 0
93      normal_acc.sv:426     ``fold[9]`` stuck at 1 for the decay register
95      normal_acc.sv:426     ``fold[5]`` stuck at 1 for the decay register
======  ====================  ==============================================

These are the survivors that runs mutants-3 and bench-3 argue are out of
reach of legal input. This run did not look at them again.

Not run
-------

The full sign-off, gate-level simulation and the layout of this RTL were not
run, because neither the RTL nor the flow changed. Of the bench self-tests,
only sweep-step-selftest, held-age-selftest and sweep-hold-selftest were run,
and the bench probes were not.

The bench starves only banks 3 and 1. A fault of the sweep hold in any other
bank would still go unseen, since the mutant draw picks one bank for each
change and no run starves the other six. Mutant 96 is caught through a single
count of FITTED, from the one pixel of bank 5, and changes no packet.
