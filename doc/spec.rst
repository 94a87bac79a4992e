.. ======================================================================
.. spec.rst  Mummichog-EQ block specification
.. ======================================================================

==============================
Mummichog-EQ specification
==============================

1. Design
=========

Mummichog-EQ is a burst trellis equalizer and soft demapper for QPSK. Bursts
of a configured length N (4 to 512 symbols) enter at one symbol per cycle. A
forward add-compare-select (ACS) array runs over each burst as it arrives and
stores each symbol's sample and forward state metrics in one of two SRAM
banks. While the next burst fills the other bank, a backward ACS array reads
the stored burst in reverse order, and the LLR combiner joins forward metrics,
branch metrics and backward metrics into two 6-bit min-sum LLRs per symbol.

The block is one flat hard macro, ``mummichog_eq``, on IHP SG13G2, closed at
115 MHz (8.70 ns) at the slow corner (1.08 V, 125 C). Ports, packets and
registers are given in the Mummichog-EQ interface document.

A memory built-in self-test checks the seven SRAMs at speed when it is
requested (section 10.2).

2. Clock, reset and modes
=========================

The block has one clock, ``clk``. The modes below are defined.

==========  ===========  =============  ==========  =============================
Mode        ``scan_en``  ``test_mode``  Period      Use
==========  ===========  =============  ==========  =============================
``func``    0            0              8.70 ns     normal operation, memory test
``shift``   1            1              40.0 ns     scan shift at 25 MHz
==========  ===========  =============  ==========  =============================

Setup uncertainty is 260 ps and hold uncertainty 50 ps in both modes. The
``shift`` constraints leave ``scan_en`` free, so that its change before and
after a capture cycle is timed in that mode. The memory test (section 10.2)
runs in ``func`` mode on ``clk`` and adds no mode or clock.

``rst_n`` is released through a two-flop reset synchronizer
(``eq_reset_sync``), whose second stage is sampled by a third register
without reset. Two resets are made from them:

==================  ========================  =====================================================
Reset               Asserted                  Registers
==================  ========================  =====================================================
``rst_port_n``      at once, without a clock  ``s_axis_tready``, ``m_axis_tvalid``, ``status_*``,
                                              ``mbist_done`` and ``mbist_fail``
``rst_sync_n``      at the first rising edge  every other register with a reset
                    of ``clk`` after
                    ``rst_n`` falls
==================  ========================  =====================================================

Both are released at the third rising edge after ``rst_n`` rises. Because
the core is cleared at a clock edge, no SRAM input changes between edges
when reset is asserted (section 10.7), and no register cleared at once
reaches an SRAM input through logic. In ``test_mode`` the synchronizer is
bypassed, so scan controls every reset pin. The minimum reset pulse is two
clock cycles, and ``clk`` must run during it.

2.1 Clock tree
--------------

The registers and clock gates are clocked by a tree built in the
clock-tree stage of the flow. Synthesis gives each enable one clock gate.
Before the tree is built, the registers of each gate are grouped by their
placed location (sinks within 120 um of each other, groups no wider than
300 um), and every group after the first gets a copy of the gate beside it,
with the same clock, enable and test enable. A gate then never spans the
keep-out or more than 300 um of the core, so that its tree stays shallow
and local. The tree builder clusters registers and gates in groups of up
to eight within 60 um (registers) and 120 um (gates), balances levels
across the gates and places tree buffers 100 um apart (at 200 um it left
the first level of 17 tree nets with up to 32 loads, over the fanout
limit of 8). Leaf nets whose sinks lie over 250 um apart are rebuilt with
a buffer for each group of up to eight sinks, and every load of such a
net gets the same stages so that its sinks stay balanced. The tree
builder's balancing buffers whose registers all arrive over 0.25 ns after
the mean are then removed. Clock nets are routed on Metal4 and Metal5.

The tree builder judges its balance on a wire estimate that knows no
SRAM, while a routed trunk that would cross one goes round it. After
detailed routing, on the extracted arrivals at the slow corner, the
route step's ECO therefore trims the late end of the tree before any
repair: for each register clocked over 0.40 ns after the mean, the
nearest of the builder's delay buffers above it is removed, or, where none
may go, the highest tree buffer above it takes its clock one stage up.
Either change is made only where every register below it arrives after
the mean and stays within 0.40 ns before the mean afterwards, and a net
never takes more than 8 loads. The changed nets are routed again with the
ECO's repairs.

The SRAM clock pins are not on that tree. In each SRAM, ``A_CLK`` and
``A_BIST_CLK`` share one net (section 10.7). That net has a branch of its
own from a buffer beside the ``clk`` pin, a chain of buffers spread evenly
along the way to the macro and sized in length so that the SRAM clock
arrives 0.80 ns ahead of the mean clock arrival of the registers that
launch into the SRAM and capture its read data (slow corner, placement
parasitics).
The lead is chosen against the SRAM input hold time, which is 0.85 ns on
the address and 1.05 ns on the data and mask pins at the slow corner. With
the SRAM clocked with its registers, each input would need about 1.8 ns of
delay cells. Every read path gains the lead, and every write path gives it
up. The write paths are the shorter ones, since the SRAM setup time is at
most 0.85 ns and the read clock-to-output is 6.4 ns (512x64) and 5.2 ns
(64x64).

