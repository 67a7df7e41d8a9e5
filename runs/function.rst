Function checks
===============

``make function`` runs the sign-off command's lock, design, bench, mutant and coverage
checks on ``pmr_top`` (``signoff run signoff/pmr_top.toml --only
lock,design,bench,mutants,coverage``). The
partition is tested where it stands, by the top's bench, and
``signoff run signoff/pmr_tap.toml --only lock,design,bench`` passes on it as well.

Bench
-----

The twelve runs (``workload``, ``loop``, ``core_reset``, ``axi_reset``, ``edges``,
``profile``, ``overlength``, ``registers``, ``tracking``, ``protocol``, ``readout_lead``,
``spacing``) pass on the RTL and take about 6 s of simulation together. The workload run prints:

::

    FIGURE pixels_in_per_cycle 8.000
    FIGURE pixel_latency_cycles 13
    FIGURE line_loop_cycles 36

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - First passing RTL, ``TAPS`` 6
     - ``TAPS`` 4
     - After the partition's path fix
     - Frozen RTL
   * - Pixels in per cycle
     - at least 8
     - 8.0
     - 8.0
     - 8.0
     - 8.0
   * - Pixel latency (cycles)
     - at most 16
     - 14
     - 13
     - 13
     - 13
   * - Line loop (cycles)
     - at most 40
     - 34
     - 33
     - 35
     - 36

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Bench
     - First draw (all modules)
     - Second draw (control)
   * - First passing bench
     - 23 of 30, 76.7% (at least 85%)
     - 15 of 20, 75% (at least 70%)
   * - With cases for the survivors
     - 27 of 30, 90%
     - 18 of 20, 90%

The first draw's survivors were answered with new cases: sample positions swept across
polyphase boundaries with tracking on, a large phase reduced by a smaller step, a core
reset swept across the report of a late line, reports staggered by a few cycles within
one close, a step written in the middle of a line, dim profiles whose estimate is not
held, and line starts three cycles after a line end in each record slot.

Survivors of the frozen RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant check was run again on both configurations, on the top and on the partition
(tested through the top's bench as ``pmr_tb.dut.u_tap0``). The top's draw keeps its five
survivors, and the partition's draw left seven. They are answered as follows.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Edit
     - Answer
     - Result
   * - partition, control 91
     - ``replaced_readout`` in ``tap_ctrl`` stuck at 0
     - ``readout_lead`` sections 4 to 6, the leading tap 5 cycles ahead, so that its
       early line starts in the cycle of the close message's arrival and takes the
       displaced, unused message of a readout line
     - caught, ``PITCH`` reads ``0x294B4`` against ``0x294B6``
   * - partition, control 111
     - ``!profile_busy`` stuck at 1 in ``cfg_idle`` of ``tap_ctrl``
     - ``spacing`` sections 4 and 5, ``STATUS`` read cycle by cycle across the end of an
       accumulating line with ``RUN`` cleared, at both AXI phases
     - caught, ``ALL_IDLE`` 2 cycles early
   * - partition, all 23
     - ``clear_zero`` in ``tap_profile`` stuck at 0
     - proof ``profile_clear_zero``
     - equal at the ports of ``tap_profile``, logic with no function in the block
   * - partition, all 28
     - bit 7 of ``add_addr`` stuck at 1 in the compare that drops a profile bank read
       (``read_addr == add_addr`` in ``bank_read``)
     - proof ``profile_forward_compare``
     - equal at the ports of ``tap_profile``, see below
   * - partition, all 7
     - ``sum`` in ``tap_sad`` without reset
     - none: only the first report after a core reset differs, which is never usable
     - miss, see below
   * - partition, all 18
     - bit 0 of ``entry_count`` stuck at 0 in the ``pop_entry`` term of ``tap_line``
     - none
     - miss, see below
   * - partition, control 100
     - ``flush_second`` of ``tap_input`` stuck at 0
     - proof ``tap_flush_second`` at the partition's ports, undecided (PDR 25 minutes,
       then k-induction over a register correspondence); the cycle that was left open is
       now traced
     - miss, see below
   * - top, all 11
     - ``credit`` in ``tap_line`` of ``u_tap1`` without reset
     - none: only the first line after a core reset differs, whose SAD is never usable
     - miss, see below
   * - top, all 19
     - ``cfg_coef_req`` in ``pmr_cfg_bus`` without reset
     - none: a read of coefficient word 0 in the cycle before the partitions' reset
     - miss, see below
   * - top, all 23
     - ``run_q`` in ``track_loop`` without reset
     - proof ``loop_run_reset``
     - equal at the ports of ``track_loop`` in functional mode, logic with no function there;
       the stale run bit shows only with ``test_mode`` raised
   * - top, control 101
     - ``read_pending`` in ``tap_line`` of ``u_tap0`` without reset
     - none: only the first line after a core reset differs, whose SAD is never usable
     - miss, see below
   * - top, control 104
     - ``!(pair_valid & line_accumulate)`` stuck at 1 in the profile's readout enable
     - proof ``profile_readout_term``
     - equal at the ports of ``tap_profile``, logic with no function in the block

