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
document. The model describes what the ports show and, apart from the length
of a memory test run, has no notion of cycles.

A generator (``tests/cases/gen_cases.py``) drives the model with fixed seeds
and writes, for each run, a stimulus file and the expected output beats into
``tests/cases``. The stimulus file is a list of commands: input beats with the
flags that the model derived for them, idle cycles, output ready modes, waits,
armed resets, segment marks, memory test requests, waits for the end of a
memory test and SRAM fault settings. The bench plays the commands, checks the
ports on every clock edge, and ends with ``BENCH PASS`` or ``BENCH FAIL``. It
reads no signal inside ``dut``, overrides no parameter and writes no file.

The seven SRAM macros are simulated by the testbench's own models
(``tb/eq_sram_models.sv``), which the sign-off configuration names for both
macro types. Each model wraps the kit's behavioral core model, injects the
faults of the memory test runs and checks the port rules of section 4.3. The
bench and the models exchange fault settings and counts through the package
``mbist_fault_pkg``.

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
tight as the Mummichog-EQ interface document promises, except the ready drop
and the length of a memory test run, which the specification states exactly.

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
     - ``s_axis_tready``, ``m_axis_tvalid``, ``mbist_done`` and
       ``mbist_fail`` are low at every edge with ``rst_n`` low.
       ``s_axis_tready`` and ``m_axis_tvalid`` are also low at the first three
       edges after it rises. In ``test_mode`` the synchronizer is bypassed,
       so only the first edge after the rise is checked.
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
     - A burst whose first symbol follows a CTRL or KNOWN packet that leaves
       the set alone is held for at most one cycle.
     - specification, section 8.3
   * - Input closed for a test
     - From the second edge after the one that first samples
       ``mbist_start`` high (edge P), ``s_axis_tready`` is low at every edge
       at which no packet is open, until ``mbist_start`` falls.
     - specification, section 10.3
   * - Run length
     - For a request into an idle block with no traffic, ``mbist_done``
       rises after edge P + 11,784. The bench prints the count as
       ``mbist_cycles``.
     - specification, section 10.5
   * - Test result
     - When ``mbist_done`` rises, ``mbist_fail`` is 1 if a fault is set in
       the SRAM models and 0 otherwise. Both hold while ``mbist_start``
       stays high, and both fall at the edge after the one that samples
       ``mbist_start`` low. ``mbist_fail`` is never high without
       ``mbist_done``, and ``mbist_done`` is never high without a run.
     - interface, section 8
   * - Traffic before a test
     - Every LLR of the bursts that the block accepted before the run has
       been handed over when ``mbist_done`` rises. The bursts sent after
       the reset and configuration that follow a run are compared as any
       others.
     - specification, sections 10.3 and 10.8
   * - Fault effect
     - A fault set in the SRAM models changes at least one access of its
       macro during the run.
     - testbench
   * - SRAM port rules
     - No model reports a violation of the rules of section 4.3.
     - specification, sections 10.1, 10.7 and 10.8

A reset cuts the stimulus where it stands. The beats given out before it are
compared with the model as a prefix of the run's expected stream, and the
stimulus continues at the segment that follows the reset, which the model
starts from the reset state. A reset can also change ``test_mode``, which
takes its new value as ``rst_n`` falls and keeps it until the next reset.
``scan_in`` is always low. ``scan_en`` is raised only in the ``mbist`` run,
for 6 to 24 cycles ahead of a reset, and falls one cycle after ``rst_n``
does. The checks pause while it is high, because a shift would change the
state of a netlist. Centroid writes are never placed where a reset can cut
them, because the bench could not tell whether they reached the SRAM.

The run ends when every expected beat has been taken and 64 more cycles
pass. At that point no memory test may be under way, and the SRAM models
must have counted no violation. A watchdog fails the run after 5,000 cycles
without progress (21,384 while a memory test request is open), or after
400,000 cycles plus 16,384 for each memory test run.

3. Runs
=======