3. Parameters
=============

``BM_W`` sets the branch-metric width and is the only sizing parameter. It may
be 6, 7 or 8. The other widths follow from it.

==============================  =========  ===================================
Quantity                        Width      Rule
==============================  =========  ===================================
sample and centroid, I and Q    6          signed, fixed
difference                      BM_W - 2   signed, saturated
branch metric                   BM_W       unsigned, saturated
state metric                    BM_W + 3   wraparound, modulo compare
relative metric in combiner     BM_W + 3   signed
branch sum in combiner          BM_W + 5   signed, exact
LLR                             6          signed, saturated to +/-31
==============================  =========  ===================================

BMMAX is 2^BM_W - 1, the largest branch metric, and SM_W is BM_W + 3.

4. Trellis
==========

A QPSK symbol s is 2 bits: bit 0 is the I bit and bit 1 is the Q bit. The
state after symbol k is ``4*s[k-1] + s[k]``. A branch is named by three
symbols (a, c, d) = (s[k-2], s[k-1], s[k]) and has index ``j = 16a + 4c + d``.
It leaves state ``4a + c`` and enters state ``4c + d``. The predecessors of
state ``4c + d`` are therefore ``c``, ``c + 4``, ``c + 8`` and ``c + 12``, and
the successors of state ``4a + c`` are ``4c`` to ``4c + 3``.

5. Arithmetic
=============

Every value below is defined bit for bit. The reference model
(``model/mummichog_eq_model.py``) implements exactly this section, and the RTL
is bit-exact to it.

5.1 Centroids
-------------

A centroid set is a 768-bit vector holding 64 centroids. Centroid j occupies
bits 12j+11 down to 12j: the I value in bits 12j+5:12j and the Q value in
bits 12j+11:12j+6, both 6-bit two's complement.

5.2 Input samples
-----------------

The 8-bit input value v (I or Q) becomes the 6-bit sample
``x = sat6(v >>> SHIFT)``, where ``>>>`` is an arithmetic right shift
(truncation towards minus infinity) and ``sat6`` clamps to -32 to +31.

5.3 Branch metrics
------------------

For symbol k with sample (xI, xQ) and branch j with centroid (cI, cQ):

- ``dI = satD(xI - cI)`` and ``dQ = satD(xQ - cQ)``, where ``satD`` clamps to
  the signed range of BM_W - 2 bits (-16 to +15 at BM_W = 7).
- ``BM_k(j) = min(dI*dI + dQ*dQ, BMMAX)``.

If symbol k is a known symbol with value t, every branch whose d differs from
t gets ``BM_k(j) = BMMAX`` instead. The known symbols are symbol 0 (HEAD0),
symbol 1 (HEAD1), symbol N-2 (TAIL0) and symbol N-1 (TAIL1). The forcing
uses the burst's own captured KNOWN value in both passes.

5.4 Forward metrics
-------------------

alpha[k][s] is the forward metric of state s after symbol k. Arithmetic is
modulo 2^SM_W.

- ``alpha[-1][s] = 0`` for every s.
- For k = 0 to N-1: ``alpha[k][4c+d] = min over a of
  (alpha[k-1][4a+c] + BM_k(16a+4c+d))``.
- After the step for k = 1, alpha[1] is replaced by the head load: 0 for
  state ``4*HEAD0 + HEAD1`` and ``2*BMMAX`` for every other state.

The minimum uses the modulo compare: x is below y when the SM_W-bit
difference ``x - y`` is negative as a signed number. Ties go to the
lowest-numbered predecessor (lowest a). The head load pins the known state:
without it, saturated branch metrics could leave the four candidates of the
first data symbol tied.

5.5 Backward metrics
--------------------

beta[k][s] is the backward metric of state s after symbol k.

- ``beta[N-1]`` is the tail load: 0 for state ``4*TAIL0 + TAIL1`` and
  ``2*BMMAX`` for every other state.
- For k = N-1 down to 1: ``beta[k-1][4a+c] = min over d of
  (beta[k][4c+d] + BM_k(16a+4c+d))``, with the same modulo compare. Ties go
  to the lowest-numbered successor (lowest d).

5.6 Spread
----------

Any state reaches any other in two steps, so after two steps the spread of
one array's metrics is at most ``2*BMMAX``. The loads have a spread of
``2*BMMAX``, and one step after a load the spread is at most ``3*BMMAX``
(381 at BM_W = 7). This is below 2^(SM_W-1) (512 at BM_W = 7) for every
allowed BM_W, so the modulo compare is exact.

5.7 LLRs
--------

For symbol k (0 to N-1) the combiner uses alpha[k-1], BM_k and beta[k].

- ``A[s] = signed(alpha[k-1][s] - alpha[k-1][0])`` and
  ``B[s] = signed(beta[k][s] - beta[k][0])``, each difference taken modulo
  2^SM_W and read as a signed SM_W-bit number.
