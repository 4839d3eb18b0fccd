Pupil tracker integration
=========================

The pupil tracker is delivered as a hard macro, ``pupil_tracker``, of 328.212
x 274.050 um in the ASAP7 kit. Its signals use M1 to M7, and M8 and M9 carry
its power mesh, whose M9 straps are the supply pins. The block has three
clocks (``clk`` at 1.0 GHz, ``ring_clk`` at 100 MHz and ``tck`` at 50 MHz),
twelve macros, 16 scan chains and an IEEE 1149.1 TAP. The function at its
ports is specified in the Pupil tracker interface, and this page covers what
the engineer who places and times the block needs in addition. Every size,
figure and table here is from release 1.2's build: the layout of run
layout-6b with the views that ``make handoff`` wrote from it (runs/layout-6.rst,
section "Views of release 1.2").

Views
-----

``make handoff`` writes every view from the final database into
``build/pupil_tracker/handoff/`` (the variable ``HANDOFF_DIR``), and
``manifest.sha256`` there lists a checksum of each file with that of the
database.

==================================================  ===============================================================
file                                                contents
==================================================  ===============================================================
``gds/pupil_tracker.gds``                           the filled layout, with the macros as empty cells
``lef/pupil_tracker.lef``                           abstract with signal pins, VDD and VSS on M9, obstructions
``netlist/pupil_tracker.v``                         netlist without taps, fill and decaps, as simulated at sign-off
``netlist/pupil_tracker.physical.v``                netlist with every cell and the supply connections
``netlist/physical_cells.txt``                      masters that have no signal pin, with their instance counts
``spef/pupil_tracker.{SS,TT,FF}.spef``              extracted parasitics of the routed layout
``sdc/pupil_tracker.{mode}.sdc``                    constraints of each mode in one file
``lib/pupil_tracker_{mode}_{corner}.lib``           timing models of every mode at SS and FF, for max analysis
``lib/pupil_tracker_{mode}_{corner}_early.lib``     their early views, for min analysis
``scan/scan_chains.txt``                            chains with their ports, length, lockups and inversion
``scan/scan_elements.tsv``                          every chain element in shift order
``scan/tap_instructions.txt``                       TAP instructions and the MBIST_STATUS fields
==================================================  ===============================================================

The kit has one set of RC extraction rules, so the three SPEF files are one
extraction. Each timing model is written in an OpenROAD session with only its
corner's libraries and that corner's parasitics loaded, from its mode's
constraints without ``set_driving_cell`` and ``set_load``, because the model
generator counts a port driver into every arc and sweeps the output load
itself, and with every port delay counted from the clock's ideal edge, as the
top counts it. Read a model and its early view together, for example
``read_liberty -max pupil_tracker_func_SS.lib`` and ``read_liberty -min
pupil_tracker_func_SS_early.lib`` (the section Timing models below).

Each SDC file is the mode's constraint file with its includes in place. Port
budgets count from a register clock pin (``-reference_pin``), and the pin is
the one nearest the mean clock arrival of this layout at SS, TT and FF
together. Sign-off picks the pin at each corner alone, so slack read with these
files can differ slightly from sign-off's. ``make handoff-sdc-report`` reads
each file on the final database with the SPEF of one corner:

=========  ================  ================  ================  ================
mode       setup, SS         hold, SS          setup, FF         hold, FF
=========  ================  ================  ================  ================
func       3.7 ps (3.5)      7.1 ps (7.1)      216.9 ps (216.5)  0.3 ps (0.3)
shift      215.7 ps (215.7)  7.1 ps (7.1)      569.9 ps (569.9)  0.3 ps (0.3)
capture    3.7 ps (3.5)      7.1 ps (7.1)      216.9 ps (216.5)  0.3 ps (0.3)
bist       3.7 ps (3.5)      7.1 ps (7.1)      216.9 ps (216.5)  0.3 ps (0.3)
tap        3.7 ps (3.5)      7.1 ps (7.1)      216.9 ps (216.5)  0.3 ps (0.3)
=========  ================  ================  ================  ================

Sign-off's worst slack of the same mode and corner is in brackets.

Pins
----

Every pin is 0.4 um deep on the die's edge. The supply pins are the 15 VDD and
15 VSS straps on M9, 1.6 um wide and running north to south, at a pitch of
21.6 um for each net. The M8 straps under them run east to west and stand in
the abstract as obstructions, and M1 to M7 are obstructed over the whole die.