The bench has twelve runs, the plusargs entries below in their order. Three
entries hold two cases each, to keep the bench within the twelve runs that
sign-off allows. Their second case, named in the table by ``then=NAME``,
starts once the first has passed, after a reset of four cycles and with the
checker cleared, as in a run of its own. The output is always ready unless
the table says otherwise.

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
   * - ``test=config_changes``
     - CTRL, KNOWN and STATUS_CLEAR in one packet, every CTRL field and the
       known symbols changed between bursts with 0 to 40 idle cycles,
       reserved bits set, address-only packets and bursts back to back.
     - R5
   * - ``then=centroid_writes``
     - Set 0 written from the first cycle after reset, then bursts with the
       reset values of CTRL and KNOWN. Lane writes into the loaded set just
       before a burst, writes into other sets, repeated writes into a set
       while it loads, and a reset after which set 0 is used as kept in the
       SRAM and then rewritten.
     - R4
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
   * - ``then=stall_latency``
     - A burst accepted with the output stopped, then a shorter one with the
       output ready from its first symbol (for N = 18 the first burst runs
       from N to N + 28 symbols; also 32 then 4, 40 and 120 behind longer
       ones, 512 then 500), the same with the output ready one or two edges
       late, stalls of 3 to 8 edges after the first LLRs of a long burst
       followed by bursts of 7 and 26, and a longer burst followed at once
       by a short one with the output always ready. A wait command holds the
       stimulus until a given number of output beats has been taken.
     - R3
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
   * - ``then=reset_random``
     - Nine segments of random traffic (random lengths, known symbols, error
       packets, early ends, input gaps and backpressure), each cut by a
       2-cycle reset at a random cycle and followed by a checked burst.
     - reset rules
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
   * - ``test=mbist``
     - Memory test requests in the first cycle after reset, in an idle
       block, straight after a centroid write, during a burst, during a
       configuration packet and under output backpressure. A request
       withdrawn before its run, ``mbist_start`` dropped during a run,
       resets during a run with the request held and with it dropped,
       ``scan_en`` pulses during a run, in an idle block, during a burst and
       during a set load, and resets at a write and at a read of a run,
       each followed by traffic and a run that must pass (section 4.1).
       After each run the block is reset and configured, and its bursts are
       compared with the model. Eleven runs complete.
     - M1, M2, M4
   * - ``test=mbist_faults``
     - 53 memory test runs in an idle block, clean first and last, with one
       SRAM fault in each of the 51 between them (section 4.2). Then a reset,
       the four sets written again and bursts of 40 and 512 symbols. Prints
       ``mbist_cycles``, and ``mbist_from_ns`` and ``mbist_to_ns``, the span
       of the first run's SRAM accesses, which gives the activity for the
       power of a memory test run.
     - M1

The design review findings R7 (cell count) and R8 (SRAM hold) concern the
implementation and are covered by flow runs, not by the bench. Findings M3
(the clock of the SRAMs' BIST ports) and M5 (the constraints of the memory
test ports) are covered in the same way.

4. Memory test
==============

The memory test is verified at the ports by the runs ``mbist`` and
``mbist_faults``, under the checks of section 2, and on a netlist by a
gate-level run that also unloads the fail flags by scan. The SRAM models
inject the faults and check the port rules of every macro.

4.1 Requests and resets
-----------------------