- For each branch j = (a, c, d): ``M(j) = A[4a+c] + BM_k(j) + B[4c+d]``,
  an exact sum of BM_W + 5 bits.
- ``LLR_I = sat31(min of M(j) with d bit 0 = 1  -  min of M(j) with d bit 0 = 0)``.
- ``LLR_Q = sat31(min of M(j) with d bit 1 = 1  -  min of M(j) with d bit 1 = 0)``.

``sat31`` clamps to -31 to +31.

6. Pipeline
===========

6.1 Forward path
----------------

The forward path takes one symbol per cycle and never stalls once a symbol
has left the input register. Cycle numbers count rising edges of ``clk`` from
the edge at which a symbol is accepted (edge 0).

=======  ===================================================================
Edge     Register loaded
=======  ===================================================================
0        input register (raw beat)
1        sample register (shifted and saturated sample, symbol index,
         known-symbol flags, bank); for symbol 0 also the burst's
         descriptor and the bank allocation
2        forward BM registers ``u_bmu_fwd`` (BM_k); bank write registers
         (index, sample, write enables); for symbol 0 the forward state
         metrics are cleared
3        forward state metrics ``u_acs_fwd`` (alpha[k], or the head load for
         k = 1); SRAM write of word k; after word N-1 the bank is complete
=======  ===================================================================

The sample register holds nine equal copies of the sample. One feeds the bank
write, and each of the other eight feeds the eight branches of ``u_bmu_fwd``
that enter two neighbouring states, so that no register drives all 64
branches. Synthesis keeps the copies apart.

Word k of the bank receives the sample of symbol k and alpha[k-1], which is
in the state-metric registers while BM_k is in the BM registers. Filler
symbols of an early end enter at edge 1, one per cycle, as if they had been
accepted at edge 0 of their cycle.

A first symbol that cannot move on at edge 1 stays in the input register,
and the next beat is held (section 8.3). Edge 1 of such a symbol is the edge
at which it leaves the input register.

6.2 Backward path
-----------------

The backward path reads word N-1 down to word 0, one word per cycle. A read
is issued at an edge when the bank is complete and the output FIFO's
registered almost-full flag is low. The first read of a burst is therefore
issued no earlier than edge 4 of its last symbol, and no earlier than the
edge after the read of word 0 of the burst before. Edge 0 below is the edge
at which the read of word k is issued.

=======  ===================================================================
Edge     Register loaded
=======  ===================================================================
0        SRAM read of word k; read stage registers (index, flags, bank)
1        capture registers beside each macro of the bank (sample,
         alpha[k-1]); for word N-1 the centroids are copied from
         ``u_bmu_fwd`` to ``u_bmu_bwd``
2        backward BM registers ``u_bmu_bwd`` (BM_k); alpha delay register;
         for word N-1 the backward state metrics take the tail load
3        backward state metrics ``u_acs_bwd`` (beta[k-1]); combiner stage 1
3 to 7   LLR combiner stages 1 to 5
8        output FIFO
9        output register (``m_axis_*``), handed over at edge 10 or later
=======  ===================================================================

The combiner's first stage takes BM_k and the backward state metrics
(beta[k]) in the same cycle, and alpha[k-1] from a delay register of the
BMU's depth (one stage). The capture registers are kept per bank, and the
bank is selected after them, so the macros' read data meet no logic before
a register. The bank select of the sample is loaded at edge 1 into eight
equal registers of its own, each of which selects the sample for the eight
branches of ``u_bmu_bwd`` that leave two neighbouring states.

The copy at edge 1 of word N-1 falls after the last backward branch metrics
of the burst before (edge 2 of its word 0 is no later) and before this
burst's first ones. The tail load at edge 2 of word N-1 replaces the step of
the burst before's symbol 0, whose result is never used.

The output FIFO holds 16 beats and raises its almost-full flag, one edge
later, when it holds 7 or more. A read issued at edge r enters the FIFO at
edge r+8, so at most 10 reads are in flight when the flag takes effect, and
the FIFO never holds more than 6 + 10 beats. ``m_axis_tready`` reaches only
the output register's clock gate, its valid flag and the FIFO read pointer.

6.3 Latency
-----------

With the output always ready and the backward side free, a burst whose last
symbol is accepted at edge t moves as follows.

=============  ================================================================
Edge           Event
=============  ================================================================
t              handshake of the last symbol (symbol N-1)
t+3            write of word N-1
t+4            read of word N-1
t+N+3          read of word 0
t+N+11         LLR of symbol 0 written into the output FIFO
t+N+12         LLR of symbol 0 in the output register
t+N+13         handshake of the last LLR
=============  ================================================================

The requirement is N + 24. The 11 cycles of margin absorb the work that
hold-off rule 3 (section 8.3) lets earlier bursts leave: up to 11 words
still to read, or after an output stall up to N + 20 LLRs still to hand
over behind the refill of the output FIFO.

After an early end on beat m, N-1-m filler symbols follow the beat with
``s_axis_tlast`` at one per cycle, and ``s_axis_tready`` stays low until the
edge after the last filler has entered the sample register. The latency
count starts at that edge, two edges after the last filler would have been
accepted. The last LLR therefore leaves N + 11 cycles after it when the
backward side is free, and within N + 22 cycles with the delay that rule 3
of section 8.3 allows.

