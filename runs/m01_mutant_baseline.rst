.. ======================================================================
.. m01_mutant_baseline.rst  Mutant build of the RTL as Yosys reads it
.. ======================================================================

=====================================
m01: mutant baseline
=====================================

1. Cause
========

The bench passed all twelve runs on the RTL, but the mutants check stopped
before drawing any mutant, because the runs failed on the RTL as Yosys reads
it::

   with no mutant on, run test=workload of mummichog_eq_tb does not pass on
   the RTL as Yosys reads it: BENCH FAIL workload: 3003 errors

A simulation of both builds side by side showed the first difference in
``u_bmu_fwd.centroid_q`` word 0, at the first set load. The centroid SRAM
never had lanes 1 to 3 written. The lane mask was written through a variable
part-select (``sram_mask[16*wr_lane +: 16]``), which Yosys turns into a shift
by a negative offset. Verilator simulates that shift as lane 0 for every
lane, while a four-state simulator gives the intended mask. The synthesized
logic was right; the simulation of the Yosys output was not.

2. Fix
======

The mask is now decoded lane by lane with constant selects in
``rtl/eq_centroid_store.sv``. The function is unchanged.

===========================  ===========  ===========
Draw (seed 1)                Before       After
===========================  ===========  ===========
all modules (bar 26 of 30)   not drawn    25, then 27
control (bar 14 of 20)       not drawn    18, then 19
===========================  ===========  ===========

The second figures come after the bench was extended for the survivors
(verification plan). The three survivors of all modules left are proved to
change no port, as listed there.
