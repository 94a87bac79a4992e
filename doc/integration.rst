.. ======================================================================
.. integration.rst  Integration notes of the Mummichog-EQ hard macro
.. ======================================================================

==================================
Mummichog-EQ integration notes
==================================

1. Design
=========

``mummichog_eq`` is a flat hard macro on IHP SG13G2, closed at 115 MHz
(8.70 ns) at the slow corner. The demodulator ASIC carries four instances,
one per carrier group. Ports, packets and registers are given in the
Mummichog-EQ interface document, and clocking, reset and floorplan in the
Mummichog-EQ specification.

The figures below are taken from the hand-off views of run r28
(``6_final.odb`` of the base flow after ``make eco-final``), the routed
run of release 2.0 whose views and figures are committed; release 2.0 is
not yet declared.
Tables marked as generated are written by ``make integration-tables``
from the views of the run named in them, and are refreshed with the views
of each new run. Figures in the text that carry the label r28 are
refreshed by hand; those labelled r25 come from the first routed run of
release 2.0 and were not measured again.

2. Views
========

``make handoff`` builds the views from the routed database into
``$(WORK_HOME)/handoff`` (``HANDOFF_DIR``). The small text views are also
kept in ``views/``, and sign-off compares them with a fresh build. After a
new run they are refreshed with ``make handoff views-refresh
integration-tables``. The files are listed below.

=========================================  =========  ==========================================================
File                                       Committed  Content
=========================================  =========  ==========================================================
``mummichog_eq.lef``                       yes        abstract: outline, pins, obstructions
``mummichog_eq_CORNER.lib``                yes        timing model, one for each corner
``mummichog_eq_MODE_CORNER.sdc``           yes        constraints of ``func`` and ``shift`` with numeric budgets
``mummichog_eq.manifest``                  yes        size and SHA-256 of every file below
``mummichog_eq.gds``                       no         layout, the flow's final GDS with its dates set to zero
``mummichog_eq.v``                         no         final netlist without supply pins
``mummichog_eq_pg.v``                      no         final netlist with ``VDD`` and ``VSS``
``mummichog_eq_CORNER.spef``               no         extracted parasitics, one for each corner
``slice_place.tcl``, ``slice_sites.tsv``   no         slice placement script and its assigned sites
``scan_chains.tsv``, ``scan_summary.tsv``  no         scan chain order and summary
=========================================  =========  ==========================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``, with the kit's SRAM views at ``fast_1p32V_m55C`` for
the fast corner. Parasitics are extracted with the kit's OpenRCX rules, and
wire capacitance is scaled by 1.12 at the slow corner and 0.88 at the fast
one, as in sign-off.

The supply netlist (``mummichog_eq_pg.v``) holds every cell of the layout
that contains a device, so that a flat LVS of the chip finds each device of
the GDS in it. These are the logic cells, the SRAM macros, the tie cells,
the antenna diodes (``sg13g2_antennanp``) and any decap cells
(``sg13g2_decap_4``, ``sg13g2_decap_8``). A cell is taken to contain a
device when its subcircuit in the kit's CDL holds a transistor, diode,
resistor or capacitor, directly or through another subcircuit. Only the
fill cells (``sg13g2_fill_1``, ``sg13g2_fill_2``) are left out, because
their subcircuits are empty and LVS extracts no device from them. The kit
has no tap or endcap cells. The netlist without supply pins
(``mummichog_eq.v``) holds the same cells except the decap cells, which
have no signal pin. It keeps the antenna diodes, whose pins the SPEF files
name. In run r28 the supply netlist holds 158,901 instances, 100,766 of
them decap cells, the netlist without supply pins 58,135, and 29,307
fill cells are left out of both.

Each timing model is written in a session with its corner alone, with no
driving cell on ``clk`` and a 0.10 ns edge at every input. Setup and hold
are single values valid at that edge. Clock-to-output is a table over the
output load. The models hold every arc of both modes, since no case
analysis is applied when they are written.

3. Outline and pins
===================

The outline and keep-out of the abstract are given below.

.. begin generated: outline

Figures of run r28, generated from its hand-off views (make integration-tables).

====================================  ===========================================================
Quantity                              Value
====================================  ===========================================================
die                                   2386.08 x 1500.66 um
monitor keep-out                      (472.32, 279.72) to (967.68, 778.68) um, 495.36 x 498.96 um
TopMetal1 straps across the keep-out  14, at x = 476.18 to 967.58 um
====================================  ===========================================================

.. end generated: outline

