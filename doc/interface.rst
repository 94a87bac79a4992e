.. ======================================================================
.. interface.rst  Ports, packets and registers of Mummichog-EQ
.. ======================================================================

==============================
Mummichog-EQ interface
==============================

Mummichog-EQ takes QPSK bursts and configuration packets on one AXI4-Stream
input and returns two soft bits per symbol on an AXI4-Stream output. This
document gives everything that is seen at the ports. The arithmetic that
produces the LLRs is defined in the Mummichog-EQ specification, section 5.

1. Ports
========

All ports are synchronous to the rising edge of ``clk`` except ``rst_n``,
which is asserted asynchronously. The table below lists every port.

=====================  =====  =====  =====  ==============================================
Port                   Dir    Width  Edge   Function
=====================  =====  =====  =====  ==============================================
``clk``                in     1      north  clock, 115 MHz in functional mode
``rst_n``              in     1      north  reset, active low
``s_axis_tdata``       in     16     west   burst sample or configuration word
``s_axis_tvalid``      in     1      west   input beat valid
``s_axis_tready``      out    1      west   input beat accepted
``s_axis_tlast``       in     1      west   last beat of a packet
``s_axis_tuser``       in     1      west   packet type, sampled on the first beat
``m_axis_tdata``       out    12     east   LLR pair of one symbol
``m_axis_tuser``       out    9      east   symbol index within the burst
``m_axis_tvalid``      out    1      east   output beat valid
``m_axis_tready``      in     1      east   output beat accepted
``m_axis_tlast``       out    1      east   last LLR of a burst (symbol 0)
``scan_en``            in     1      north  scan shift enable, 0 in functional mode
``test_mode``          in     1      north  test mode, 0 in functional mode
``scan_in``            in     8      north  scan chain inputs
``scan_out``           out    8      north  scan chain outputs
``status_idle``        out    1      north  no burst in the block
``status_cfg_error``   out    1      north  sticky configuration error
``status_len_error``   out    1      north  sticky burst length error
``mbist_start``        in     1      north  memory test request, level
``mbist_done``         out    1      north  memory test run ended
``mbist_fail``         out    1      north  memory test found a fault, with
                                            ``mbist_done``
=====================  =====  =====  =====  ==============================================

Both streams follow the AXI4-Stream handshake: a beat moves in a cycle in
which ``tvalid`` and ``tready`` are both high at the rising edge of ``clk``.
``s_axis_tready`` and every output are driven from registers. ``tkeep``,
``tstrb``, ``tid`` and ``tdest`` are not used.

2. Input stream
===============

2.1 Packets
-----------

The input carries two kinds of packet, told apart by ``s_axis_tuser`` on the
first beat of the packet. ``s_axis_tuser`` on later beats is ignored. A packet
ends with the beat that has ``s_axis_tlast`` high.

==================  ==============  ============================================
``s_axis_tuser``    Packet          Beats
==================  ==============  ============================================
0                   burst           N samples, one per symbol
1                   configuration   one address beat, then data beats
==================  ==============  ============================================

2.2 Burst packets
-----------------

A burst is N symbols long, where N is taken from the CTRL register when the
first symbol is accepted. Symbol k (k = 0 to N-1) is carried by beat k.

==================  ==========================================================
Bits                Field
==================  ==========================================================
``tdata[7:0]``      I sample, two's complement
``tdata[15:8]``     Q sample, two's complement
==================  ==========================================================

The first two and the last two symbols of every burst are known symbols,
whose values are given by the KNOWN register. LLRs are produced for the known
symbols too.

A burst must have ``s_axis_tlast`` on beat N-1 and on no other beat. The block
handles a disagreement as follows, and sets ``status_len_error`` in both cases.

- Early end. If ``s_axis_tlast`` is high on beat m < N-1, the packet ends
  there. The block fills symbols m+1 to N-1 with zero samples (I = Q = 0)
  and outputs all N LLRs. ``s_axis_tready`` may be low while the filler
  symbols are made.
- Late end. If beat N-1 has ``s_axis_tlast`` low, the burst ends with beat
  N-1. The block then accepts and discards every further beat up to and
  including the next beat with ``s_axis_tlast`` high.

2.3 Configuration packets
-------------------------

The first beat of a configuration packet holds a register address in
``tdata[9:0]``. Each later beat writes one 16-bit register, starting at that
address and counting up by one for each beat, from 0x3FF on to 0x000. A
packet that runs past 0x3FF therefore goes on to write CTRL, KNOWN and
STATUS_CLEAR. A packet with only the address beat writes nothing.
``tdata[15:10]`` of the address beat must be zero; otherwise the whole packet
is discarded and ``status_cfg_error`` is set.

A write takes effect in the cycle after its beat is accepted. A burst uses
the CTRL and KNOWN values that are in force when its first symbol is accepted.
A write that arrives later never changes a burst that has been accepted.

3. Registers
============

The registers below can be written. There are no readable registers. Bits
marked reserved are ignored.

