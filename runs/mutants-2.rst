Run mutants-2: mutants on the pipelined RTL
===========================================

``signoff run signoff/pupil_tracker.toml --only lock,design,bench,mutants -j 6``
on the RTL of place-2 and the cases of commit "Evict the held word before the
silent wrap in idle_wrap".

::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        17 of 17 items passed
   FAIL  mutants      1 of 2 items passed
         fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent, 1 set aside)
   figures: bench_cycles_per_event=2 bench_solve_cycles=406 bench_fitted=4069 bench_dropped=0

The pipelined RTL changed the draw. All mutants stand at 27 of 30 (90%);
control mutants at 13 of 20. The survivors:

* normal_acc.sv:148, the drop condition, which no legal input reaches.
* normal_acc.sv:417, ``fold`` stuck at 1 for moments 5 and 9: the decay
  register then reloads in every cycle, which matches the folded value
  because the total only changes during a close.
* ts_bank.sv:220, the sweep's quiet-bank condition, and ts_bank.sv:244, the
  sweep's dirty flag inverted in bank 2.
* gate_slots.sv:131, bit 1 of the row scan index stuck at 0.
* contour_gate.sv:161, the STATUS tracking bit updated between events, where
  it keeps its value.

For the sweep and the row scan, the window case now moves the window down so
that row slots take times, and idle_wrap reads a bank 2 pixel past a silent
wrap. In the first try the read came 36 us after the pixel's last write, so
the aliased byte had decayed below the glint threshold, and the pixel's word
was still the bank's held word, which is aged apart from the sweep. With the
read timed from the pixel's own write and 128 events on other words of the
bank first, a scratch copy with the dirty flag inverted in bank 2 alone fails
idle_wrap, and so does sign-off's mutant (mutants-2b).

mutants-2b (``--only mutants -j 4``): all 27 of 30 (90%), control 14 of 20
(70%), both bars met. The row-scan survivor (gate_slots.sv:131) remains,
although a scratch copy with bit 1 of the row index held at 0 fails the
window run.