7. Memories
===========

7.1 Macros
----------

The block holds seven SRAM macros of the kit. Each sits behind a wrapper that
ties ``A_DLY`` to 1 and holds the macro's memory test collar, which drives the
BIST inputs (section 10.2).

=======================================  ===================================  ==================================
Instance                                 Macro                                Use
=======================================  ===================================  ==================================
``u_cstore.u_sram.u_macro``              ``RM_IHPSG13_1P_64x64_c2_bm_bist``   four centroid sets, 12 words each
``u_buf.u_bank_a0.u_macro`` to ``a2``    ``RM_IHPSG13_1P_512x64_c2_bm_bist``  bank A, one 192-bit word a symbol
``u_buf.u_bank_b0.u_macro`` to ``b2``    ``RM_IHPSG13_1P_512x64_c2_bm_bist``  bank B, as bank A
=======================================  ===================================  ==================================

7.2 Bank word
-------------

A bank word is 192 bits across three macros (macro 0 holds bits 63:0). Bits
below are for BM_W = 7; the fields move with SM_W.

=================  ===========================================================
Bits               Field
=================  ===========================================================
16*SM_W-1:0        alpha[k-1], state s in bits SM_W*s+SM_W-1:SM_W*s
16*SM_W+5:16*SM_W  sample I
16*SM_W+11:..+6    sample Q
191:16*SM_W+12     unused, masked off at write
=================  ===========================================================

7.3 Centroid word
-----------------

Set s occupies addresses 16s to 16s+11. Word w holds bits 64w+63 down to 64w
of the set's 768-bit vector. A configuration write goes into one 16-bit lane
through the bit mask.

8. Centroid handling and hold-off
=================================

8.1 Set load and copy
---------------------

``u_bmu_fwd`` holds one centroid set in registers, and ``u_bmu_bwd`` holds the
set of the burst that it is working on. At the hand-off of a burst, once
``u_bmu_fwd`` has formed the burst's last branch metrics and ``u_bmu_bwd`` is
done with the burst before, all 768 bits are copied from ``u_bmu_fwd`` to
``u_bmu_bwd`` in one cycle. The store therefore serves one load of 12 reads per
burst, and ``u_bmu_bwd`` never reads it.

``u_bmu_fwd``'s set becomes stale when the SET field changes or a centroid
write falls into the set that it holds or is loading. A stale set is reloaded,
but never while a burst's copy is still pending: from a burst's first symbol
until its copy, the stale mark is only recorded, and the load starts after the
copy. The first word of a load may be written in the same cycle as the copy.

8.2 Store arbitration
---------------------

Configuration writes and load reads share the SRAM's one port. A write always
wins, and the load waits. A write into the set being loaded restarts the load.

8.3 Hold-off
------------

A first symbol may leave the input register at edge e when all of the
following hold in the cycle before edge e-1:

1. ``u_bmu_fwd``'s set is current, or the read of its last word is issued at
   edge e-1, and no centroid write is made in that cycle.
2. The bank next in turn is free: the read of word 0 of the burst that last
   used it has been issued at edge e-2 or earlier.
3. R <= N + 11 and L <= N + 20, where N is the new burst's length, R is
   the number of words of accepted bursts that the backward pass has still
   to read, and L is the number of their LLRs not yet handed over. Both grow
   by N at the edge at which a first symbol leaves the input register. R
   falls by one at every read, and L at the edge after every output
   handshake.
4. No configuration beat is in the input register, because its write lands
   only at edge e-1.

``s_axis_tready`` is a register, so the block decides one cycle ahead whether
to take a beat. While the next beat may be a first symbol (after a packet's
last beat, or with the input register empty between packets), the ready for
the next edge is given only if the conditions above already hold. Otherwise
the ready falls for one cycle. A first symbol that arrives while they do not
hold waits in the input register, and the second symbol is held. The second
symbol is accepted from the edge at which the first leaves.

The ready also falls at the edge after a beat that ends a burst early, and
stays low while the fillers are made and while a first symbol with
``s_axis_tlast`` waits in the input register. Such a beat is decoded from
``s_axis_tvalid``, ``s_axis_tlast`` and ``s_axis_tuser`` in the cycle of its
handshake. This is the only path from an input port that does not end at the
input register.

Rule 3 bounds the latency as follows. Let the first symbol be accepted at
edge a, with ``m_axis_tready`` high from edge a until the burst's last LLR.
Its last symbol is accepted at edge a+N-1 or later. Because of rule 2 the
words still to read belong to one earlier burst at most, and that burst's
last symbol came no later than edge a-1, so its last word is written by edge
a+2.

If the output FIFO's almost-full flag is low, reads go on at one per cycle
from edge a+3 at the latest. The R earlier words are read by edge a+R+2, the
new burst's word 0 by edge a+R+N+2, and its LLR is handed over 10 edges
later (section 6.2). With R <= N + 11 that is edge a+2N+23, N + 24 cycles
after edge a+N-1.