With the two cases the partition's draws stand at 26 of 30 (86.7%) and 19 of 20 (95%),
against 26 of 30 and 17 of 20 before. The top's draws stand at 27 of 30 (90%) and 18 of
20 (90%), as before. The mutant check does not know of the proofs, so it still counts the
partition's 23 and 28 and the top's 23 and 104 as survivors.

The ``spacing`` check pins the frozen RTL's idle edge. A ``STATUS`` read issued 10 cycles
after the pixel drivers go idle (11 when the line starts with the AXI clock high) is the
first to find every tap idle, and the reads before it must find none. The mutant reports
idle 2 cycles early, while the profile still writes the line's last word.

Proofs
~~~~~~

``make formal`` proves each edit against the original module with Yosys and SymbiYosys
(PDR). The two designs run side by side on shared inputs from their reset. Clock gates
become flip-flop enables. Each SRAM macro is cut out and its read data become a shared
input, loaded into a register of each design on that design's own read, and the proof
requires equal writes, and one address whenever both designs read. A read of one design
alone therefore returns an arbitrary value. The assumptions come from the RTL around the
module:

- The tap never sees profile requests in two consecutive cycles. The estimator issues one
  at most every fourth cycle, which ``estimator_requests`` proves on ``pitch_est``, and
  the partition registers it once.
- The resampled stream is in index order. A line starts at column 0 with ``res_first``,
  every valid cycle continues at the column after the last one until ``res_last``, and
  slot 1 is never valid alone, as ``tap_order`` emits it.
- An accumulating output in the profile's pairing stage always finds
  ``accumulate_pending`` set, since the line's record is freed three cycles after the
  line's last output. ``tap_records`` proves this on the whole partition in functional
  mode (``test_mode`` and ``scan_en`` low), whatever its other inputs. With ``test_mode``
  free the property fails, in a trace that switches ``test_mode`` between two-pixel lines.

A copy of the first two assumptions as assertions was run through the twelve bench runs on
the RTL and never fired, and fired at once with the column rule off by one. Each proof
stands beside edits that it must reject under the same assumptions (requests allowed in
consecutive cycles, a refused read answered as taken, no forwarding between lines, the
readout term removed without the records' assumption, an estimator that may request in
every cycle, and an ``accumulate_pending`` held low), and the target fails unless each is
rejected with a trace. Entered as a proof that must hold, the refused-read edit fails.

``loop_run_reset`` works otherwise. A port miter of ``track_loop`` was still open after
20 minutes of PDR, since PDR must find for itself that the two loops agree in every other
register. The proof therefore states that agreement: every register of both loops is
made an output (``expose -dff``), and the miter asserts each pair equal, ``run_q`` only
once ``cfg_loaded`` is set and ``run_used`` only once ``started`` is set, together with
thirteen invariants of the original that keep everything which reads them after
``started`` (a message, ``first_sent``, the pending requests and the offset engine's
stages). The whole set is inductive, and k-induction of depth 3 (SymbiYosys with Yices)
proves it in about 2 minutes. Its only assumption is functional mode, ``test_mode`` low,
as in ``tap_records``, which the bench holds throughout. Both designs start from their
reset: reset registers start at their reset value, which ``reset_start`` makes invisible
anyway, and the register without reset starts free. The edit that it stands beside is
the same mutant with ``test_mode`` free, at the ports alone, which fails with the trace
described below.

Partition mutant 23 answers zero to a request that meets the clear of its word, which the
estimator never makes. The term of the top's mutant 104 repeats what
``accumulate_pending`` already holds. The compare of partition mutant 28 drops a bank read
of the word that the add stage writes in the same cycle, whose data the forwarded sum
replaces. With bit 7 forced the bank reads that word in the cycle of its write, and the
proof shows that the read's data are never used. The compare therefore serves the macros'
rule against a read and a write of one word in one cycle, which the ``bank_collision``
assertion checks, and no function at the ports.

