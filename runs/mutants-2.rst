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
that row slots take times, and idle_wrap reads a bank 2 pixel 4 us past a
silent wrap after evicting the held word. Scratch copies of the RTL with the
row scan held and with the dirty flag inverted in every bank fail those runs,
but sign-off's mutants, applied as it draws them, still pass every run. The
reason was not found in this session, so the miss stands in signoff/pending.
