.. ======================================================================
.. verification.rst  Verification plan of Mummichog-EQ
.. ======================================================================

================================
Mummichog-EQ verification plan
================================

1. Testbench
============

The block is tested at its ports by one self-checking testbench,
``mummichog_eq_tb``, which holds the top as ``dut`` and runs under Verilator
(``--binary --timing``). The expected results come from the reference model
in Python (``model/mummichog_eq_model.py``), which implements section 5 of the
Mummichog-EQ specification bit for bit at any BM_W from 6 to 8, and the
packet, register, status and reset rules of the Mummichog-EQ interface
document. The model describes what the ports show and has no notion of cycles.

A generator (``tests/cases/gen_cases.py``) drives the model with fixed seeds
and writes, for each run, a stimulus file and the expected output beats into
``tests/cases``. The stimulus file is a list of commands: input beats with the
flags that the model derived for them, idle cycles, output ready modes, waits,
armed resets and segment marks. The bench plays the commands, checks the ports
on every clock edge, and ends with ``BENCH PASS`` or ``BENCH FAIL``. It reads
no signal inside ``dut``, overrides no parameter and writes no file.

Samples come from a QPSK source through a three-tap ISI channel and a
saturating amplifier (Saleh AM/AM and AM/PM), with Gaussian noise. Each of the
four centroid sets holds the centroids learned from 20,000 training symbols
of its own channel, as the rounded mean of the shifted samples on each branch.
At the chosen noise levels about half of the LLRs of realistic bursts are
saturated and the rest carry soft information, with a hard-decision error rate
of about 5%. Adversarial bursts add saturated samples, random samples, flat
and extreme centroids and noise-free samples.

2. Checks
=========

The bench applies the checks below in every run. Timing windows are only as
tight as the Mummichog-EQ interface document promises, except the ready drop,
which the specification states exactly.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Check
     - Rule
     - Source
   * - Output beats
     - Every beat (``tdata``, ``tuser``, ``tlast``) equals the model's next
       beat, in order. No beat is missing at the end and none is extra.
     - interface, section 4
   * - Output handshake
     - A beat that is offered stays offered and unchanged until it is taken.
       With the output ready since the burst's first symbol, the beats of a
       burst follow without a gap.
     - interface, sections 1 and 4
   * - Latency
     - A burst that saw ``m_axis_tready`` high from its first symbol to its
       last LLR hands over that LLR at most N + 24 cycles after its last input
       beat (beat N-1 for a late end). For an early end the count starts at
       the first edge after the ``tlast`` handshake with ``s_axis_tready``
       high.
     - interface, section 6.3
   * - Reset
     - ``s_axis_tready`` and ``m_axis_tvalid`` are low at every edge with
       ``rst_n`` low and at the first two edges after it rises. In
       ``test_mode`` the synchronizer is bypassed, so only the first edge
       after the rise is checked.
     - interface, section 7
   * - Filler hold
     - After a ``tlast`` handshake that ends a burst early with F filler
       symbols, ``s_axis_tready`` is low at the next F edges.
     - interface, sections 2.2 and 6.3
   * - Error flags
     - ``status_cfg_error`` and ``status_len_error`` equal the model once its
       value has stood for 16 cycles. For an early end the 16 cycles start
       after the filler symbols.
     - interface, sections 3 and 5
   * - Idle flag
     - ``status_idle`` is low once a burst has been in the block for 16
       cycles, and high once the block has held no burst and the input has
       been quiet for 16 cycles.
     - interface, section 5
   * - Input stalls
     - Counted once the first burst has started. Where a run asserts it, no
       cycle has ``s_axis_tvalid`` high and ``s_axis_tready`` low.
     - interface, section 6.1
   * - Late selection
     - A burst whose set changes in the last guard cycles is held for at
       most 16 cycles in all.
     - interface, section 6.1
   * - Ready drop
     - A burst whose first symbol follows a packet that changes neither the
       set nor its centroids is held for at most one cycle.
     - specification, section 8.3

A reset cuts the stimulus where it stands. The beats given out before it are
compared with the model as a prefix of the run's expected stream, and the
stimulus continues at the segment that follows the reset, which the model
starts from the reset state. A reset can also change ``test_mode``, which
takes its new value as ``rst_n`` falls and keeps it until the next reset.
``scan_en`` and ``scan_in`` are always low. Centroid writes are never placed where a reset
can cut them, because the bench could not tell whether they reached the SRAM.

The run ends when every expected beat has been taken and 64 more cycles pass.
A watchdog fails the run after 5,000 cycles without progress or 400,000
cycles in all.

3. Runs
=======