==========  ===========  ===================================================================
side        layers       pins
==========  ===========  ===================================================================
west        M4, M6       ``cam_in_valid``, ``cam_in_data``, in the top 20 um of the edge
east        M4, M6       ``cam_out_valid``, ``cam_out_data``, in the top 20 um of the edge
north       M5, M7       ``ring_*``, ``tap_*``, ``tck``, ``scan_en``, ``scan_in``, ``scan_out``,
                         ``test_mode``
south       M5, M7       ``evt_*``, ``clk`` and ``rst_n`` in the west half, ``res_*`` in the east half
==========  ===========  ===================================================================

The camera bus crosses the block through two register stages, so the ISP on
the west and its consumer on the east should face these edges.

Supply and bumps
----------------

The block has one supply, VDD at 0.7 V, and ground VSS. Its mesh was sized
for bumps on a 50 um lattice centred on the die, VDD and VSS alternating in a
checkerboard, each bump with a 20 um pad over the M9 straps of its own net. In
block coordinates the bumps stand at x = 14.106 + 50 i (i from 0 to 6) and
y = 12.025 + 50 j (j from 0 to 5), with VDD where i + j is even and VSS where
it is odd, 21 of each. The drop figures below hold for that pattern only. A
top grid that feeds the block elsewhere must reach every M9 strap.

Clocks
------

=========  ========  ==========  =========  =====================================================
mode       clk       ring_clk    tck        relation
=========  ========  ==========  =========  =====================================================
func       1.0 ns    10 ns       20 ns      asynchronous
shift      10 ns     10 ns       20 ns      ``clk`` and ``ring_clk`` from one source, ``tck`` asynchronous
capture    1.0 ns    10 ns       20 ns      asynchronous
bist       1.0 ns    10 ns       20 ns      asynchronous
tap        1.0 ns    10 ns       20 ns      asynchronous
=========  ========  ==========  =========  =====================================================

Every crossing between the clocks is a level through a two-stage synchronizer
with its data held, as the Pupil tracker plan, section "Crossings", describes,
so the top may drive the three clocks from unrelated sources in every mode but
shift. The mean clock arrival at the registers, sign-off's figure at the port
registers, is:

=========  ========  ========  ========
clock      SS        TT        FF
=========  ========  ========  ========
clk        520 ps    399 ps    330 ps
ring_clk   544 ps    404 ps    325 ps
tck        187 ps    139 ps    112 ps
=========  ========  ========  ========

The ``ring_clk`` tree is delayed at its port buffer to the ``clk`` tree's
mean, since the tester drives both from one source in shift.

Port budgets
------------

A budget is the delay outside the block, counted from the mean clock arrival
at the block's registers, with a BUFx2_ASAP7_75t_R driving each input and 10
fF on each output. The minimum delay is 0 on every port, so an input may change
at the mean arrival and must not change earlier.

=====================================  ==========  =================  =================
ports                                  clock       input, maximum     output, maximum
=====================================  ==========  =================  =================
``evt_valid``, ``evt_data``,           clk         450 ps             450 ps
``evt_ready``
``res_ready``, ``res_valid``,          clk         400 ps             400 ps
``res_data``
``cam_in_*``, ``cam_out_*``            clk         500 ps             500 ps
``ring_*``                             ring_clk    4.0 ns             4.0 ns
``tap_*``                              tck         40% of the period  40% of the period
``scan_en``, ``scan_in``,              clk         40% of the period  40% of the period
``scan_out``, ``test_mode``
=====================================  ==========  =================  =================

``tap_tdo``, ``tap_tdo_en`` and the four ``tap_bsr_*`` controls change on the
falling edge of ``tck`` and are sampled on the next rising edge. ``rst_n`` and
``ring_rst_n`` are asynchronous and are bounded inside the block to their
synchronizers. In shift and capture ``test_mode`` routes ``rst_n`` around its
synchronizer, and the tester then drives it as a ``clk`` input at 40% of the
period.

Timing models
-------------

OpenSTA's write_timing_model writes each model, and
scripts/handoff_model_derate.py corrects it for two things that the generator
leaves out:

- It ignores ``set_timing_derate``, so the setup and hold arcs at the inputs
  lack the 5% early and late derate of the block's own clock tree and data
  paths. The model session times each data input's worst setup and hold path
  with the mode's derates and without them, and the script adds the
  difference to that input's setup and hold tables. Outputs need no such
  change: the top derates the model's clock-to-output arcs as it derates any
  cell's.