If the flag is high, the output drains the FIFO and the output register at
one beat per edge. The flag falls at the edge after the FIFO count reaches
6, the first read is issued at the next edge and handed over 10 edges after
it, and the 7 beats still held fill 7 of those 11 edges. The output is
therefore idle on at most 4 edges, after which reads go on at one per cycle,
and the flag does not rise again while the output is ready. L counts at
least the earlier LLRs not handed over before edge a, so the new burst's
last LLR is handed over by edge a+L+N+3, which with L <= N + 20 is again
edge a+2N+23.

A first symbol that leaves the input register later than edge a+1 is judged
on counts from edge e-2, and its last symbol comes no earlier than edge
e+N-2, so the bound holds with a cycle to spare. Neither limit depends on
BM_W. With bursts of equal length and the output always ready, R never
exceeds N and L exceeds N only by the LLRs of the burst before that are in
the backward pipeline, so rule 3 never delays them.

A set load reads 12 words. When the set is stale and a burst is waiting for
its copy, the load's first read is issued at the same edge as that burst's
first reverse read, so its first word is written at the copy edge. With a
CTRL packet at the start of 16 guard cycles, the last word is written at edge
t+16 of the previous burst's last symbol, and the next first symbol (edge
t+17) moves on without a hold. A set change whose last beat is accepted at
edge p starts the load at edge p+2, and the first symbol leaves the input
register at edge p+14. A write into the current set whose last beat is
accepted at edge p starts the load at edge p+3, and the first symbol leaves
the input register at edge p+15.

9. Floorplan
============

The outline is a rectangle of about 1.6:1 at 52% utilization, counted as
standard-cell area (no fill, decap or tap) plus macro area over the core
area. It is derived from the first synthesis and fixed at RTL freeze.

The outline is derived from the measured area as follows. The figures come
from flow run r10 at BM_W = 6, where the growth factor covers placement
repair, the clock tree and hold repair (measured in r09).

========================================  ==============
Quantity                                  Value
========================================  ==============
logic cells after synthesis, no buffers   621,608 um2
scan register replacement (4,947)         71,807 um2
growth from synthesis to the clock tree   1.19
standard cells, estimate                  825,163 um2
SRAM macros                               951,104 um2
utilization                               52%
core area                                 3,415,898 um2
core, 1.6:1                               2337.60 x 1462.86 um
die                                       2357.76 x 1485.54 um
========================================  ==============

The routed standard cells of r10, without fill, cover 835,098 um2, and
with the macros fill 52.2% of that core. At exactly 52% and 1.6:1 the
routed area gives a core of 3,435,004 um2, about 2344.4 x 1465.2 um, and a
die of about 2364.5 x 1487.9 um with the same margins. Run r11 (clock
leaf buffers and repair with sign-off parasitics) routed 850,137 um2 of
standard cells, 52.7% of the same core; at 52% and 1.6:1 that gives a core
of 3,463,924 um2, about 2354.2 x 1471.4 um, and a die of about
2374.4 x 1494.1 um. Run r12b (clock trunk repeaters, repair at global
route in rounds with hold) routed 864,542 um2 of standard cells, 53.1% of
the same core; at 52% and 1.6:1 that gives a core of 3,491,627 um2, about
2363.6 x 1477.2 um, and a die of about 2383.8 x 1499.9 um.

Run r12f, the first to close timing (r12b's global route with a timing ECO
at the end of the route step), routed 868,290 um2 of standard cells, 53.2% of the same
core. At 52% and 1.6:1 that gives a core of 3,498,835 um2, about
2366.0 x 1478.8 um, and a die of about 2386.2 x 1501.5 um. This is the
outline at RTL freeze. The flow fixes it as a core of 4,929 sites by 391
rows, 2365.92 x 1477.98 um, and a die of 2386.08 x 1500.66 um
(3,580,703 um2) with margins of 21 sites and 3 rows. Utilization is then a
result, reported by the routed check against the 52% target.

The monitor keep-out is a square of 7% of the core area, centred 30% of the
core width from the west core edge and 35% of the core height from the south
core edge. It holds no rows, cells, or Metal1 to Metal5 shapes. Only TopMetal1
crosses it.

Sample and configuration ports are on the west edge, LLR ports on the east
edge, and clock, reset, scan, memory test and status ports on the north edge.

Each gate that an input port drives has an antenna diode
(``sg13g2_antennanp``) beside it on the port's net. The block's abstract
carries no antenna areas, so the chip's antenna check does not see the
gates behind an input pin, and the diode protects them whatever wire the
chip connects there. Outputs are driven by the block's own buffers.

The six bank SRAMs stand in three pairs, one for each 64-bit slice of the
bank word. In each pair the bank A macro is above in N, with its pins on its
south edge, and the bank B macro is below in FS, with its pins on its north
edge. Both pin rows face one band of 102.06 um (27 rows). The write data,
which both banks take from the same slice, then joins pins that stand
opposite each other, and the bank select after the read capture sends a
single slice out of the band. Each pair stands 40.32 um in from the side
core edge, and that channel is kept free of cells, so that each band can be
left at both ends. Slice 2 holds the sample for the backward branch metrics,
so its pair is the north-east one, nearest the backward array. The macros
are placed as the table shows.