The ``mbist`` run makes the requests below in turn. After each run that
completes, the block is reset for two cycles, the four centroid sets are
written again, and bursts of 64 and 200 symbols (one of 512 after the run
cut by ``scan_en``) are compared with the model.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Request
     - Expected result
   * - In the first cycle after reset, while the centroid store loads set 0
     - The port rules hold while set 0 loads, and the run passes.
   * - In an idle block, with ``mbist_start`` held for 40 cycles after
       ``mbist_done``
     - ``mbist_done`` after edge P + 11,784, held with ``mbist_fail`` low
       until ``mbist_start`` falls.
   * - Straight after a write into the selected centroid set, which starts
       a reload
     - The port rules hold during the reload, and the run passes.
   * - After 120 symbols of a 300-symbol burst
     - The burst is taken whole and its LLRs leave bit-exact before the run.
   * - After the address beat of a 49-beat packet that writes a centroid set
     - The packet is taken whole before the run.
   * - With the output stopped and both banks full (two 128-symbol bursts),
       the output started 400 cycles later
     - The run waits until every LLR has left.
   * - With the output stopped, ``mbist_start`` dropped 150 cycles after it
       is first sampled
     - No run and no ``mbist_done``. The input reopens and the next burst
       passes.
   * - ``mbist_start`` dropped 3,000 cycles into a run
     - The run completes at edge P + 11,784, and ``mbist_done`` is high for
       one cycle.
   * - A 3-cycle reset 5,000 cycles after the request, with ``mbist_start``
       held
     - A new run starts after the reset and passes.
   * - ``mbist_start`` dropped 2,000 cycles into a run, then a 2-cycle reset
       4,000 cycles after the request
     - No run follows. The sets are written and a burst passes.
   * - ``scan_en`` high for 24 cycles from 3,530 cycles after the request,
       while element 3 reaches words 40 to 28, then a reset, with
       ``mbist_start`` held
     - No port of an SRAM is accessed in the shift. A new run starts after
       the reset and passes.
   * - No request. ``scan_en`` high for 8 cycles in an idle block, then a
       reset
     - No port is accessed, and a burst on a set written before the shift
       passes without the set being written again.
   * - No request. ``scan_en`` high for 6 cycles after 60 symbols of a
       200-symbol burst, then a reset
     - No port is accessed, and the next burst passes.
   * - No request. ``scan_en`` high for 8 cycles from the last beat of a
       CTRL write that selects a new set, while the store loads it, then a
       reset
     - No port is accessed. The set selection is written again, and a
       burst passes.
   * - Twice: ``mbist_start`` dropped 2,000 cycles into a run, then a
       2-cycle reset 4,492 cycles after the request (the collars hold a
       write of word 60 in element 4) and 4,493 cycles after it (a read of
       word 59), both words taken by the centroid macro too. The sets are
       written, two 128-symbol bursts read both banks, and a new request
       follows
     - The run after the reset passes: no collar compares the read that the
       reset cut off, whose read data the bursts (at the six bank macros)
       and the set loads (at the centroid macro) have replaced.

Eleven of these requests end with ``mbist_done``, which the run counts. The
run length is checked for the two requests made into an idle block (the
second and the eighth). It is not checked for a run that starts again after
a reset, because its start depends on the load of set 0.

4.2 Faults
----------

The SRAM models inject one fault at a time, as the fault command of the case
sets it, by changing the inputs and the read data of the kit's core model.
The design is not changed. Each model finds its macro from its instance path
(``%m``), which holds the macro's name in the RTL and in a flat netlist. The
table gives the seven classes that are placed on each of the seven macros.

.. list-table::
   :header-rows: 1
   :widths: 18 47 35

   * - Class
     - Fault
     - Place
   * - stuck-at 0
     - One cell reads 0 and keeps 0 on every write.
     - word 0
   * - stuck-at 1
     - One cell reads 1 and keeps 1 on every write.
     - the last word (511, or 63 on the centroid macro)
   * - transition
     - A write that would raise the cell (a0, a2, b1 and the centroid macro)
       or lower it (a1, b0, b2) leaves it unchanged.
     - a random word
   * - address decoder
     - Two addresses one address bit apart reach the same word, so the
       second address is an alias of the first.
     - address bit m on macro m (a0 = 0 to b2 = 5), bit 0 on the centroid
       macro
   * - coupling
     - A write that raises bit i of the word also sets bit i+1.
     - a random word
   * - ignored mask bit
     - Bit j is written on every write, also where the write mask leaves
       it.
     - every word
   * - unused bit
     - One cell is stuck at 0 or 1.
     - bit 63 on a0, a1, a2, b0 and b1, bit 44 on b2, bit 26 of word 61 on
       the centroid macro

The five classes tied to one bit (stuck-at 0 and 1, transition, coupling and
mask) are placed in compare groups m to m+4 of macro m, counted modulo 8.
Among the faults that reach a single group, those of the six banks cover all
eight groups of the 512x64 collar design. Two more stuck-at 1 cells on the
centroid macro (word 44, bit 35 and word 45, bit 42) complete groups 4 and 5
of the 64x64 collar, which gives 51 faults in all.