- A Liberty arc has one delay, taken from each output's slowest path, which
  is late for the top's hold check. The session measures each output's latest
  and earliest arrival without derates, rise and fall each, and the script
  writes the early view: the same model with each output's clock-to-output
  delay tables lowered by that output's spread. The top reads the model for
  max analysis and the early view for min analysis.

``make handoff-check`` loads each model with its early view in OpenSTA under
its mode's constraints, with the global derates that the top applies to any
cell, and compares the worst setup and hold slack at every data port with the
flat layout's at the same corner. The margin is 10 ps either way. In func,
bist and tap the reset ports' paths end in a ``set_max_delay`` bound to their
synchronizers and are not compared. In shift and capture ``test_mode`` routes
the resets around their synchronizers, so both are compared there, and in
shift ``scan_en`` too. Results (model's slack less the flat layout's, so a
positive figure means that the model is optimistic):

=========  ==============  ==============  ===============  ===============
mode       port checks     setup, SS       hold, SS         setup and hold,
                                                            FF
=========  ==============  ==============  ===============  ===============
func       1,580           0 to +3.1 ps    -2.6 to 0 ps     -2.4 to +2.6 ps
shift      1,586           0 to +3.1 ps    -2.6 to 0 ps     -2.4 to +2.6 ps
capture    1,584           0 to +3.1 ps    -2.6 to 0 ps     -2.4 to +2.6 ps
bist       1,580           0 to +3.1 ps    -2.6 to 0 ps     -2.4 to +2.6 ps
tap        1,580           0 to +3.1 ps    -2.6 to 0 ps     -2.4 to +2.6 ps
=========  ==============  ==============  ===============  ===============

The largest difference in every model is at ``cam_out_data[247]`` setup.
The bist and tap models equal the func model in every arc at SS and within
0.01 ps at FF (a few ``ring_*`` setup values), because those modes free only
paths inside the block. Each was still written and checked in a session of
its own. The flat layout at 140,000 cells loads in OpenSTA in about a minute
a corner.

Power
-----

The figures come from sign-off's power analysis at TT on bench activity with
zero-delay cells, over each run's steady traffic (from the first batch's solve
to the last event taken, and over the March run for BIST). The macros have no
power data of their own beyond their Liberty models, which draw about 2.8 mW
each at 1 GHz, and each 2048x39 macro gets 0.3 mW more to reach its specified
3.0 mW, so every macro figure is an estimate.

================================  ========  ========
mode and activity                 total     macros
================================  ========  ========
func, saccade burst (workload)    82.6 mW   36.7 mW
bist, March C- on all macros      72.1 mW   36.4 mW
================================  ========  ========

No figure exists for shift, capture or tap. The static drop inside the block,
from the bumps above taken as ideal sources, is:

==================================  ===========  ===========  ===========
case                                VDD          VSS          limit
==================================  ===========  ===========  ===========
workload, 82.6 mW                   0.69%        1.14%        2.4%
1.25 times the larger, 103.3 mW     0.86%        1.42%        3%
==================================  ===========  ===========  ===========

The larger of the two powers is the saccade burst's. The drop in the package,
the bumps and the top grid comes on top of these figures.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the register port. Both
are active low and asynchronous, and each passes a two-stage synchronizer in
its own domain, since no flop has a reset pin. The TAP has no TRST and is
reset by five ``tck`` cycles with ``tap_tms`` high. Its flops have no reset,
so its state and its ``tap_bsr_*`` controls are unknown from power-up until
that reset, and ``tap_bsr_extest`` can hand the pins to the boundary register.
The top must give the TAP reset at every power-up, whether or not it uses
JTAG, before the pads carry mission traffic. Minimum lengths and the effect
of each reset are in the Pupil tracker interface, section "Resets".

Scan test
---------

Every ``clk`` and ``ring_clk`` flop is in one of 16 chains from
``scan_in[k]`` to ``scan_out[k]``. The TAP's ``tck`` flops are in no chain.
``scan/scan_chains.txt`` gives each chain's length in shift cycles, its
lockup latches and whether it inverts, and ``scan/scan_elements.tsv`` gives
every element in shift order. Every chain holds 1,166 flops, begins and ends
on a ``clk`` flop, and does not invert (every scan flop has only an inverted
output, so a chain with an odd number of flops would give the complement of
what was shifted in). The 79 ``ring_clk`` flops lie in chains 4 to 8, one
stretch in each after the chain's first ``clk`` flop. A DLLx1 lockup latch
clocked by ``clk`` stands before each stretch and one clocked by ``ring_clk``
after it (10 latches in all), and neither adds a shift cycle. The test
sequence is:

