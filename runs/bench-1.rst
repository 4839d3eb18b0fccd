Run bench-1: first passing bench on the RTL
===========================================

``signoff run signoff/pupil_tracker.toml --only lock,design,bench`` passed
its 12 runs in 28 s of simulation:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        17 of 17 items passed, 28 s
   figures: bench_cycles_per_event=2 bench_solve_cycles=381 bench_fitted=4069 bench_dropped=0

Solver false loop
-----------------

Before this run every solved batch of the full design came out with code 2
(singular), although the solver alone matched the plan's arithmetic on 1,200
moment sets. A trace of the solver's register file showed each result written
one entry early. The multiplier's carry-save levels were one array, written in
one process from its own earlier entries, which Verilator treats as a
combinational loop; in the full design it evaluated the levels in an order that
delayed the product by a cycle. A build with -O0 was correct. Each level now
has arrays of its own, and the product arrives on time with any optimization.

Case timing
-----------

Two cases (resets, camera) asserted a core reset about 200 cycles after a batch
closed, while the model expected that batch's packet to be sent. The stimulus
now leaves the 1,024 cycles that the case format requires.

============================  ==========  ==========
figure                        before      bench-1
============================  ==========  ==========
runs passing                  3 of 12     12 of 12
cycles_per_event              2.000       2.000
solve_cycles                  96 (fail)   381
============================  ==========  ==========