The generator runs the March sequence of the reference model on its own copy
of each fault, from three starting contents (all zeros, all ones and a mixed
word). It stops if a fault is not detected from any of them, or if a compare
group has no fault that reaches it alone. With ``--stats`` it lists the
faults with the groups that each one reaches.

The bench expects ``mbist_fail`` high after each fault run and low after the
two clean runs. The runs follow one another without a reset, so the clean
run after the last fault also checks that the flags are cleared at the start
of a run.

4.3 Port rules
--------------

Each SRAM model checks the rules below at every edge of its clock. A
violation raises ``$error``, which fails the run, and is counted, and a run
that ends with a count above zero fails as well. The rules are checked in
all twelve runs, because the models stand for the macros in each of them,
and in the gate-level run. ``rst_n`` and ``scan_en`` are taken at the
block's ports.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Rule
     - Condition
     - Source
   * - Reset
     - The functional ``A_MEN`` is low while ``rst_n`` is low.
     - specification, section 10.8
   * - BIST enable
     - Outside reset, ``A_BIST_EN`` changes only where ``A_MEN`` and
       ``A_BIST_MEN`` are both low at the edge before the change and at the
       edge after it.
     - specification, section 10.7
   * - Scan shift
     - ``A_MEN`` and ``A_BIST_MEN`` are low at every edge while ``scan_en``
       is high.
     - specification, section 10.1

4.4 Gate-level run
------------------

``make mbist-netlist`` runs the memory test on the final netlist in Icarus,
with the kit's cell models and the SRAM models of the bench. The flop
outputs of a run-time copy of the cell models are delayed by 1 ns. The test
makes eight runs, a clean one and one for each of the faults numbered 0, 8,
16, 24, 32, 40 and 48 of the ``mbist_faults`` case, which put a different
class on each macro. Each run resets the block and requests a test in an
idle block. It checks that ``mbist_done`` rises 11,784 edges after the
request and is never unknown, that ``mbist_fail`` is as expected, that the
fault changed an access and that no port rule was broken. It then sets
``test_mode`` and ``scan_en`` and unloads the scan chains, reading each fail
flag at the chain and position that the flow's chain list gives. The flag of
the faulty macro must be set and every other flag clear, and no flag may be
set in the clean run. This is the only test that shows which collar found a
fault.

The test ran in ``make signoff`` on the final netlists of runs r25 and r26
(r26 after ``make eco-final``), with the cases of this plan. It was first
run with ``flow/netlist_sim.sh mbist``, the command behind the make
target, on the netlist of this RTL after the first global placement step,
with the scan chains stitched (flow stage 3_1), when the centroid macro's
unused-bit fault still sat in word 57. On all three netlists every run
gave the result in the table.

=======  ==================================================  ================
Run      Fault                                               Flag set
=======  ==================================================  ================
clean    none                                                none
0        stuck-at 0 on a0, word 0, bit 0                     a0
8        stuck-at 1 on a1, word 511, bit 17                  a1
16       transition on a2, word 262, bit 34                  a2
24       coupling on b0, word 296, bit 51                    b0
32       mask bit 4 on b1                                    b1
40       decoder on b2, word 78 reaches word 110             b2
48       unused bit on the centroid macro, word 61, bit 26   centroid macro
=======  ==================================================  ================

Each run printed ``MBIST PASS`` with ``mbist_done`` 11,784 edges after the
request. A copy of the placed netlist was then made with the data input of
``u_buf.u_bank_a2.fail_q`` tied low
(``tests/cases/netlist_sim_bad/flag_stuck.sh``). On it run 16 failed with
``mbist_fail`` 0 and the a2 flag clear, and the test ended with
``MBIST FAIL``. The same case is the sign-off fault
``mbist_flag_stuck`` on the final netlist.

4.5 Weaknesses
--------------

- The bench sees only ``mbist_fail``, the OR of the seven flags. A fault
  that set the flag of another macro would pass both runs. Which flag is set
  is checked only in the gate-level run, for 7 of the 51 faults, each in an
  idle block.