=============================  ===========  ==================================================
Macro                          Orientation  Place
=============================  ===========  ==================================================
``u_buf.u_bank_a0.u_macro``    N            north edge, one channel in from the west edge
``u_buf.u_bank_b0.u_macro``    FS           one band under ``u_bank_a0``
``u_buf.u_bank_a2.u_macro``    N            north edge, one channel in from the east edge
``u_buf.u_bank_b2.u_macro``    FS           one band under ``u_bank_a2``
``u_buf.u_bank_a1.u_macro``    N            one band above ``u_bank_b1``
``u_buf.u_bank_b1.u_macro``    FS           south edge, one channel in from the east edge
``u_cstore.u_sram.u_macro``    FS           south-west corner, pins north under the keep-out
=============================  ===========  ==================================================

The forward cluster and its slice array lie between the keep-out and
``u_bank_b0``, with the west ports at that height. The backward cluster and
its slice array lie in the middle column, between the keep-out and the north
edge. The combiner and the output FIFO lie between the two east pairs,
beside the east ports.

The memory test's sequencer lies under the north edge, below its three
ports, which stand at the east end of the north group. Each collar's
registers that drive its macro's test inputs lie in the three rows in front
of the macro's pin edge. Both are fixed there for global placement only and
are legalized with the rest of the logic afterwards.

The plan's first arrangement stacked two macros back to back at each of the
west and east edges. Global routing did not converge on it (runs r05 and
r06), because each stack blocks Metal2 to Metal4 and stood flush with the
core edge, so the nets between its two pin bands had a single way round.
Facing pairs flush with the edge did no better (run r09), because logic
placed in a band and logic behind a macro were again joined over the macro
(design review, finding L1).


10. Scan and test
=================

10.1 Scan
---------

Every register except the two reset synchronizer stages is a scan register,
in 8 chains stitched by location and balanced to within one register. This
includes the registers of the memory test. Clock gates are
``sg13g2_slgcp_1`` with the test enable on ``scan_en``. The SRAMs are not in
the chains. While ``scan_en`` is high it holds the functional and BIST memory
enables (``A_MEN`` and ``A_BIST_MEN``) of every SRAM low, so neither port of a
macro is accessed while the chains shift.

10.2 Memory test
----------------

The memory built-in self-test (MBIST) tests the seven SRAMs at speed on
``clk`` through each macro's BIST port. A sequencer (``eq_mbist``, instance
``u_mbist``) issues one March operation per cycle and broadcasts it to a
collar in every SRAM wrapper. The collar registers the broadcast beside its
macro, forms the 64 data and 64 mask bits, compares every read in full with
the expected word and sets a sticky fail flag on a mismatch. The seven macros
run the same sequence in parallel.

The memory test has three ports on the north edge.

=================  =====  =====  ==============================================
Port               Dir    Width  Function
=================  =====  =====  ==============================================
``mbist_start``    in     1      level request, a run is requested while high
``mbist_done``     out    1      high from the end of a run until the edge
                                 after ``mbist_start`` is sampled low
``mbist_fail``     out    1      with ``mbist_done``, the OR of the seven fail
                                 flags; low otherwise
=================  =====  =====  ==============================================

The fail flags are the registers ``fail_q`` of the wrappers, one for each
macro, as listed below. They are scan registers, and the scan map of the
hand-off views gives each flag's chain and position, so that a scan unload
after a run names the failing macro.

==============================  ==============================
Flag                            Macro
==============================  ==============================
``u_buf.u_bank_a0.fail_q``      ``u_buf.u_bank_a0.u_macro``
``u_buf.u_bank_a1.fail_q``      ``u_buf.u_bank_a1.u_macro``
``u_buf.u_bank_a2.fail_q``      ``u_buf.u_bank_a2.u_macro``
``u_buf.u_bank_b0.fail_q``      ``u_buf.u_bank_b0.u_macro``
``u_buf.u_bank_b1.fail_q``      ``u_buf.u_bank_b1.u_macro``
``u_buf.u_bank_b2.fail_q``      ``u_buf.u_bank_b2.u_macro``
``u_cstore.u_sram.fail_q``      ``u_cstore.u_sram.u_macro``
==============================  ==============================

The sequencer's registers are clocked through a clock gate of their own
(``u_mbist.u_gate``), which is on while a request is registered or the
sequencer is not idle. Each collar's registers are clocked through their own
gate (``u_bist_gate``), which is on during a run. Once ``mbist_start`` is
low and the sequencer is idle, both gates are off, and of the memory test's
registers only the one that samples ``mbist_start`` is clocked.

10.3 Request and start
----------------------

``mbist_start`` is sampled at every edge. Edge P is the edge at which it is
first sampled high. From edge P+1, ``s_axis_tready`` is loaded low at every
edge after which no packet is open. A packet is open from the edge that takes
its first beat until the edge that takes its beat with ``s_axis_tlast``. The
last packet accepted is therefore taken whole, including a first symbol that
waits in the input register, and a beat offered later waits until the
request ends.