Top mutant 23 was held the most likely gap in the bench. It is not one: the loop's ports
never show it in functional mode. Without reset, ``run_q`` loads ``cfg_run`` in the cycles
of the reset too, so it differs only before the first cycle out of reset (``cfg_loaded``
low), and ``run_used``, which takes ``run_q`` while ``started`` is low, differs only
before the second. Nothing reads them that early: the run bit enters a message only
through the message registers, whose clock gate opens for a message, and ``run_change``
needs ``first_sent``, and the first message comes many cycles later. With ``RUN`` set
through the core reset and cleared in the first cycle after it, the stale run bit does
reach the message output, but only when ``test_mode`` opens that clock gate in the second
cycle after the reset. That is the trace that the earlier proof at the loop's ports found
(``loop_run_reset_free`` keeps it as the edit that the same ports must show). The reset of
``run_q`` therefore serves no function in functional mode; it matters only for the scan
modes, which the bench does not run.

The misses, with the reason each is held unobservable:

- Partition mutant 7: the stale sums reach only the first report after a core reset, which
  is never usable since the reset clears the previous-line-valid bit (``previous_clean``),
  and the sums are cleared with that report (``sad_done``). The top takes sums only from
  closes with four usable reports. The partition's own report still differs, so a proof at
  ``tap_sad`` or ``pmr_tap`` cannot hold, and one through the top, with four partitions,
  was not attempted.
- Partition mutant 18: over the four taps, the bench's runs pop a window word with one
  word kept 43 times in ``edges``, 4 times in ``overlength`` and once in ``tracking``,
  always in a cycle that needs no window and with no bank read in flight. The argument
  that this holds for every input, not proven: the read-ahead reads a word in every cycle
  in which fewer than five words are kept or in flight, and the select stage drops at most
  one word a cycle, so one word kept at a drop needs the reads to have stopped, which they
  do only at word 512. The last window that a line needs ends at column C' - 1 of the
  previous line, at most 1023 (word 511), and the drop to word 511 comes only with a
  window that starts at column 1022, which no column needs; the flush at the line end
  clears the count. Mutant 18 keeps the dropped word only in that case.