The final outline is fixed at RTL freeze at about 2386 x 1501 um (the
Mummichog-EQ specification, section 9), and the tables are refreshed
from that run. Coordinates are from the lower-left corner of the die in R0.
Every signal pin is 0.20 um wide and 0.72 um deep at the die edge. The pin
map is given below, with the range of pin centres along the edge (y on the
west and east edges, x on the north edge).

.. begin generated: pins

Figures of run r28, generated from its hand-off views (make integration-tables).

====================  ======  ====  =====  ======  ==================
Port                  Dir     Bits  Edge   Layer   Place (um)
====================  ======  ====  =====  ======  ==================
``m_axis_tvalid``     output  1     east   Metal3  496.86
``m_axis_tready``     input   1     east   Metal3  497.70
``m_axis_tlast``      output  1     east   Metal3  498.54
``m_axis_tuser``      output  9     east   Metal3  499.38 to 506.10
``m_axis_tdata``      output  12    east   Metal3  506.94 to 516.18
``scan_in``           input   8     north  Metal2  1101.60 to 1108.32
``scan_en``           input   1     north  Metal2  1109.28
``test_mode``         input   1     north  Metal2  1110.24
``rst_n``             input   1     north  Metal2  1111.20
``clk``               input   1     north  Metal2  1112.16
``status_cfg_error``  output  1     north  Metal2  1113.12
``status_idle``       output  1     north  Metal2  1114.08
``status_len_error``  output  1     north  Metal2  1115.04
``scan_out``          output  8     north  Metal2  1116.00 to 1122.72
``mbist_start``       input   1     north  Metal2  1123.68
``mbist_done``        output  1     north  Metal2  1124.64
``mbist_fail``        output  1     north  Metal2  1125.60
``s_axis_tvalid``     input   1     west   Metal3  786.66
``s_axis_tready``     output  1     west   Metal3  787.50
``s_axis_tlast``      input   1     west   Metal3  788.34
``s_axis_tuser``      input   1     west   Metal3  789.18
``s_axis_tdata``      input   16    west   Metal3  790.02 to 802.62
====================  ======  ====  =====  ======  ==================

.. end generated: pins

4. Supply
=========

``VDD`` and ``VSS`` are TopMetal1 straps from the south to the north core
edge, alternating across the block. They are the only supply pins. Metal5
straps and Metal1 rails below them are joined to them inside the block.

.. begin generated: supply

Figures of run r28, generated from its hand-off views (make integration-tables).

=======  ======  ======  =========  ==========  ================
Pin      Use     Straps  Layer      Width (um)  Strap x (um)
=======  ======  ======  =========  ==========  ================
``VDD``  power   32      TopMetal1  2.20        60.38 to 2355.60
``VSS``  ground  32      TopMetal1  2.20        22.58 to 2366.18
=======  ======  ======  =========  ==========  ================

.. end generated: supply

TopMetal2 is left to the chip. A chip grid joins the block with horizontal
TopMetal2 straps that cross the TopMetal1 straps, with TopVia2 arrays at
each crossing of a strap of the same net. TopMetal2 lines over the block follow the
kit's TM2.bR rule: 5 um between lines where one is wider than 5 um and they
run side by side for over 50 um.

The static drop inside the block was at most 0.168% on either rail in run r28, with
the supplies applied at the TopMetal1 pins. The drops of the chip grid and
the block add, so the chip grid's share of the 3% limit is about 2.8%.

5. Monitor keep-out
===================

The keep-out is a square hole in the block's obstructions on Metal1 to
Metal5, with no rows or cells under it. The SoC's process and temperature
monitor may place its cells there and route on Metal1 to Metal5 inside
the box. Only the block's TopMetal1 straps cross it (section 3), and they
are shown in the abstract as pin shapes. TopMetal1 elsewhere over the block
is obstructed between the straps. The monitor can take its supply from the
straps with TopVia1 down to its own Metal5. Its signals must leave the box
on TopMetal2 or through the chip's own routing over the block's edge, since
the block's Metal1 to Metal5 surround it.

6. Clock
========

``clk`` is the only clock. The block's tree gives the insertion below,
from the ``clk`` pin to the register clock pins. The earliest and latest
figures are the models' clock-tree arcs. The mean is that of all register
clock pins, to which the port budgets refer, and the reference is the
register nearest that mean at every corner, on which the numeric
constraints are based.

.. begin generated: insertion

Figures of run r28, generated from its hand-off views (make integration-tables).

