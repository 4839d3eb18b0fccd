Run mutants-3: mutants on the refrozen RTL
==========================================

``signoff run signoff/pupil_tracker.toml --only lock,design,bench,mutants -j 4``
on the RTL frozen at commit 98b88a4 and the cases of that commit. The run took
399 s, 398 s of it in the mutants check.

::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        17 of 17 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_cycles_per_event=2 bench_solve_cycles=406 bench_fitted=4069 bench_dropped=0

Both bars were met, and six mutants survived. Two of them can be reached by
legal input. A new phase at the end of the one_bank run catches both, and the
rerun with the new cases (mutants-3b, same command, 371 s) found them caught.

=========================  ================  ================
figure                     mutants-3         mutants-3b
=========================  ================  ================
all mutants caught         28 of 30 (93.3%)  28 of 30 (93.3%)
control mutants caught     16 of 20 (80%)    18 of 20 (90%)
proved equivalent          3 all, 1 control  3 all, 1 control
set aside by rule          1 control         1 control
bench, twelve RTL runs     8.3 s             9.0 s
=========================  ================  ================

The control mutant set aside by sign-off's rule is conic_solver.sv:897, a load
condition of ``saved_conic``.

Survivors
---------

======  ====================  ==============================================  ======================
number  place                 change                                          outcome
======  ====================  ==============================================  ======================
23      ring_port.sv:78       ``ready_sync`` stuck at 1 in the REQUEST         no legal input
                              branch of ``ack_pulse``
31      gate_distance.sv:300  bit 3 of the folded Q stuck at 0 in the          no legal input
                              clamp's all-ones test
92      normal_acc.sv:148     the drop condition stuck at 0                    no legal input
95      normal_acc.sv:417     ``fold[5]`` stuck at 1 for the decay register    no legal input
96      ts_bank.sv:232        ``~s2_valid`` stuck at 1 in ``bank_quiet`` of    caught by one_bank
                              bank 5
105     gate_slots.sv:131     bit 1 of ``scan_row`` cleared in every lookup    caught by one_bank
                              cycle
======  ====================  ==============================================  ======================

Caught by the new phase
-----------------------

The sweep ages the word held in a bank's register only in a cycle with no
event of that bank in stages 1 and 2. Mutant 96 also ages it when an event is
in stage 2 alone. If that event hits the held word, its merge overwrites the
aged word while the sweep steps past, and the word stays unaged for the whole
pass. An entry that no pass marks stale between half a wrap and a full wrap
then reads as recent. The new phase holds the word of pixel (176, 100) in bank
5 and hits it through its other two rows (36 and 164, outside the window) in
every other cycle, at one cycle per microsecond, from before the pixel's half
wrap until the pixel is read 65,540 us after it fired. One bank 6 event in
every 128 gives the design the idle bank cycle that the sweep waits for. With
the mutant the sweep passes the held word at once in every pass, the pixel
that fired three times reads as 4 us old and allocates a glint, and the
GLINTED check at the end of the run fails.

The row scan of the gate slots steps its index in every cycle without a
lookup. Mutant 105 clears bit 1 of the index in every lookup cycle, so at one
event every two cycles the scan circles within four rows and the other row
slots are never retired. The window run did not show it, because its silence
of more than half a wrap let the scan run freely and retire the slots before
the traffic came back. The scratch copy of mutants-2 held bit 1 at 0 in every
cycle, which the window run does catch. The new phase takes three row slots
that the window moved while it settled around the bank 5 pixel (slots 1, 57
and 62, at least four rows apart), lets their half wrap pass inside unbroken
traffic, and then fires four events on one pixel of each of those rows.
Where the slot has expired, the surface builds up to a glint. A live slot,
whose stamp then looks newer than the pixel's last event, clears it at every
event, and with the mutant the packets of batches 146 to 151 have none of the
three glints.

Each mutant was also applied to a scratch copy of the RTL and run on
sign-off's bench command:

=================  ============================================  ===============  =============================
mutant             scratch change                                old cases        new cases
=================  ============================================  ===============  =============================
ts_bank.sv:232     ``bank_quiet`` ignores ``s2_valid`` when      pass             fail, GLINTED read 0x2770,
                   ``BANK`` is 5                                                  0x276F expected
gate_slots.sv:131  ``scan_row[1]`` cleared when                  pass             fail, glint mask 0 instead of
                   ``lookup_valid`` is high                                       7 in packets 146 to 151
=================  ============================================  ===============  =============================

The one_bank run grew from 34,999 to 53,098 events and from 0.8 s to 1.5 s. A
model test (one_bank wrap phases) checks that the phase gives three glints
from the moved rows and none from the bank 5 pixel, and that turning off the
slot expiry or the sweep in the model removes the first or adds the second.

No legal input
--------------

Mutant 23. The register block registers ``core_ready`` and clears
``cross_ack`` from the same reset copy on the same clk edge, and ``cross_ack``
can only rise on an edge where that reset is low, which also sets
``core_ready``. So ``cross_ack`` is never high while ``core_ready`` is low.
Both cross to ``ring_clk`` through identical two-flop synchronizers sampled on
the same edges, so ``ack_sync`` is never high while ``ready_sync`` is low, and
``ack_rise`` never meets a low ``ready_sync`` in REQUEST. The mutated
condition can therefore never change ``ack_pulse``. The proof could not show
this because it cuts out the kit flops of the synchronizers. Note that
mutants-1 took this mutant for one that the resets run misses by its timing,
which was wrong.

Mutant 31. The clamp changes only when Q shifted by 20 is exactly -2^23, and
then gives a magnitude of 2^23 instead of 2^23 - 1, whose squares both exceed
2^45.9. Every conic that the gate uses has A + C = 2^26 and 4AC > B^2 (the
solver's normalization and ellipse test, and the acquisition and reset
circles), so the eigenvalues of the Hessian of Q are at most 2^27. Its centre
lies in the array, because the solver rejects any other with code 4, so no
pixel is more than 320 px from it. The gradient shifted by 20 is then below
41,000 in magnitude, and four times the band term stays below 2^42.6 with the
band at 31. All three steps are outside with or without the mutant. Over the
twelve runs, Q shifted by 20 stays within 219,971 in magnitude.

Mutant 92. The holding register of the accumulator is full in an odd cycle
only if events arrived in two consecutive cycles. Events reach the
accumulator at least two cycles apart, because ``evt_ready`` is high at most
every other cycle and every stage on the way has a fixed latency (Pupil
tracker plan, Accumulator). The coverage exclusion of the holding register
rests on the same reason.

Mutant 95. The decay register of moment 5 then loads in every cycle instead of
in the fold cycle alone. It is read only in the two cycles after the fold, and
the value it loads in the first of them equals the one loaded in the fold,
because the total changes only at the end of that cycle and the moment's
shift only at its closing product, which comes once a batch (256 events, 512
cycles or more). A core reset inside the fold clears ``fold_high`` and
``fold_end`` before the value is used. The same mutant on moment 9 was proved
equivalent in this run.

Not checked
-----------

Gate-level simulation and coverage were not rerun, so the longer one_bank run
has not been timed on the netlists. The four survivors above rest on the
reasoning given, not on a proof. The new phase depends on the window settling
at (112, 68) before the bank 5 pixel fires, which the model test guards. Only
the drawn mutants were examined. The same ``bank_quiet`` change in the other
seven banks is not covered by this phase.