- Partition mutant 100: with ``TAPS`` 4 (a lookahead of 2) the second flush cycle issues no
  output (``produce_first`` and ``produce_second`` are 0 there), so the mutant changes only
  registers that no output reads before the next line start: the phase loop's position and
  parity and the pixel window, all loaded again at that start, and the lane position of
  the cycle after it, which meets no valid slot. It also clears ``line_active`` a cycle
  early, a term of the lanes' clock enable and of ``busy``. That cycle is now traced: the
  first flush cycle always issues the line's last output with ``TAPS`` 4 (``skip_pair`` is
  0 for an even lookahead), so in the second one the slot register holds it and
  ``lane_active``, which is in both terms, is set. The lanes' registers then still differ
  between lines, where they carry no valid output, and the partition's output registers
  and the SAD, profile and line stages take data only with their valid bits. A proof at
  ``pmr_tap`` in functional mode (``tap_flush_second``) stays undecided. As a port miter
  PDR proved 15 of its 46 assertions in 25 minutes. It was then written as a register
  correspondence like ``loop_run_reset``, with the argument above as its conditions: the
  phase loop and window compared inside a line, the lane position a cycle later, each lane
  stage while a ghost taint bit (``resample_ghost.sv``, state of the original alone, no
  assumption) is clear, the SAD's and profile's data registers with their valid bits, and
  invariants that tie every valid stage to a clear taint. Its base case holds to depth 3.
  Induction at depth 1 gave counterexamples from unreachable states, each closed by an
  invariant (an illegal line state, a forward flag without its valid stage), and then ran
  past 10 minutes without an answer, as depth 3 did past 20. The case is kept in
  ``tests/formal/prove.py``, outside ``make formal``, beside ``tap_flush_first``
  (``flush_first`` stuck at 0, which carries the line's last output), which the same port
  miter rejects with a trace of 8 cycles. At ``tap_resample`` the equality
  cannot hold, since its data outputs carry the lanes' values without valid.
- Mutant 11 of the top: during a core reset the read-ahead runs (the read pointer and
  credit are at 0), so without reset ``credit`` is found at up to 5 after it with no word
  kept, and the first line after the reset gets wrong windows. ``credit`` is set again at
  every line end, and the flush clears the queue, so only that first line's SAD differs,
  and it is never usable.
- Mutant 101 of the top: ``read_pending`` of ``tap_line`` takes the read enable in every
  cycle, and the read enable is high during the reset, so without reset the queue of the
  first line after a core reset takes one word 0 too many. The queue is flushed at the end
  of that line, whose SAD is never usable. This was not proven.
- Mutant 19 of the top: the core reset reaches the configuration bus two cycles before the
  partitions' own synchronizer, and without reset ``cfg_coef_req`` holds a request issued
  in the cycle of that reset for one more cycle. The payload registers are already reset,
  so the partitions see a read of word 0 of lane 0 in the cycle before they enter their own
  reset. Its only trace is the coefficient bank's read data, which every later use reads
  again before taking it. The mutant check sets such mutants aside when its analysis of
  the macros' pins finishes, which it does not on the top. A proof needs the top with its
  partitions and was not attempted.

Round of the survivors' answers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The seven misses of the frozen RTL above (partition 7, 18 and 100, top 11, 19, 23 and
101) were taken up again at ``616211c``. Each mutant was run through the bench's twelve
runs by the sign-off command, and its edit was read from the report
(``build/signoff/*/report.json`` and ``mutants/mutants.csv``):

- ``signoff run signoff/pmr_top.toml --only bench,mutants -j 3`` at ``616211c``: bench 16
  of 16 items, mutants 27 of 30 (90%, 4 others proved equivalent, 2 set aside) and 18 of
  20 (90%), survivors 11, 19, 23, 101 and 104, in 488 s.
- ``signoff run signoff/pmr_tap.toml --only bench,mutants -j 3`` at ``616211c``: bench 15
  of 15 items, mutants 26 of 30 (86.7%, 2 set aside) and 19 of 20 (95%, 1 proved
  equivalent, 1 set aside), survivors 7, 18, 23, 28 and 100, in 285 s.

No bench case was added: none of the seven was found to show at the ports that the bench
sees, so there was no case for a mutant to fail. Top mutant 23 is answered by the proof
``loop_run_reset`` (under Proofs above); the other six stay misses for the reasons above.
For mutant 18 the window queue was probed in a scratch copy of the RTL through all twelve
runs: every pop with one word kept (43 in ``edges``, 4 in ``overlength``, 1 in
``tracking``) comes after the read pointer has reached word 512, with no window needed,
and the only pops with two words kept while reads go on (128, all in ``overlength``) fall
in the select stage's last cycle of a line, two cycles after its last output, whose queue
the flush clears.

With the proof in, at ``2df4800`` (bench, cases and RTL as at ``616211c``):

- ``signoff run signoff/pmr_top.toml --only lock,design,bench,mutants,coverage -j 3``:
  lock pass (against the locked limits), design 14 of 14, bench 16 of 16 items, coverage 3
  of 3, mutants 27 of 30 (90%) and 18 of 20 (90%) with the same survivors (11, 19, 23, 101,
  104), 766 s for the mutants.
- ``signoff run signoff/pmr_tap.toml --only bench,mutants -j 3``: bench 15 of 15 items,
  mutants 26 of 30 (86.7%) and 19 of 20 (95%) with the same survivors (7, 18, 23, 28,
  100).
- ``make formal``: PASS in 7 min 40 s, six proofs and seven rejected edits; again PASS
  (4 min 46 s) with the open partition case of the next commit in ``prove.py``.

The mutant check does not read the proofs, so top mutant 23 still counts as a survivor
there, as partition 23 and 28 and top 104 do.

What the bench does not show
----------------------------

- A status bit raised in the cycle of its clear cannot be pinned from the ports alone.
  The ``registers`` run sweeps the clear across the raise at both AXI phases and checks
  that no raise is lost, which a design where the clear wins would also pass.
- Same-address reads and writes at the two-port macros are checked by assertions in the
  ``pmr_mem`` wrappers and in ``tap_line``, ``tap_profile`` and ``tap_ctrl``, not by the
  bench, which sees only the ports.
- The four taps' lines start together in every run, with one bubble pattern, since the
  8-cycle close window needs the reports of one line within 8 cycles.
- SAD saturation at ``0xFFFFFF`` cannot be reached by legal lines (1,024 columns of
  4,095 at most), so it is not exercised.
- The checks in ``tap_line``, ``tap_profile``, ``tap_sad`` and ``tap_ctrl`` wait for the
  first reset, since gate simulation starts the registers at random values. A fault that
  shows only before the first reset is therefore not caught by them.

Frozen RTL
----------

The last changes came from the layout: the tracking loop's pick of the report pair is
registered before the lag sums (the top's worst path), which makes the line loop one
cycle longer, and the pitch estimator registers the high half of its adder's operands.
``make function``, now with coverage, passes on the frozen RTL: the bench's twelve runs,
coverage of 99.2% of lines and 98.4% of branches, and mutants at 90% in both draws, with
the survivors above (11, 19 and 23 in the first draw, 101 and 104 in the second).

Interface cases
---------------

Each case below was worked through the interface document against the RTL, cycle by
cycle. Where the document was silent, wrong or ambiguous it was changed, and a bench
section now pins the outcome. Sections are those of the run's ``section`` lines.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Stated in
     - Bench
   * - Write and read of one register in one AXI cycle
     - the read is served first and returns the old value
     - interface, Transfers
     - ``registers`` 2
   * - Read one AXI cycle after a write of that register
     - the write is served first and the read returns the written value (the document
       said "pending in the same cycle", and the bench's order check failed this legal
       order)
     - interface, Transfers
     - ``registers`` 7
   * - Write one AXI cycle after a read of that register
     - the read returns the old value
     - interface, Transfers
     - ``registers`` 7
   * - Register read in the cycle of a close's message
     - ``LINE`` before or after the message, never a mix (11 and 9 of 20 reads)
     - interface, Register map
     - ``registers`` 9
   * - ``EVENTS`` bit raised in the cycle of its clear
     - the bit stays set
     - interface, Events
     - ``registers`` 5, see above
   * - Coefficient access while ``RUN`` is set or a tap is in a line
     - SLVERR, no effect
     - interface, Coefficient access
     - ``registers`` 4
   * - Coefficient access at once after the write that clears ``RUN``, between lines
     - SLVERR, since a tap is idle only once the message with run clear has reached it
     - interface, Coefficient access
     - ``registers`` 8
   * - Coefficient write cut by a core or an AXI reset
     - written whole or not at all
     - interface, resets
     - ``core_reset`` 5, ``axi_reset`` 3
   * - Core reset with an AXI access in flight
     - SLVERR, no effect on the registers
     - interface, Reset of the core domain alone
     - ``core_reset`` 2
   * - ``RUN``, ``STEP`` or ``LINE_LENGTH`` change that meets a line close
     - the close's message keeps the old step, offsets and phase update and takes only
       the run bit, and the change follows with compare clear and the close's index
     - specification, Line messages; interface, Configuration
     - ``tracking`` 9 to 12
   * - AXI reset that meets a line close
     - as a write of each configuration register, the run bit carried when seen up to
       17 cycles after the close
     - interface, Reset of the AXI domain alone
     - ``tracking`` 13
   * - ``TRACK_EN`` or ``LOOP_GAIN`` change that meets a line close
     - acts on that close when seen up to 11 or 3 cycles after it (the document said
       every change acts through the next line message)
     - interface, Configuration
     - ``tracking`` 14 and 15
   * - ``LINE_LENGTH`` write after an estimate has ended, before its step is applied
     - the estimated step is dropped, ``PITCH`` and ``PITCH_DONE`` stay
     - interface, Requests that meet
     - ``profile`` 4
   * - Profile readout against accumulation
     - a read outside a readout line is refused and repeated, and the bank never reads
       and writes one word in one cycle
     - interface, Requests that meet
     - ``readout_lead``, ``spacing``, and the memory assertions
   * - Line message after its line started, report after its close
     - kept for the next line start, and ignored
     - specification, Line messages; interface, Requests that meet
     - ``loop``, ``protocol``, ``tracking`` 7

The bench's AXI commands start on AXI cycles, so changes are seen at even offsets from
the close only. The windows' odd edges (a step seen 17 cycles before the close, a run bit
seen 17 after) follow from the RTL and are not run. Neither is a step or line length
change in the last 2 cycles before a close that applies an estimated step, nor the
dropped estimate for a ``STEP`` write, which the line-level model reads as a discarded
readout.