The sequencer waits from edge P+1. The run starts at edge S, the first edge
before which the block is quiet, which is when all of the following hold:

1. ``s_axis_tready`` is low and the input register is empty.
2. Both banks are free, and no LLR is left in the combiner.
3. The output FIFO and the output register are empty, so every LLR has been
   handed over.
4. The centroid store has no load in progress or due, no change of the set
   selection pending, and no write in that cycle.

In an idle block with no traffic, S = P + 2. A packet in progress, LLRs still
to leave and a pending set load all delay the run, so output backpressure
delays it but never cuts a burst. Once edge S has passed, the run always
completes. If an edge from P+1 to S-1 samples ``mbist_start`` low, the
request is withdrawn and no run starts. The sequencer is idle again at the
edge after the one that samples ``mbist_start`` low, and ``s_axis_tready``
can rise one edge later.

10.4 March sequence
-------------------

A run applies 15 March elements to words 0 to 511, one operation per cycle,
11,776 operations in all. Elements 0 to 5 are March C- on a solid
background, elements 6 to 11 repeat them on a checkerboard, and elements 12
to 14 test the bit mask. An up element runs from word 0 to word 511 and a
down element from word 511 to word 0. In the table, w0 writes the
background and w1 its inverse, and r0 and r1 read and expect them.

=========  =====  ===============================  ============  ==========
Element    Order  Operations per word              Background    Operations
=========  =====  ===============================  ============  ==========
0          up     w0                               solid         512
1          up     r0, w1                           solid         1,024
2          up     r1, w0                           solid         1,024
3          down   r0, w1                           solid         1,024
4          down   r1, w0                           solid         1,024
5          up     r0                               solid         512
6 to 11    same   as elements 0 to 5               checkerboard  5,120
12         up     w1 with the full mask            solid         512
13         up     w0 through the alternating mask  solid         512
14         up     r1                               checkerboard  512
=========  =====  ===============================  ============  ==========

Data and expected words follow one rule. Bit i of word a is
``v ^ (c & (i[0] ^ a[0]))``, where v is 0 for w0 and r0 and 1 for w1 and r1,
and c is 1 on the checkerboard. On the checkerboard, w0 therefore gives bit i
of word a the parity of i + a. The mask is all ones except in element 13,
where mask bit i of word a is ``i[0] ^ a[0]``. Element 13 clears those bits
of element 12's all-ones words, and element 14 expects exactly the word that
this leaves, ``~(i[0] ^ a[0])``.

The 64x64 macro receives the same operations and is accessed only where
address bits 8:6 are zero, at words 0 to 63. Each of its elements is then a
complete March element in the same order, and it takes 1,472 of the 11,776
operations.

Each collar registers a read strobe at the edge of the read, compares the 64
bits of the read data with the expected word in eight groups of eight bits at
the next edge, and ORs the groups into its fail flag at the edge after that.
The flag is cleared at the first edge of a run (S+1) and keeps every mismatch
until the run ends.

10.5 Run timing
---------------

The collar registers each broadcast one edge after the sequencer, and the
macro makes the access at the next edge. The table gives the run's events
for a request into an idle block with no traffic. The edges were measured in
a directed simulation of the RTL with the kit's functional SRAM models.

====================  ==========================================================
Edge                  Event
====================  ==========================================================
P                     ``mbist_start`` first sampled high
P+1                   ``s_axis_tready`` low, sequencer waiting
S = P+2               run starts, sequencer run and hold set
S+1                   collar hold set, functional ``A_MEN`` held low
S+2                   ``A_BIST_EN`` high
S+3                   first operation in the collar registers
S+4 to S+11,779       11,776 operations at the macros, one per edge
S+11,780              ``A_BIST_EN`` low, last read compared
S+11,781              collar hold released, fail flags final, last collar edge
S+11,782              ``mbist_done`` high, ``mbist_fail`` valid
====================  ==========================================================

``mbist_done`` rises at edge S + 11,782, 102.50 us after S at 8.70 ns. For a
request into an idle block with no traffic it rises at edge P + 11,784,
102.52 us after P. The count from S was the same in each of the eleven runs
of the directed simulation, which included requests made during a burst,
during a configuration packet, under output backpressure and through a
reset.

10.6 Results
------------

``mbist_done`` and ``mbist_fail`` are registers. While ``mbist_start`` stays
high after a run, ``mbist_done`` stays high and ``mbist_fail`` holds the OR of
the seven fail flags, 0 when every macro passed and 1 when any failed. At
the edge after the one that samples ``mbist_start`` low, both fall and the
sequencer is idle again, and ``s_axis_tready`` can rise one edge later. If
``mbist_start`` falls during a run, the run completes, ``mbist_done`` and
``mbist_fail`` are high for the one cycle after edge S + 11,782, and
``s_axis_tready`` can rise at edge S + 11,784.

Each fail flag keeps its value after the run until the first edge of the
next run or a reset. A reset clears the flags, so they must be unloaded by
scan before the reset that follows a run.

10.7 Macro ports in a run
-------------------------

