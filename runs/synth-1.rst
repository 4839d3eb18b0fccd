Run synth-1: first synthesis
============================

The first synthesis of the whole RTL ran flow/synth.tcl (Yosys, SS corner,
flat, clock gates from ``clockgate``, flops mapped to DFFHQNx1, ABC with a
1,000 ps target over LVT and RVT cells). A second run of the same script
without flattening counted cells per unit.

=====================  ===========
figure                 synth-1
=====================  ===========
cells (flat)           102,925
cells (hierarchical)   125,289
cell area              14,754 um2 with every flop as SDFHx1
macro area             29,905 um2
=====================  ===========

The plan had estimated 50,000 cells. The gate (42,600), the accumulator
(27,700) and the solver (27,400) account for most of the difference; the
plan's unit table now carries both figures. Nothing was padded or removed.

MULTIPLIERS
-----------

With P = 14 products per fitted event, ceil(14 / MULTIPLIERS) is 2 for every
value from 7 to 11, and 3 at 6. Only 7 lowers the cycles per event against the
value below, so the rule of choosing, among the admissible values, the one
nearest the planned size has a single candidate and MULTIPLIERS = 7. The RTL
refuses any other value at elaboration (checked with Verilator and Yosys at
-GMULTIPLIERS=8). The seven product multipliers (acc_product) are 387 to
1,334 cells each, 8,097 in all.

Not checked here
----------------

The per-unit counts come from a hierarchical run, which optimizes less across
module boundaries than the flat run that the flow uses, so they add up to more
than the flat total.