The runs below are the plusargs entries of the bench. The output is always
ready unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - Content
     - Findings
   * - ``test=workload``
     - Six 512-symbol bursts with 16 guard cycles. A two-beat packet (address,
       CTRL) at the start of each guard changes the centroid set at every
       burst. No input stall is allowed. Prints ``input_stall_cycles`` and
       ``tail_latency_cycles``, and gives the activity for power.
     - R1, S2
   * - ``test=short_bursts``
     - Sustained bursts of N = 4 (24 bursts) and N = 8 (24 bursts), then
       N = 5, 6, 7 and 9, each with 16 guard cycles and a packet of address,
       CTRL and KNOWN that changes the set and the known symbols at every
       burst. No input stall is allowed.
     - R2, S2
   * - ``test=long_short``
     - 21 bursts from N = 4 to 512 in long-then-short order (512 then 32,
       512 then 4, 400 then 100, 511 then 5 and others) with 16 guard cycles.
       The latency of every burst is checked.
     - R3
   * - ``test=centroid_writes``
     - Set 0 written from the first cycle after reset, then bursts with the
       reset values of CTRL and KNOWN. Lane writes into the loaded set just
       before a burst, writes into other sets, repeated writes into a set
       while it loads, and a reset after which set 0 is used as kept in the
       SRAM and then rewritten.
     - R4
   * - ``test=config_changes``
     - CTRL, KNOWN and STATUS_CLEAR in one packet, every CTRL field and the
       known symbols changed between bursts with 0 to 40 idle cycles,
       reserved bits set, address-only packets and bursts back to back.
     - R5
   * - ``test=errors``
     - Address beats with ``tdata[15:10]`` set, unmapped addresses and
       lanes above 47, a lane write running past lane 47, CTRL with LEN_M1
       below 3, STATUS_CLEAR per bit with both flags set. Early ``tlast``
       (filler symbols) and late ``tlast`` (dropped beats, also with
       ``s_axis_tuser`` high). One-beat bursts sent while the input is open,
       each followed at once by another burst.
     - interface checks
   * - ``test=backpressure``
     - Bursts accepted while the output is stopped, with N, known symbols and
       set changed between them, long stalls with equal lengths, random
       ``m_axis_tready`` at 25% to 97%, input gaps inside bursts, and the
       output stopped and started over spans of cycles.
     - R5
   * - ``test=late_select``
     - 64-symbol bursts with 16 guard cycles. The set changes at the start of
       the guard (no hold-off allowed) or in its last cycles (hold-off of at
       most 16 cycles). A lane of the loaded set is rewritten in the last
       guard cycle, and a lane of a newly selected set is rewritten while it
       loads, with samples on which a stale first word changes the LLRs.
       Two selection changes 0 to 3 cycles apart, the second while the
       first set loads. KNOWN or unchanged CTRL packets that end just before
       the first symbol. Prints ``late_select_stall_cycles``.
     - R6
   * - ``test=copy_pending``
     - With the output stopped, burst A drains and burst B waits complete for
       its centroid copy. The set selection changes, B's set is rewritten, or
       both, and burst C waits for a bank. N = 8, 64, 100 and 300. Then bursts
       alternating sets under random backpressure with rewrites.
     - S1
   * - ``test=known_pinning``
     - Head and tail samples at full scale, so that every branch of a known
       symbol saturates, on realistic bursts and on bursts of saturated
       samples only. Noise-free paths that contradict the known symbols,
       chosen so that the LLRs depend on the 2*BMMAX load value. Flat
       centroids (every branch ties), extreme centroids with random samples,
       and noise-free samples.
     - S3
   * - ``test=reset_mid``
     - Resets of 2 to 4 cycles during burst input, during the backward pass,
       inside a configuration packet, during the filler of an early end,
       while late beats are dropped, with both banks full under backpressure
       and with both error flags set. Then resets with ``test_mode`` high
       and ``scan_en`` low, where ``rst_n`` drives every reset directly, at
       the start, during burst input and during the backward pass, and a
       reset back to functional mode. Each reset is followed by a
       configuration beat in the first cycle after it ends.
     - reset rules
   * - ``test=reset_random``
     - Nine segments of random traffic (random lengths, known symbols, error
       packets, early ends, input gaps and backpressure), each cut by a
       2-cycle reset at a random cycle and followed by a checked burst.
     - reset rules

The design review findings R7 (cell count) and R8 (SRAM hold) concern the
implementation and are covered by flow runs, not by the bench.

4. Case files
=============

The stimulus file holds one 64-bit command per line, and the expected file
one 40-bit beat per line. The fields of an input beat command are given below.

=========  =================================================================
Bits       Field
=========  =================================================================
63:60      command (0 for an input beat)
15:0       ``s_axis_tdata``
16         ``s_axis_tuser``
17         ``s_axis_tlast``
18         first symbol of a burst
19         last input beat of a burst, where the latency count starts
20         ``status_cfg_error`` after this beat
21         ``status_len_error`` after this beat
30:22      filler symbols that follow this beat
=========  =================================================================

An expected beat holds the LLR pair in bits 11:0, the symbol index in bits
20:12, ``tlast`` in bit 21 and the burst number in bits 39:24.

The expected files exist for BM_W = 6, 7 and 8. The bench's own ``BM_W``
selects the set and must be changed with the RTL's.

5. Limits
=========

The cases below are not covered by the bench.

- An error in the same cycle as a STATUS_CLEAR write cannot be made from the
  ports, because both come from different beats of one stream.
- An address-only packet to an unmapped address, and a packet whose address
  counts past 0x3FF, are not sent, because the interface document does not
  state their outcome.
- Bursts on a centroid set that was never written are not sent, because their
  LLRs are undefined.
- Scan shift is covered by the scan simulation of the flow, not by this
  bench.
- Some mutants of the sign-off draws change no port, and they stay
  survivors. The input register is always empty while filler symbols are
  made, so the filler term of the input hold is never used. The forward
  array never gets clear and load in one cycle, because symbol 1 of a burst
  is always followed by symbol 2. The go flag of the input register is
  reloaded at the first edge after a reset, before any beat can reach that
  register. The valid flags of both branch-metric registers are reloaded
  from cleared sources at the first edge of a reset, while the logic that
  they feed is still held in reset. Held high, the load strobe of the
  forward centroid registers only writes the last word read into itself
  again, because the SRAM keeps its read data between reads.