- At ``BM_W`` = 6 a bank word uses bits 0 to 155, so every bit of a0, a1, b0
  and b1 is used by the function. Their unused-bit faults (bit 63) are
  therefore further stuck cells in used bits. Only a2 (bit 63) and b2 (bit
  44) carry a fault in a bit that the function never reads.
- The centroid macro's unused-bit fault sits in word 61, one of the 16
  words that no set uses (12 to 15, 28 to 31, 44 to 47 and 60 to 63). An
  earlier version of the cases put it in word 57, word 9 of set 3.
- The faults are static faults of one cell or one pair of cells, one at a
  time. Read disturbance, retention, faults of more cells and timing faults
  of the macros are not modelled. The generator's copy of each fault is
  checked against the models only through the runs that pass.
- The ``scan_en`` pulse in a run falls in element 3 near words 40 to 28,
  which both macro sizes take, and a fourth pulse meets the load of a newly
  selected centroid set. An earlier version of the cases put the pulse in a
  run near word 290 and had no pulse during a load, and with the
  ``scan_en`` gates of both enables of the 64x64 wrapper removed all twelve
  runs passed. With the present cases the ``mbist`` run fails with either
  gate removed (section 5).
- The RTL has no scan chains, so ``scan_en`` in the bench gates clocks and
  enables but shifts nothing. Each ``scan_en`` pulse is followed by a reset.
  The chains are shifted only in the gate-level runs and in the scan shift
  simulation of the flow.
- No run uses delays from the layout. The memory test at 115 MHz rests on
  static timing in the ``func`` mode.