===============  =============  ===========  =========  ============================
Corner           Earliest (ns)  Latest (ns)  Mean (ns)  Reference, early / late (ns)
===============  =============  ===========  =========  ============================
slow_1p08V_125C  1.648          3.353        3.141      2.984 / 3.298
typ_1p20V_25C    1.051          2.218        1.949      1.852 / 2.047
fast_1p32V_m40C  0.724          1.534        1.294      1.229 / 1.358
===============  =============  ===========  =========  ============================

.. end generated: insertion

The chip's tree must treat each instance's ``clk`` pin as a sink whose
registers lie one mean insertion behind it, so the pin is reached that
much earlier than the chip registers that talk to the block. The four
instances are alike, so their ``clk`` pins need equal arrival, within the
skew that the chip allows between two instances' ports. Across all four,
the chip's tree must balance four sinks of about 3.1 ns of insertion at
the slow corner (r28) against its own registers. Inside the block the
register clock pins spread over 0.75 ns at the slow corner in r28, all
within 0.50 ns of their mean, and the port registers lie within 0.42 ns
of the port registers' mean (sign-off's band is 0.5 ns).

7. Port timing
==============

The specification's budgets count from the mean clock arrival at the
registers: 3.5 ns outside the block on the west stream and 4.35 ns on the
east stream and the north ports, within the 8.70 ns period, and 10.0 ns on
every port in shift at 40.0 ns. In functional mode ``scan_en`` and
``test_mode`` are held at 0 by case analysis and ``rst_n`` has a plain bound
of 8.70 ns, so these inputs are judged in the shift rows only. In shift only
``test_mode`` is held (at 1), so a change of ``scan_en`` before and after a
capture cycle is timed there with the 10.0 ns budget. At the pins, relative
to ``clk``, ``scan_en`` needs 5.15 ns of setup and 1.96 ns of hold at the
slow corner, and 1.91 ns and 0.85 ns at the fast corner (the worse of rise
and fall in the Liberty views of run r28). The numeric
constraint files give them as plain numbers for each corner, with a comment
showing the insertion that they assume. The slack of each group against its
budget follows, from the timing models with the specification's
uncertainty and without derates.

.. begin generated: budgets

Figures of run r28, generated from its hand-off views (make integration-tables).

===================  ===========  ===========  ======================  =====================
Group                Budget (ns)  Period (ns)  Setup slack, slow (ns)  Hold slack, fast (ns)
===================  ===========  ===========  ======================  =====================
west inputs, func    3.50         8.70         +2.340                  +0.248
west output, func    3.50         8.70         +4.230                  +0.366
east input, func     4.35         8.70         +1.354                  +0.263
east outputs, func   4.35         8.70         +3.072                  +0.272
north input, func    4.35         8.70         +2.545                  +0.380
north outputs, func  4.35         8.70         +3.041                  +0.229
every input, shift   10.00        40.00        +21.292                 +0.248
every output, shift  10.00        40.00        +28.691                 +0.229
===================  ===========  ===========  ======================  =====================

.. end generated: budgets

Sign-off times the same budgets on the flat layout with 5% derates. In
run r28 its worst figures were +0.063 ns setup (inside the block),
+0.249 ns recovery (``rst_n`` to the reset synchronizer), +21.08 ns setup
from ``scan_en`` in shift and +0.079 ns hold over all corners and modes.
The models pass the views check on every port in r28 (section 11).

8. Reset
========

``rst_n`` is released through the two-flop reset synchronizer
``eq_reset_sync`` at the third rising edge of ``clk`` after it rises. It is
asserted at once on the stream, status and memory test ports, and at the next
edge of ``clk`` on the rest of the block, so no SRAM input changes between
clock edges. It must be held low for at least two ``clk`` cycles, with
``clk`` running. In ``test_mode`` the synchronizer is bypassed and ``rst_n``
drives every register's reset directly, so the tester controls reset in
shift. The chip's reset controller can drive the four instances from one
net, since each instance releases its reset on its own clock edge.

Assertion of ``rst_n`` drops ``s_axis_tready`` and ``m_axis_tvalid`` at once,
so each stream peer must be reset with the block, or get the assertion from
a register on ``clk``.

9. Scan and test
================

9.1 Scan chains
---------------

Every register except the three registers of the reset synchronizer is a scan
register, in 8 chains. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``,
and the chain order is in ``scan_chains.tsv``. The chains are listed below.

.. begin generated: chains

Figures of run r28, generated from its hand-off views (make integration-tables).

