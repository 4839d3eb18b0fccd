Run place-1: first placement of the whole design
================================================

The flow (``make place``, 6 threads) took the RTL of 08:00 to a placed
database: flat synthesis with the project's ABC script, the outline at 53%
and 1.2:1, scan flops swapped in, the M1 to M9 grid, and timing-driven
placement with setup repair. Every stage check passed (no unconstrained
endpoint, every SDC object matched, 12 legal macros, every supply pin on its
net) and ``make check-floorplan`` passed its ten checks.

.. image:: place-1.png
   :width: 600

========================  ============
figure                    place-1
========================  ============
core                      318.1 x 264.9 um
placed cells              110,054
cell area                 15,954 um2
utilization               53.7%
Vt (cells)                LVT 93.6%, RVT 4.7%, SLVT 1.7%
func WNS at SS            -348 ps
func TNS at SS            -545 ns
stage times               synth 155 s, floorplan 17 s, scan 17 s, pdn 135 s, place 489 s
========================  ============

The worst path families, from reports/5_place_long_paths.rpt:

::

   slack_ps depth ends  startpoint -> endpoint
   -348.2     36   425  u_acc.sum_empty[4] -> u_acc.moment[4].total[35]
   -301.5     35   116  u_acc.total_empty[7] -> u_acc.moment[7].total[43]
   -282.5     28   144  surf_clear -> u_tsurf_bank[0].u_bank.u_ram/wd_in[57]
   -269.4     37  1756  u_solver.product[4] -> u_solver.u_divider.single[5]
   -262.6     20     4  u_rst_sync.u_sync.u_stage2/QN -> cfg_glint_age[0]
   -246.2     12    16  evt_data[15] -> u_intake.cycle_count[8]

Diagnosis
---------

The moment sums were mapped as ripple carries (MAJ chains of 30 cells), since
neither Yosys's default mapping nor the ABC script builds a prefix adder. The
surface merge paths start on gate registers that drive all four surface banks
across the south band. The synchronized reset drove every unit from one flop.
The event port drives the time base's reload logic directly.

Fixes that followed: a registered reset copy per unit (commit "Give every
unit a registered copy of the core reset"), and RTL pipelining of the
accumulator, solver, surface merge and intake. A synthesis experiment with
Kogge-Stone adders is recorded in place-2.

Not checked
-----------

Hold, clock tree, routing and every mode but func were not run at this stage.