Each macro has a functional port and a BIST port, and ``A_BIST_EN`` selects
between them. The pin has no timing arc in the kit's Liberty, and the kit's
datasheet allows no access on either port one cycle before or after it
changes. ``A_BIST_EN`` is therefore driven by a collar register that changes
only with both ports idle at the edges before and after its change (S+2 and
S+3 when it rises, S+11,780 and S+11,781 when it falls). A reset in a run
clears it at the first edge of reset, when the BIST port may have been
active at the edge before, and the contents are undefined after a run in any
case. Every macro input, ``A_BIST_EN`` included, changes only after a rising
edge of ``clk``, also when reset is asserted.

The functional ``A_MEN`` of every macro is held low from the collar's
registered hold (edge S+1) until the hold is released (edge S+11,781), and
in reset from its first edge on (section 2). ``A_BIST_MEN`` is the collar's access register,
held low by ``scan_en``. In the directed simulation no access on any of the
seven macros fell on the edge of a change of ``A_BIST_EN`` or the edge after
it (161 changes), and no functional ``A_MEN`` was high during a run.

In each wrapper ``A_BIST_CLK`` is on the same net as ``A_CLK``, and both pins
are on the macro's early branch (section 2.1). The kit's model clocks the
macro from ``A_BIST_CLK`` while ``A_BIST_EN`` is high, but its Liberty times
``A_DOUT`` from ``A_CLK`` only and the BIST inputs from ``A_BIST_CLK``. With
one net and one arrival at both pins, static timing judges every BIST write
and read against the edge that clocks the macro.

The test runs in ``func`` mode. The ``func`` constraints time every memory
test path at 8.70 ns with their uncertainty and OCV, and no exception removes
any of them. The three ports are in the north port groups of the ``func``
constraints.

10.8 Reset and memory contents
------------------------------

A reset ends a run. The sequencer's control registers and the collars'
control, compare and fail registers are cleared with it, and both ports of
every macro are idle while it is asserted.
The reset also clears the register that samples ``mbist_start``, so a
request that is held through a reset is a new request, with P the first
edge after the reset that samples it. ``s_axis_tready`` can therefore be high
at the one edge before P, and a packet that begins there is taken whole
before the run starts. If ``mbist_start`` is still high after the reset, a
new run starts once the block is quiet, which after a reset is when the
centroid store has loaded set 0. In the directed simulation that run
started 13 edges after the edge that released the reset.

After a run the contents of all seven SRAMs are undefined. Before bursts are
sent, the block must be reset, and its centroid sets written again, together
with CTRL and KNOWN, which the reset clears.

11. Size
========

The plan's 32,000 placed cells are not reached at any allowed ``BM_W``. The
kit has no full-adder cell, so every add, compare and square is built from
two-input gates, and each branch-metric unit and ACS array is about twice the
planned estimate. ``BM_W`` = 6 comes nearest, and the planned size is
corrected to the measured figure of about 52,000 placed cells. The table
gives the placed cells of each unit in flow run r04. Each logic cell is
counted with the nearest register that it drives.

==============  ========  ========
Unit            Cells     Flops
==============  ========  ========
``u_bmu_fwd``   10,567    1,152
``u_bmu_bwd``   12,066    1,153
``u_acs_fwd``   5,759     144
``u_acs_bwd``   5,431     144
``u_llr``       10,919    1,089
``u_buf``       4,121     602
``u_ofifo``     1,715     386
``u_cfg``       354       68
``u_cstore``    315       15
glue            845       93
**total**       52,092    4,846
==============  ========  ========

At the first synthesis, with every module kept, the units counted 12,893
and 12,853 cells (branch-metric units), 7,318 and 7,457 (ACS arrays), 9,981
(combiner), 1,223 (buffer controller), 1,176 (output FIFO), 313
(configuration parser), 107 (centroid store) and 652 (glue), 53,973 in
all, without the buffers that the floorplan step removes.

Release 2.0 adds the memory test. Its size is taken from this release's
first synthesis, run r25 (flat, ``BM_W`` = 6), which the table compares with
the synthesis of release 1.1 (run r24). The placed size follows from this
release's first placement.

===================================  ==============  ==============
Quantity after synthesis             r24             r25
===================================  ==============  ==============
cells, without the 7 SRAMs           92,662          94,924
buffers (``sg13g2_buf_*``)           47,915          49,233
other cells                          44,747          45,691
flops                                4,949           5,190
clock gates                          57              65
area with the SRAMs                  2,191,206 um2   2,189,659 um2
===================================  ==============  ==============

The 241 added flops are the sequencer's 40, 29 in each bank collar, 26 in
the centroid collar and the register that tracks an open input packet. The 8
added clock gates are the sequencer's and the collars'. The flat counts also
move with the buffering of the rest of the block, so the difference between
the two runs is not the memory test's size alone. Synthesized with the
hierarchy kept (``make synth-units`` on the same RTL), the memory test's
units count as follows, each with its clock gate.

=================================  ========  ========
Unit                               Cells     Flops
=================================  ========  ========
``u_mbist``                        275       40
collar of each 512x64 wrapper (6)  227       29
collar of the 64x64 wrapper        226       26
**total**                          1,863     240
=================================  ========  ========