=====  ==============  ===============  ======  =====================================================  =====================================================
Chain  In              Out              Length  First register                                         Last register
=====  ==============  ===============  ======  =====================================================  =====================================================
0      ``scan_in[0]``  ``scan_out[0]``  652     ``u_buf.g_capture[1].g_macro[0].part_q[9]$_DFF_P_``    ``u_buf.g_capture[0].g_macro[0].part_q[19]$_DFF_P_``
1      ``scan_in[1]``  ``scan_out[1]``  652     ``u_buf.u_bank_a0.masked_q$_DFF_P_``                   ``u_buf.u_bank_a0.access_q$_DFF_PN0_``
2      ``scan_in[2]``  ``scan_out[2]``  651     ``u_buf.g_capture[0].g_macro[0].part_q[39]$_DFF_P_``   ``u_bmu_fwd.centroids[88]$_DFF_PN0_``
3      ``scan_in[3]``  ``scan_out[3]``  651     ``u_bmu_bwd.centroids[269]$_DFF_PN0_``                 ``u_buf.alpha_q[56]$_DFF_P_``
4      ``scan_in[4]``  ``scan_out[4]``  651     ``u_mbist.address_q[3]$_DFFE_PP_``                     ``u_mbist.address_q[6]$_DFFE_PP_``
5      ``scan_in[5]``  ``scan_out[5]``  651     ``u_buf.alpha_q[43]$_DFF_P_``                          ``u_buf.alpha_q[46]$_DFF_P_``
6      ``scan_in[6]``  ``scan_out[6]``  651     ``u_buf.g_capture[0].g_macro[2].part_q[128]$_DFF_P_``  ``u_buf.g_capture[0].g_macro[2].part_q[148]$_DFF_P_``
7      ``scan_in[7]``  ``scan_out[7]``  651     ``u_buf.u_bank_a2.masked_q$_DFF_P_``                   ``u_buf.u_bank_a2.address_q[4]$_DFF_P_``
=====  ==============  ===============  ======  =====================================================  =====================================================

.. end generated: chains

Shift runs at 25 MHz (40.0 ns) with ``scan_en`` and ``test_mode`` both 1.
In the ``shift`` constraints every scan input and output has a 10.0 ns
budget against the mean clock arrival. In functional mode both are held at
0. Clock gates take ``scan_en`` on their test enable, so every register is
clocked during shift.

9.2 Memory test
---------------

The block tests its seven SRAMs itself, at speed on ``clk``, through each
macro's BIST port (specification, section 10.2). The chip drives one input
and reads two outputs, all on the north edge.

=================  =====  ================================================
Port               Dir    Use
=================  =====  ================================================
``mbist_start``    in     held high to request a run
``mbist_done``     out    high once the run has ended, until the edge
                          after the one that samples ``mbist_start`` low
``mbist_fail``     out    with ``mbist_done``, 1 if any macro failed
=================  =====  ================================================

A run is used from the chip in these steps:

1. Hold ``scan_en`` and ``test_mode`` at 0 and keep ``clk`` at 115 MHz or
   slower.
2. Raise ``mbist_start`` and keep it high. The block stops taking input at
   the end of the packet in progress, hands over every LLR of the bursts it
   holds and waits for its centroid store, so the stream sides must keep
   moving until then.
3. Wait for ``mbist_done``. In an idle block it rises 11,784 cycles after
   the first edge that samples ``mbist_start`` high, 102.5 us at 8.70 ns.
   Output backpressure and bursts still in the block delay it by the time
   they take to drain.
4. Read ``mbist_fail``: 0 when all seven macros passed.
5. To find the failing macro, unload the scan chains before any reset
   (``scan_en`` and ``test_mode`` high, 25 MHz), and read the fail flags at
   the positions given in ``scan_flags.tsv`` and below. A flag is 1 for a
   macro that failed.
6. Drop ``mbist_start``. ``mbist_done`` and ``mbist_fail`` fall at the edge
   after the one that samples it low.
7. Reset the block and write CTRL, KNOWN and the four centroid sets again
   before the next burst, because a run leaves every SRAM's contents
   undefined.

A reset during a run ends it and clears the flags. If ``mbist_start`` is
still high after the reset, a new run starts once the block is quiet.

The flags' places in the chains are listed below, from run r28's scan map.
The shift clocks count the clocks of an unload before the flag appears at
the chain's ``scan_out``.

.. begin generated: flags

Figures of run r28, generated from its hand-off views (make integration-tables).