- A collar register that keeps its value through a reset shows only where
  the stale value reaches ``mbist_fail`` or a macro. For ``access_q`` that
  needs a reset that cuts a read of a run and a read of that macro before
  the next run, which the two resets at the end of the ``mbist`` run
  provide for all seven macros (section 4.1). With the reset of ``compare_q`` or of ``fail_q`` removed
  from either collar, every bench run passes (seen on copies of the design
  with the present cases, sign-off's bench check). No port of the RTL
  shows either: the reset clears ``hold_q`` and ``read_q``, the first edge
  of the collar's clock after the reset (a run's or a ``scan_en`` pulse's)
  loads ``compare_q`` from ``read_q`` and ``fail_q`` from ``hold_q`` and
  so clears both, and ``mbist_fail`` takes the flags only at the end of a
  run. The stale values could be seen only in a scan unload between the
  reset and that edge; the RTL ties ``scan_out`` low and has no chains, and
  the gate-level runs simulate the netlist of the design as it is.
- RTL simulation cannot show an SRAM input that changes between clock edges
  when ``rst_n`` falls. That rests on ``make sram-reset``, which follows the
  netlist's paths from ``rst_n`` through clear and set arcs to every macro
  input. That a reset keeps every centroid word but a write in flight
  (interface, section 3.4) is simulated only without timing.

5. Checks seen to fail
======================

The checks added for the memory test and for the chained runs were seen to
fail on copies of the committed design and cases, each with one change. The
bench runs were made with sign-off's bench check (``--only bench``), and the
gate-level case as in section 4.4. The table gives each change and the runs
that failed.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Change
     - Failed runs
     - First error
   * - ``A_BIST_MEN`` of the 512x64 wrapper not gated by ``scan_en``
     - ``mbist``
     - port active in scan shift (``u_bank_a2``)
   * - Functional ``A_MEN`` of the 512x64 wrapper not gated by ``scan_en``
     - ``mbist``
     - port active in scan shift (``u_bank_b0``)
   * - Functional ``A_MEN`` of the 64x64 wrapper high in reset
     - all twelve
     - functional ``A_MEN`` not low while ``rst_n`` is low
   * - BIST access started by the sequencer together with ``A_BIST_EN``
     - ``mbist``, ``mbist_faults``
     - ``A_BIST_EN`` changed with a port active (``u_cstore``)
   * - ``s_axis_tready`` not closed for a request
     - ``mbist``, ``mbist_faults``
     - ``s_axis_tready`` high between a packet boundary and the end of a
       request
   * - Fail flag of the 64x64 collar blind to compare groups 5 to 7
     - ``mbist_faults``
     - ``mbist_fail`` 0 at the end of memory test 44 (stuck-at 0 in bit
       52), 15 errors
   * - First expected beat of ``centroid_writes`` changed
     - ``config_changes`` then ``centroid_writes``
     - output beat 0 of ``centroid_writes`` differs from the model
   * - Functional ``A_MEN`` of the 64x64 wrapper not gated by ``scan_en``
     - ``mbist``
     - port active in scan shift (``u_cstore``)
   * - ``A_BIST_MEN`` of the 64x64 wrapper not gated by ``scan_en``
     - ``mbist``
     - port active in scan shift (``u_cstore``)
   * - Data input of ``u_buf.u_bank_a2.fail_q`` tied low in the netlist
     - gate-level run 16
     - ``mbist_fail`` 0 and the a2 flag clear
   * - RTL before hold-off rule 3 counted the LLRs still to hand over
     - ``backpressure`` then ``stall_latency``
     - burst 1 of 18 symbols, last LLR 50 cycles after its input ended,
       bound 42 (26 bursts over the bound)
   * - Rule 3 with the LLR limit alone, at N + 20
     - ``backpressure`` then ``stall_latency``
     - a burst of 18 right behind one of 38, last LLR at N + 29
   * - Rule 3 with the LLR limit at N + 21 (directed stall runs alone)
     - ``stall_latency``
     - a burst of 18 behind a stalled one of 46, last LLR at N + 25
   * - Reset of ``access_q`` removed from the 512x64 collar, in all six
       instances and in each one alone
     - ``mbist``
     - ``mbist_fail`` 1 at the end of memory test 11 (the run after the
       reset at a read), expected 0
   * - Reset of ``access_q`` removed from the 64x64 collar
     - ``mbist``
     - ``mbist_fail`` 1 at the end of memory test 11, expected 0

The two 64x64 rows were first seen to pass every run, with the scan pulse
in a run near word 290 and none during a set load. The cases were then
changed as section 4.5 gives.

6. Case files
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

Commands 9 to 11 drive the memory test. Their fields are given below.

=========  =======  ==========================================================
Command    Bits     Field
=========  =======  ==========================================================
9          31:0     events before ``mbist_start`` rises
9          33:32    event kind (0 cycles, 1 input beats, 2 output beats)
9          34       the run length is checked
9          35       expected ``mbist_fail``
9          43:36    cycles that ``mbist_start`` stays high after
                    ``mbist_done``
9          57:44    edges from the first sample of ``mbist_start`` high to
                    the first sample low, 0 where it is held
9          58       the run completes although ``mbist_start`` is dropped
10         31:0     output beats taken when ``mbist_done`` rises
10         59:32    run length from edge P (11,784)
11         8:0      faulty word
11         17:9     second word of a decoder fault
11         23:18    faulty bit
11         27:24    fault kind of the SRAM models
11         31:28    fault class
11         35:32    macro, 0 to 5 for a0 to b2, 6 for the centroid macro and
                    15 for no fault
=========  =======  ==========================================================

The expected files exist for BM_W = 6, 7 and 8. The bench's own ``BM_W``
selects the set and must be changed with the RTL's.

7. Coverage and mutants
=======================

The figures below are from sign-off's function checks on commit c582fbc,
run with the command below. All five checks passed. The bench of the later
commit c52bfd1 differs only in the prints of the power window (section 3).

::

   signoff run signoff/mummichog_eq.toml --only lock,design,bench,coverage,mutants -j 4

======================  =======================  ============================
Figure                  Result                   Bar or target
======================  =======================  ============================
bench runs              12 of 12 pass            all
line coverage           100% (591 of 591)        90%
branch coverage         100% (244 of 244)        90%
mutants, all            93.3% (28 of 30 caught)  85%
mutants, control        95% (19 of 20 caught)    70%
``bench_mbist_cycles``  11,784                   specification, section 10.5
======================  =======================  ============================

Coverage leaves out 13 points in constant functions and in code that
constants switch off. One more mutant of the draw over all modules was
proved equivalent and replaced. One control mutant counts as caught because
its run hung. Twelve mutants fall in the sequencer and the collars, and all
were caught, eight first by ``mbist`` and four by ``short_bursts``. The
table gives the three survivors and why no run fails with them.

.. list-table::
   :header-rows: 1
   :widths: 8 24 30 38

   * - No.
     - Place
     - Change
     - Why no run fails
   * - 13
     - ``eq_acs_array.sv``, line 98
     - ``!clear`` stuck at 1 in the load value of state 0 of ``u_acs_fwd``
     - The forward array never gets clear and load in one cycle, because
       symbol 1 of a burst is always followed by symbol 2.
   * - 28
     - ``mummichog_eq.sv``, line 171
     - ``fill_q`` stuck at 0 in the input hold
     - The input register is always empty while filler symbols are made, so
       the filler term of the input hold is never used.
   * - 90
     - ``eq_bmu.sv``, line 174
     - ``u_bmu_fwd.bm_valid_q`` not reset
     - The flag is reloaded from cleared sources at the first edge of a
       reset, while the logic that it feeds is still held in reset.

Two further draws were run on commit c52bfd1 with ``--only mutants`` and
``--seed 2`` and ``--seed 3``. The table gives their results.

=====  ==============  ==============  ===================
Seed   All             Control         Survivors
=====  ==============  ==============  ===================
2      30 of 30        18 of 20        101, 113
3      30 of 30        17 of 20        97, 100, 105
=====  ==============  ==============  ===================

The survivors of these draws are as follows.

- Seed 2, 101 (``mummichog_eq.sv``, line 309, ``go_q`` not reset). The go
  flag of the input register is reloaded at the first edge after a reset,
  before any beat can reach that register.
- Seed 2, 113 (``eq_bmu.sv``, line 174, ``u_bmu_bwd.bm_valid_q`` not reset),
  as mutant 90 above.
- Seed 3, 97 (``eq_bmu.sv``, line 86, the load strobe held high in the
  enable of word 10 of ``u_bmu_fwd``). Held high, the load strobe only
  writes the last word read into itself again, because the SRAM keeps its
  read data between reads.
- Seed 3, 100 (``eq_mbist.sv``, line 142, the match of the wait state
  inverted in the logic of ``hold_q``). The sequencer's hold register is
  then set one edge early (in an idle block) or one edge late (after
  traffic) at the start of a run, and set again after the run while
  ``mbist_start`` stays high. The collars sample it only during a run or
  while ``scan_en`` is high. The functional ports are idle at the start of
  a run in either case, and every ``scan_en`` pulse of the bench is
  followed by a reset, so no run sees the change. A test would need
  ``scan_en`` raised after such a run and functional traffic after it with
  no reset in between.
- Seed 3, 105 (``eq_centroid_store.sv``, line 74, the set compare of
  ``write_hit`` stuck at 1). A write into any set then also reloads the held
  set, which brings back the same words. The extra reload stays within the
  hold-off bounds that the bench checks. This survivor is open for a better
  test.

In the seed 2 draw, two control mutants were set aside by sign-off's rule
for scan mode and idle pins. One of them removes the ``scan_en`` gate of
``A_BIST_MEN`` on the 64x64 macro, which the cases of that draw did not
catch. The present cases catch it (section 5).

8. Limits
=========

The cases below are not covered by the bench.

- An error in the same cycle as a STATUS_CLEAR write cannot be made from the
  ports, because both come from different beats of one stream.
- An address-only packet to an unmapped address is not sent, because the
  interface document does not state its outcome.
- A packet whose address counts past 0x3FF is not sent. It wraps to 0x000
  and writes CTRL, KNOWN and STATUS_CLEAR (interface, section 2.3).
- Bursts on a centroid set that was never written are not sent, because their
  LLRs are undefined.
- Scan shift through the chains is covered by the scan simulation of the
  flow and by the unload of the gate-level memory test, not by this bench.
- The memory test's own limits are listed in section 4.5, and the mutants
  that no run catches in section 7.