==============  ==============  ============================================
Address         Register        Reset value
==============  ==============  ============================================
0x000           CTRL            0x01FF (N = 512, shift 0, set 0)
0x001           KNOWN           0x0000
0x002           STATUS_CLEAR    none (write only)
0x100-0x1FF     CENTROID        none (SRAM)
==============  ==============  ============================================

A write to any other address, or to a CENTROID lane above 47, is ignored and
sets ``status_cfg_error``.

3.1 CTRL
--------

==============  ==============  ============================================
Bits            Field           Meaning
==============  ==============  ============================================
8:0             LEN_M1          burst length N minus 1, 3 to 511
11:9            SHIFT           right shift of the input samples, 0 to 7
13:12           SET             centroid set used by later bursts
15:14           reserved
==============  ==============  ============================================

A CTRL write with LEN_M1 below 3 is ignored whole and sets
``status_cfg_error``.

3.2 KNOWN
---------

==============  ==============  ============================================
Bits            Field           Symbol
==============  ==============  ============================================
1:0             HEAD0           symbol 0
3:2             HEAD1           symbol 1
5:4             TAIL0           symbol N-2
7:6             TAIL1           symbol N-1
15:8            reserved
==============  ==============  ============================================

A symbol value s has bit 0 from the I component and bit 1 from the Q
component. For N = 4 every symbol of the burst is known.

3.3 STATUS_CLEAR
----------------

Writing 1 to bit 0 clears ``status_cfg_error``, and writing 1 to bit 1 clears
``status_len_error``. Errors and clears act in the order of their beats in
the stream. An error that occurs in the same cycle as the clear leaves its
flag set.

3.4 CENTROID
------------

The 64x64 centroid SRAM holds four sets of 64 centroids. Address bits 7:6
select the set and bits 5:0 select a 16-bit lane (0 to 47) of the set's
768-bit vector. Lane l holds bits 16l+15 down to 16l. The layout of the vector
is given in the specification, section 5.1. Centroid contents are undefined
after power-up and after a memory test run, and are kept through a reset.
A centroid write whose beat is accepted at the last edge before ``rst_n``
falls may be lost. Every other word is kept.

4. Output stream
================

Each burst produces exactly N output beats, one per symbol, in reverse symbol
order (symbol N-1 first). Bursts leave in the order in which they entered.

==================  ==========================================================
Field               Content
==================  ==========================================================
``tdata[5:0]``      LLR of the I bit, two's complement, -31 to +31
``tdata[11:6]``     LLR of the Q bit, two's complement, -31 to +31
``tuser[8:0]``      symbol index k
``tlast``           1 for symbol 0
==================  ==========================================================

A positive LLR favours bit value 0. ``m_axis_tvalid`` can stay low between
beats of one burst only while the output is stalled and within 24 cycles
after the last edge that samples ``m_axis_tready`` low.

5. Status
=========

The status outputs are registered and change only on ``clk``, except that
reset sets them at once (``status_idle`` high, the others low).

======================  ======================================================
Output                  High when
======================  ======================================================
``status_idle``         no burst symbol is held anywhere in the block and the
                        output stream is empty. It falls at the edge after a
                        burst's first symbol is accepted, and rises at the
                        edge after the handshake of the last LLR in the block.
``status_cfg_error``    set by a configuration error, until cleared or reset
``status_len_error``    set by a burst length error, until cleared or reset
======================  ======================================================

6. Flow control
===============

6.1 Input
---------

``s_axis_tready`` is low during reset and until the first edge after its
release, which loads it high. It is also low while a memory test is
requested, from the end of the packet in progress (section 8). Otherwise
configuration beats are accepted at one per cycle. While a first symbol would
be held off, the first beat of a packet and the beat after it can each wait
one cycle.
Burst symbols after the first are accepted at one per cycle, except while
filler symbols of an early end are made. The first symbol of a burst is held
off (the block may take the first symbol and hold the second) until all of
the following hold:

1. The forward branch-metric unit holds the current centroid set, loaded after
   the last selection change and the last write into that set.
2. A bank is free, because the backward pass has read symbol 0 of the burst
   that last used it.
3. Earlier bursts leave at most N + 11 words for the backward pass to read
   and at most N + 20 LLRs to hand over, so that this burst meets its
   latency bound (section 6.3).
4. The last beat of a configuration packet has been written, which takes one
   cycle, and two for a centroid write. A first symbol right behind a
   configuration packet is therefore held for one cycle, two behind a
   centroid write, and one offered after a single idle cycle waits one cycle.

With bursts of one length, 16 or more idle cycles after each burst, at least
two idle cycles after each configuration packet, and the output always ready,
no burst is held off. This holds when a configuration packet that changes the
set or writes centroids of the current set ends at least 14 cycles (15 for a
centroid write into the current set) before the next burst's first symbol.
A later packet holds the first symbol until the set is loaded again, which
takes at most 16 cycles after the packet's last beat.

6.2 Output
----------

