Run bench-3: small pupils and glint allocation
==============================================

Design review rows R20 and R21 limited tracking where the glasses need it.
With the moments normalized by 128 px, a pupil under about 15 px of radius
had pivots below the 2^14 limit, so every batch ended with code 2. At the
full event rate the pupil's own edge pixels saturated the time surface and
allocated glint clusters, which then took edge events out of the fit.

Change
------

The Pupil tracker plan, sections Accumulator, Solver, Gate and Glints, gives
the rules. In short:

* the normalized moments sit 2^8 higher (m_00 in [2^37, 2^38)), which lifts
  every pivot and leaves the solution as it is, and T_00, T_10 and T_01 carry
  16 fraction bits through the forgetting step (673-bit snapshot), since its
  truncation otherwise spoils a small pupil far from the array centre
* solver step 9 rejects a fit whose events' mean lies too far from its centre
  (code 6), and code 3 rejects axes further apart than 3.7:1
* the glint tracker decides after the distance weight (cycle 12 to 14). Only
  a strong event with weight 0 allocates, while its batch tracks a settled
  conic, and only next to one of two candidate entries left by earlier such
  events of the batch. In acquisition a strong event with no match is held
  out of the fit. A match resets a cluster's age only outside the band

The plan change was reviewed with worked cases after it was written. The
review's faults are rows R22 to R30 of the Design review table, each with its
fix and test. R23 (a glint near the edge from a core reset) and R25 (fits of
arcs of 135 to 180 degrees) are only partly fixed.

Before and after
----------------

Before: the released RTL (commit 28d3245) with the new bench cases of
commit 727a72b, ``signoff run signoff/pupil_tracker.toml --only
lock,design,bench``. 11 of the 12 runs fail, only tap (no events) passes.
The runs that cover R20 and R21 fail for those reasons::

    reacquire: register GLINTED read 0x000005ab, expected 0x00000000   (glint-free pupil, sustained rate)
    reacquire: register FITTED read 0x00000eb5, expected 0x00001478
    reacquire: register GLINTED read 0x00000ec9, expected 0x00000973   (the same pupil with two glints)
    radius:    packet 0 beat 0 field glint mask [20:13] expected 0x0 (0) received 0x7 (7)

The radius run's bench stops listing packets before its radius-10 phase. In
a scratch case holding only that pupil on its circle, at a rate that keeps
the released surface under the threshold, the released solver ends with
code 2 (``field reason [23:21] expected 0x0 (0) received 0x2 (2)``).

After: the merged RTL (commit 727a72b), ``signoff run
signoff/pupil_tracker.toml --only lock,design,bench,coverage,mutants -j 6``:

===========================  ================  ================
figure                       release 1.2       bench-3
===========================  ================  ================
bench runs passing           12 of 12          12 of 12
cycles_per_event             2.000             2.000
solve_cycles (bound 512)     406               418
fitted (workload)            4,069             4,997
dropped                      0                 0
lines, branches              99.3%, 98.6%      99.4%, 98.5%
mutants, control             93.3%, 90%        93.3%, 85%
model tests                  15 passed         34 passed, 1 expected failure
===========================  ================  ================

The model's expected failure is the listed miss of R25: an arc of 135 degrees
of a radius-25 pupil is accepted 10 px off. The surviving mutants are 23 and
31, as before, and the control mutants 92, 95 and 93. Mutant 93
(``fold[9]`` stuck at 1 in the accumulator's forgetting step) is new, because
normal_acc.sv changed: like 95, it only reloads a decay register that nothing
reads in those cycles, which was not proved.

Not run
-------

Gate-level simulation, equivalence, synthesis checks and the layout of this
RTL were not run, so R20 to R30 stay open until a layout of it passes
sign-off. Release 1.2's layout is of the RTL before this change.
