Run cts-1: first clock tree
===========================

``make cts`` (flow/cts.tcl, 6 threads) built the clock tree on the database of
place-2 with LVT BUFx4 to BUFx12f buffers and clock wires estimated on M5, read
the SDC again so that port budgets count from the tree's mean arrival, and
repaired setup and hold with placed wires at SS. It took 135 s. The macros'
clock pins were left on the tree as ordinary sinks.

========================  ============  ============
figure                    place-2       cts-1
========================  ============  ============
func WNS at SS            -12.8 ps      -116.4 ps
func TNS at SS            -0.24 ns      -0.37 ns
func hold at SS           --            -22.2 ps
hold buffers inserted     --            2,575
========================  ============  ============

::

   u_cam.u_stage1_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1256.70 1373.09 -116.39 (VIOLATED)
   u_tsurf_bank[2].u_bank.u_ram/wd_in[56] (fakeram_256x64) 1572.99 1612.03  -39.04 (VIOLATED)
   u_ts_bank[6].u_bank.sweep_dirty$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1471.23 1507.97  -36.74 (VIOLATED)

   Clock clk
    669.32 source latency u_cam.stage1_valid$_DFF_P_/CLK ^
   -409.07 target latency u_cam.u_stage2_gate.u_icg/CLK ^
    290.24 setup skew

Diagnosis
---------

The worst path is the gating check of the camera's first clock gate: its
enable comes from cam_in_valid with a 500 ps budget, while the gate's own
clock pin sits near the root, 260 ps ahead of the mean register arrival that
the budget counts from. The gate must move down the tree (or be cloned per
group of data flops) so that its clock pin arrives with the registers. The
surface merge paths lose about 40 ps to skew between the macro and its
registers. Hold at SS is still 22 ps short after repair, and the fast corner
was not loaded.

Not checked
-----------

The fast and typical corners, the other four modes, clock slew, the macro
clock pins hung on the register tree, and routing.
