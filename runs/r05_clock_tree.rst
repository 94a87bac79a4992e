.. ======================================================================
.. r05_clock_tree.rst  Clock tree, hold repair and first global route
.. ======================================================================

=============================================
r05: clock tree and first global route
=============================================

1. Clock tree
=============

Run r05 took the placed database of the RTL of 22:56 (52,1xx cells, same
flow settings as r04) through clock tree synthesis and timing repair. The
tree is built for the slow corner with clusters of at most 8 sinks, a
cluster diameter of 60 um and buffers every 100 um. The tree builder put
the SRAMs and the clock gates on one tree and the 340 ungated registers on
another, and inserted 107 delay buffers to balance them. The latency of
each clock pin at the slow corner, with placement parasitics, is given
below.

===============================  =======  ==============  ==========
Sinks                            Pins     Latency (ns)    Median (ns)
===============================  =======  ==============  ==========
registers behind clock gates     4,506    2.53 to 3.06    2.77
ungated registers                340      2.49 to 3.06    2.69
SRAM clock pins                  7        2.81 to 2.97    2.84
===============================  =======  ==============  ==========

Note that ``report_clock_latency`` with both corners loaded prints the fast
corner's early latency beside the slow corner's late one (1.08 against
3.13 ns), which looks like 2 ns of skew. The per-pin figures above are read
at one corner.

The SRAMs are clocked about 0.3 ns after the capture registers of their
read data (``u_buf.g_capture``), so the read path loses that much and the
write inputs gain it.

2. Timing repair
================

The hook ``flow/cts_repair.tcl`` reads the SDC again once the tree exists,
so that the port budgets follow the mean clock arrival. With ``scan_en``
and ``test_mode`` free, two families of paths that no mode has set the
worst setup slack.

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_bmu_bwd.bm_q[79]$_DFF_PN0_
              -2.592   slack (VIOLATED)
   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_bmu_bwd.g_word[2].u_word_gate.u_icg
              -1.509   slack (VIOLATED)

The first is the test-mode reset bypass under the functional 8.70 ns
bound. Setup is therefore repaired with func's case analysis, and hold with
the test pins free, so that the shift paths get hold repair too. The
database keeps func's case analysis for the stages after it.

The table below compares the timing before and after the repair, at the
worst of the slow and fast corners.

===================================  ===========  ===========
Figure                               Before       After
===================================  ===========  ===========
func setup WNS (ns)                  -0.90        -0.06
func setup TNS (ns)                  -114.6       -0.10
hold WNS (ns)                        -0.725       +0.060
hold endpoints violating             435          0
hold buffers                         0            325
===================================  ===========  ===========

Every hold miss was an SRAM input, the worst at the centroid store's data
pins. With the SRAMs clocked late, delay cells were enough, and no macro
clock was moved by hand. The 325 hold buffers add 0.3% of cell area,
against the 550 inputs estimated in design review R8.

3. Global route
===============

The global route of the r05 tree did not converge. Its congestion report
after 10 of 30 extra iterations placed 5,051 of the 6,063 overflow at
gcells of zero capacity, almost all over ``u_bank_a0`` and the centroid
store below it. Binned by 100 um, the overflow is as follows.

.. code-block:: text

   y \ x (100 um)  0    1    2    3    4    5    6    7    8
   1300           72   63   42   66   60   36   12    .    .
   1200          336  294  196  308  280  168   57   12    .
   1100          336  294  196  308  280  183  209  261    .
   1000           96   84   56   88   93  102  147  452   69

Some 124 nets cross the stack vertically, among them the outputs of the
``u_bank_a0`` capture registers and gated clock nets of ``u_bmu_bwd``. The
stack blocks Metal2 to Metal4, and the 120 um band above it ends at the
west core edge, so every net of a cell placed in that band has to leave
through the band's east end. The placer had filled the band with logic.
The fix for the next run is a soft blockage over the western part of the
band (``flow/floorplan.tcl``), which leaves the band to the SRAM's wires.
The route was stopped after 14 iterations to test that fix.

4. Not run
==========

Detailed routing, fill, GDS and the layout checks were not run on r05.
