Run place-2: placed timing within the target
============================================

``make place NUM_THREADS=8`` on the pipelined RTL of commit "Pipeline the
datapath for 1 GHz and build adders as prefix trees". Synthesis now maps
adders to Kogge-Stone trees (``techmap -map +/choices/kogge-stone.v``) before
the project's ABC script.

.. image:: place-2.png
   :width: 600

Two synthesis experiments on the RTL of place-1 decided the synthesis
settings. Both kept the rest of the flow unchanged:

=====================================  ==========  ==========  ===========
synthesis                              cells       func WNS    func TNS
=====================================  ==========  ==========  ===========
flat, as place-1                       110,054     -348 ps     -545 ns
hierarchical, Kogge-Stone, then flat   139,469     -313 ps     -450 ns
flat, Kogge-Stone                      116,192     -280 ps     -315 ns
=====================================  ==========  ==========  ===========

Hierarchical synthesis kept registers of different units apart, but cost 20%
more cells for a small gain, so the flow stays flat with Kogge-Stone adders.
The rest of the gain came from the RTL: the intake registers its port
signals, the gate decodes slot updates a cycle early, each surface bank keeps
its own merge controls, and the accumulator and solver split their wide adds
and register their operands, selects and write enables.

========================  ==============  =================================
figure                    place-1         place-2
========================  ==============  =================================
logic cells (synthesis)   102,925         111,216
flops                     16,729          18,803
placed cells              110,054         116,017
core                      318.1 x 264.9   324.1 x 269.7 um
utilization               53.7%           53.5%
SLVT share                1.7%            1.4%
func WNS at SS            -348 ps         -12.8 ps
func TNS at SS            -545 ns         -0.24 ns
stage times (8 threads)   --              synth 157 s, floorplan 14 s,
                                          scan 16 s, pdn 134 s, place 272 s
========================  ==============  =================================

The remaining failing families, from reports/5_place_long_paths.rpt:

::

   slack_ps depth ends  startpoint -> endpoint
   -12.8      15    15  u_gate.parity[1] -> u_gate.u_slots.own_row_code[12]
   -9.6       21     8  u_tsurf_bank[2].u_bank.u_ram/rd_out[54] -> u_tsurf_bank[2].u_bank.u_ram/wd_in[22]
   -8.9       16    11  bist_expect -> u_tsurf_bank[2].u_bank.bist_fail_addr[5]
   -6.6       23     1  u_solver.u_divider.remainder[0] -> u_solver.u_divider.remainder[40]

The placed func WNS is within the 50 ps that placement may miss by. The
surface merge (rd_out to wd_in) is the one-cycle path that the plan fixes; it
is 10 ps short here, and clock-tree skew will move it.

Not checked
-----------

Placement was timed in func at SS only, with ideal clocks and estimated wires.
Hold, the other modes and corners, the clock tree and routing were not run.