1. Hold ``test_mode`` at 1 for the whole test. It holds every macro's chip
   enable low, so shift and capture never write a macro, and it lets
   ``rst_n`` reach the flops directly.
2. Drive ``clk`` and ``ring_clk`` from one 100 MHz source.
3. Raise ``scan_en`` and shift as many cycles as the longest chain has flops.
4. Drop ``scan_en``, then give the capture pulses on ``clk`` (the capture
   mode is timed at 1.0 ns).
5. Raise ``scan_en`` and shift the response out while the next pattern goes
   in.

``scan_en`` and ``scan_in`` are timed as ``clk`` inputs at 40% of the period,
and ``scan_out`` as outputs at 40%.

Memory BIST through the TAP
---------------------------

The TAP shifts its four-bit instruction register and its data registers LSB
first. ``scan/tap_instructions.txt`` gives the instruction codes and the
MBIST_STATUS fields, taken from the RTL and the Pupil tracker interface,
section "Test access port", and checked against each other and against the
length of the TAP's data register in the netlist. A BIST run on all twelve
macros is:

1. Reset the TAP with five ``tck`` cycles at ``tap_tms`` high.
2. Load IR 1000 (MBIST_CTRL) and shift the 3 bits {clear, order, start} =
   100, which clears the status.
3. Shift 101, or 111 to run the first and last March elements downwards. The
   run starts on the rising edge of start and drops ``evt_ready``. It
   includes the initialization pass after March C- and the merge pass, and
   takes about 23.6 us at 1.0 GHz. A start during a run, or during its
   initialization pass, is ignored.
4. Load IR 1001 (MBIST_STATUS) and shift the whole register until bit 0
   (done) reads 1. Bit 1 is pass for all twelve macros, and the fields after
   it give each macro's fail and done flags and its first failing address,
   which is 0 for a macro that passed.
5. Shift 000 into MBIST_CTRL, so that the start level falls before the next
   run.

Leave Update-DR of MBIST_CTRL with ``tap_tms`` low, as in a plain data scan.
An update left with ``tap_tms`` high takes effect at the next ``tck`` edge
with ``tap_tms`` low, and a TAP reset before that edge drops it.

A capture during a run returns the previous result, and a TAP reset during a
run does not stop it.

BYPASS and IDCODE
-----------------

After a TAP reset the instruction is IDCODE, and a 32-bit data scan reads
0x10EA7001 (version 1, part 0x0EA7, manufacturer 0x000). The value is fixed
in the delivered block, so another manufacturer code needs the constant in
the RTL changed and the block laid out again. IR 1111 and every unused code
select the one-bit BYPASS register, which captures 0, so a scan of n bits
returns a 0 followed by the first n - 1 bits shifted in. EXTEST (0000) and SAMPLE/PRELOAD (0010) hand the data scan to
the pad ring through ``tap_bsr_*``.

Checks of the views
-------------------

==============================  ==================================================================
check                           what it shows
==============================  ==================================================================
``handoff-check-lef``           the abstract read back into OpenROAD has the die's size, every signal
                                pin with the layout's shapes and layer, VDD and VSS as the M9 straps,
                                and M1 to M7 obstructed over the die
``handoff-check-netlist``       the netlist without physical cells equals the one that sign-off's
                                gate-level runs simulated, from a report of this database, and the
                                flow's final netlist without its physical cells
``handoff-check-model-*``       each timing model against the flat layout, as above
``final-netlist-sims``          the tap and bist bench runs (BYPASS with alternating bits, IDCODE,
                                BIST started and read back over the TAP, an injected stuck bit found
                                at its address) passed on the final netlist in sign-off's gatesim
                                for this database, and the scan shift check passed through all 16
                                chains
==============================  ==================================================================

``make handoff-check-selftest`` feeds each check a bad input (a moved pin, two
swapped nets, a model arc 500 ps late, a failed or stale gate-level report, a
failed chain, unresolvable constraints and inconsistent scan and TAP tables)
and expects it to fail.

Not checked
-----------

The GDS is a copy of the one that sign-off judged, with the macros as empty
cells, so the macros' layouts must be merged at the top. The abstract has no
antenna data. The timing models are for SS and FF only, and TT has none. No
power figure exists for shift, capture or tap, and scan shift power in
particular was never estimated. The shift
simulation has zero delay, and the gate-level runs use cells without delay,
so neither shows a timing fault. The bump pattern is the block's own
assumption, not the chip's.