==========================  ===========================  =====  ========  ========================
Flag                        Macro                        Chain  Position  Shift clocks to scan_out
==========================  ===========================  =====  ========  ========================
``u_buf.u_bank_a0.fail_q``  ``u_buf.u_bank_a0.u_macro``  1      641       10
``u_buf.u_bank_a1.fail_q``  ``u_buf.u_bank_a1.u_macro``  7      278       372
``u_buf.u_bank_a2.fail_q``  ``u_buf.u_bank_a2.u_macro``  7      12        638
``u_buf.u_bank_b0.fail_q``  ``u_buf.u_bank_b0.u_macro``  2      24        626
``u_buf.u_bank_b1.fail_q``  ``u_buf.u_bank_b1.u_macro``  7      310       340
``u_buf.u_bank_b2.fail_q``  ``u_buf.u_bank_b2.u_macro``  7      38        612
``u_cstore.u_sram.fail_q``  ``u_cstore.u_sram.u_macro``  2      324       326
==========================  ===========================  =====  ========  ========================

.. end generated: flags

During a run all seven macros are accessed on every cycle of the March
sequence. With the activity of the testbench's clean run the block takes
63.7 mW at the typical corner in run r26f, 48.6 mW of it in the SRAMs,
against 97.4 mW in the workload (``make mbist-power``, sign-off's power
check, glitch power left out), with a static IR drop of 0.097% at most
(0.150% in the workload). The sequencer and the collars are clock
gated outside a run, and in the workload the sequencer takes 8.5 uW.

10. Placement
=============

The abstract has ``SYMMETRY X Y``, so an instance may be placed in R0, MX,
MY or R180. Each of these keeps the TopMetal1 straps upright and the pins
on their tracks, since the fixed die measures a whole number of 0.48 um
sites across and of 0.42 um tracks up. MY puts the sample stream on the east
edge and the LLR stream on the west edge, and MX puts the north ports on
the south edge. R90 and R270 are not allowed, because the TopMetal1 straps
would then run parallel to the chip's TopMetal2.

The abstract has no antenna figures, since ``write_abstract_lef`` writes
none. Each input of the signed-off block has an antenna diode beside its
first gate, so chip nets into it need no diode for the block's gates
(run r19: 34 gates on input port nets, each with a diode within 10 um). Each
output is driven by a buffer of the block. The chip checks the antenna
ratio of its own nets at the gates that the block's outputs drive.

11. Checks of the views
=======================

``make check-views`` judges what sign-off leaves out. At each corner it
times every port of the routed block, with the hand-off parasitics, and of
the timing model behind a top with the same ports, under the same ideal
clock edge, input slew and output load. The setup and hold of each input
must agree within 2 ps, and the latest and earliest clock-to-output of each
output within 25 ps. The setup and hold figures are single values written
from the same timing, so only rounding separates them. The clock-to-output
tables have seven load points, and the load includes the output's own net
(0.5 pF on the status outputs in r12f, whose output buffers then stood
1.3 mm from their pins), so linear interpolation between points 0.29 pF
apart erred by up to 40 ps there (r16). The flow now places each output
buffer beside its pin. The check also compares the
abstract with the database: size, every pin's name, direction, layer and
shape on its edge, the supply straps, the keep-out hole on Metal1 to
Metal5 and the TopMetal1 cover. Last, it compares the instance names and
masters of both netlists with the database's cells that contain a device,
by the rule of section 2.

On r28, r27e and r26 every item passed, ``scan_flags`` among them (the seven fail flags
where the scan map puts them). On r25 the setup of ``rst_n`` and
``test_mode`` failed, 0.48 to 0.90 ns later in the models than on the
layout: the check read the layout's first path group (a recovery path)
where the model holds the worst path (an SRAM ``A_MEN`` setup); it now
takes the worst of all groups, and on r25's views it then passed every
item. On r24 every item passed. The netlists first handed off from r19 lacked the 317
antenna diodes and fail the netlist items. Written again from the same
database, they pass. A copy of the views with a setup 0.25 ns late in the
slow model, one input pin on Metal4, one antenna diode taken out of the
supply netlist and two fail flags swapped in the scan map make the check
fail on those four items (``tests/cases/check_views_bad/run.sh``, run on
r25's views, when the slow setup item failed on the clean views too; not
run again since). Sign-off's faults plant the same four damages one at a
time, and on r26, r27e and r28 each made the check fail with the clean
check passing (faults, 15 of 15, and 16 of 16 on r28). The numeric constraints
gave the same slack on every port as the sign-off constraints, within
0.5 ps, at the slow corner in ``func`` mode. They were not compared in the
other corners and modes.
