Run place-3: the RTL of bench-3 through placement
=================================================

``make place NUM_THREADS=8`` at commit 727a72b, with the flow of release 1.2
(commit b9fff6b's stages), from an empty build folder. Figures are the
flow's own, func mode at SS with placement wires, after the place stage's
setup repair:

===============================  ===================  ===================
figure                           layout-6 (place)     place-3
===============================  ===================  ===================
logic cells after synthesis      112,492              115,015
flops                            18,849               19,367
placed cells                     118,964              121,703
utilization                      54.1%                54.5%
WNS                              -49.1 ps             -153.8 ps
TNS                              -0.69 ns             -16.2 ns
===============================  ===================  ===================

The worst families after the place stage::

    -153.8  29  60  bist_lane[1]$_SDFFE_PP0P_/QN -> u_ts_bank[7].u_bank.bist_fail_addr[1]$_SDFFE_PP0P_/D
     -83.9  21 167  u_intake.microseconds[5]$_SDFFE_PP0P_/QN -> u_ts_bank[4].u_bank.sweep_dirty$_DFF_P_/D
     -83.4  25  54  u_acc.total_empty[11]$_SDFF_PP1_/QN -> u_acc.moment[11].mid_high[25]$_DFF_P_/D
     -80.6  20   9  init_active$_SDFFE_PP1P_/QN -> u_ts_bank[6].u_bank.sweep_addr[10]$_SDFFE_PP0P_/D
     -76.7  25   2  u_gate.u_distance.u_v_add.a[7]$_DFF_P_/QN -> u_gate.u_distance.v5[38]$_DFF_P_/D
     -76.5  18  43  u_solver.u_multiplier.shift_m4[0]$_DFF_P_/QN -> u_solver.product[15]$_DFF_P_/D

Most of the worst families lie in logic that the change did not touch (the
BIST fail address, the timestamp sweep, the distance adder, the solver's
multiplier), at placement distances that differ from layout-6's, and in
layout-6 the same stage read -49.1 ps before the tree and the later repairs
closed timing. A trial of the RTL before review (commit af0187a) read
-156.4 ps at the same stage. The south-west and south-east corners stay
empty (runs/place-3.png), as in layout-6. Neither the tree nor routing was
run on this RTL, so these figures only set where its closure starts.