The block never drops or repeats an output beat. When ``m_axis_tready`` is low
the output stalls, and the backward pass stops after the beats that are
already in its pipeline. A long stall therefore also holds off the input by
rules 2 and 3.

6.3 Latency
-----------

With ``m_axis_tready`` high from the first symbol of a burst until its last
LLR, the last LLR (symbol 0) is handed over at most N + 24 cycles after the
handshake of the burst's last input beat. After an early end the block holds
``s_axis_tready`` low from the beat with ``s_axis_tlast`` until the last
filler symbol has been made (and through any hold-off of the burst that is
still pending). For an early end the count therefore starts at the first
rising edge after the ``s_axis_tlast`` handshake at which ``s_axis_tready`` is
high.

6.4 Resource conflicts
----------------------

Requests that meet on one resource are resolved as follows.

=====================================  =========================================
Conflict                               Outcome
=====================================  =========================================
centroid write and set load            the write goes first; a write into the
                                       set being loaded restarts the load
selection change while an earlier      the earlier burst keeps its centroids;
burst waits for its centroid copy      the new set is loaded after the copy
configuration while bursts are in      accepted bursts keep their captured
flight                                 CTRL and KNOWN values
both banks full                        first symbol held off until a bank is
                                       free
output stall                           backward pass stops; no beat is lost
memory test request during a packet    the packet is taken whole, then the
                                       input stays closed (section 8)
memory test request with LLRs still    the run waits until every LLR has been
to leave or a centroid load or write   handed over and the centroid store is
pending                                at rest
=====================================  =========================================

7. Reset
========

``rst_n`` low asserts reset at once, without a clock, on ``s_axis_tready``,
``m_axis_tvalid``, the status outputs, ``mbist_done`` and ``mbist_fail``, and
at the next rising edge of ``clk`` on the rest of the block, so ``clk`` must
run during reset. Reset is released on the third rising edge of ``clk`` after
``rst_n`` rises. The minimum reset pulse is 2 clock cycles. Reset clears every
burst in flight, the output stream, both banks, the status flags, and the CTRL
and KNOWN registers. It does not clear the centroid SRAM. During reset
``s_axis_tready`` and ``m_axis_tvalid`` are low, so no port takes or gives a
beat. Reset also ends a memory test run and clears ``mbist_done`` and
``mbist_fail``.

After reset the forward branch-metric unit loads set 0. A burst that is sent
before set 0 has been written gets undefined LLRs. A write into set 0 after
reset starts a new load, so a burst that follows such a write uses the
written centroids.

In ``test_mode`` the reset synchronizer is bypassed and ``rst_n`` drives the
reset of every register directly.

8. Memory test
==============

The memory test checks the block's seven SRAMs at speed (specification,
section 10.2). It is requested on ``mbist_start`` and reports on
``mbist_done`` and ``mbist_fail``, which are registered.

======================  ======================================================
Output                  High when
======================  ======================================================
``mbist_done``          a run has ended, until the edge after the one that
                        samples ``mbist_start`` low
``mbist_fail``          ``mbist_done`` is high and any SRAM failed
======================  ======================================================

8.1 Running the test
--------------------

A run from the chip takes the following steps.

1. Raise ``mbist_start`` and hold it high. The block takes the packet in
   progress whole and then holds ``s_axis_tready`` low, so later beats wait.
2. Wait for ``mbist_done``. The run starts once every accepted burst's LLRs
   have been handed over and no centroid load or write is pending, so
   ``m_axis_tready`` must let the output drain. The run takes 11,782 cycles
   (102.50 us at 115 MHz). In an idle block ``mbist_done`` rises 11,784
   cycles after the first edge that samples ``mbist_start`` high.
3. Read ``mbist_fail`` while ``mbist_done`` is high. 0 means that all seven
   SRAMs passed, and 1 that at least one failed. A scan unload of the fail
   flags names the failing SRAM (specification, section 10.2). The unload
   must come before the reset of step 5, which clears the flags.
4. Drop ``mbist_start``. ``mbist_done`` and ``mbist_fail`` fall at the edge
   after the one that samples it low, and the input reopens one cycle later.
5. Reset the block (section 7), then write CTRL, KNOWN and every centroid
   set in use before sending bursts. The contents of every SRAM are
   undefined after a run. ``mbist_start`` must be low when the reset ends,
   or a new run starts.

8.2 Other cases
---------------

The table gives the outcome when a run is cut short or its request changes.

======================================  ========================================
Case                                    Outcome
======================================  ========================================
``mbist_start`` sampled low before      The request is withdrawn, nothing is
the edge at which the run starts        tested and ``mbist_done`` stays low. The
                                        input reopens two cycles after the edge
                                        that samples ``mbist_start`` low.
``mbist_start`` falls during a run      The run completes, and ``mbist_done``
                                        and ``mbist_fail`` are high for one
                                        cycle.
reset during a run                      The run ends without a result. With
                                        ``mbist_start`` still high, a new run
                                        starts once the block is quiet after
                                        the reset.
======================================  ========================================
