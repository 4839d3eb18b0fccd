Run bench-2: bench on the pipelined RTL
=======================================

``signoff run signoff/pupil_tracker.toml --only lock,design,bench`` on the RTL
of place-2:

::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        17 of 17 items passed
   figures: bench_cycles_per_event=2 bench_solve_cycles=406 bench_fitted=4069 bench_dropped=0

The port register in the intake, the surface read a cycle later, the
accumulator's three-cycle close and the solver's extra stages add 25 cycles to
the latency from a batch's last event to beat 0 of its packet. The units now
react to rst_n on the fifth clk edge (a registered reset copy per unit), and
the bench judges the ports from there.

=======================  ==========  ==========
figure                   bench-1     bench-2
=======================  ==========  ==========
runs passing             12 of 12    12 of 12
cycles_per_event         2.000       2.000
solve_cycles             381         406
fitted (workload)        4,069       4,069
dropped                  0           0
=======================  ==========  ==========
