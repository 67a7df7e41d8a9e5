Design review
=============

The plan was reviewed against the statement of work before design work began, by
reviewers who had no part in it, each working concrete cases through it. A second
review of the plan followed later, and a third reviewed the changes that the first
synthesis and placement brought (four taps per lane, the estimator's half-rate readout,
the later line report, the compare rule and the larger die). Each finding below held for
the plan, and the plan and the specification were changed as stated. The test column names the testbench run
(``+test=NAME``) or the flow run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At a line start the window still holds the previous line's last pixels, so
       outputs 0 and 1 mix two lines. After the line end no input arrives in the gap,
       so the last outputs and their SAD wait for the next line and miss both the
       16-cycle and the 40-cycle bounds.
     - high
     - Edge replication at the line start, two flush cycles repeating the last pixel,
       outputs only while x is at most N - 1. Budgets recounted at 14 and 29 cycles.
     - bench ``edges`` at steps 2.0, 1.333 and 1.0; model unit cases
   * - R2
     - At step 1.2 or 1.5 outputs 5 and 6 fall in one cycle, so a lane-masked
       read-modify-write touches profile words 2 and 3 at once, which a macro with one
       read and one write port cannot do. The same cycle put pixel 6 ahead of pixel 5
       on the bus.
     - high
     - Outputs are paired into whole words before the profile bank, at most one word
       per cycle. Output slots carry the outputs in index order.
     - bench ``profile`` at steps 1.2 and 1.5, with the slot order checked on every
       cycle of every run
   * - R3
     - At power-up the line bank holds X, so the first line's start phase and
       ``pix_out_valid`` go X. A core reset at accumulate line 7 restarts the count
       over a bank that already holds 7 lines, and 23 lines wrap the 16-bit sums.
     - high
     - A previous-line-valid bit per tap. The 32-line position restarts at the readout
       half, which clears the bank, and that readout is discarded. SRAM data reaches
       control only through a select.
     - four-state simulation after reset; bench ``core_reset`` in mid-traffic
   * - R4
     - A 2048-pixel line at step 1.0 gives 2048 outputs. The 9-bit lane address wraps
       at output 1024 and overwrites the line and the profile.
     - high
     - Outputs past column 1023 go to the bus only and set a sticky status bit.
     - bench ``overlength``
   * - R5
     - A one-cycle core event between two AXI edges is never seen by the AXI register,
       and an AXI strobe lasting two core cycles acts twice, so a write-1-to-clear can
       erase a bit set in its first cycle. Static timing passes both.
     - medium
     - Core events are sticky until cleared from the AXI side. AXI commands reach the
       core as one-cycle strobes qualified by the AXI clock's phase. Set wins over
       clear.
     - bench ``registers``, set and clear in one cycle at both AXI phases
   * - R6
     - SADs of 1000, 610, 200 give an offset of -20 pixels with the wrong sign, 1000,
       600, 200 divide by zero, and a flat line divides 0 by 0. A pitch peak at an edge
       bin can give a step below 1.0, which needs more than two outputs per cycle.
     - high
     - Divide only when S(0) is a strict minimum, otherwise half a column toward the
       lower side, or zero. Edge-bin or zero peaks hold the step. Every step is clamped
       to 1.0 to 2.0.
     - bench ``tracking``; model unit cases
   * - R7
     - Tap 2 loses a line start, its line counter stays one line behind for good, the
       loop sums different lines, and its profile bank meets the readout on one port.
     - high
     - The top keeps the line index and 32-line position and sends them with the start
       phase. Reports carry the index. The loop updates only on four usable reports of
       one index and otherwise holds, with a sticky error bit per tap.
     - bench ``protocol``
   * - R8
     - The partition's extra reset register is a plain flop, so full scan stitches it
       into a chain and the first 0 shifted through it clears the partition.
     - high
     - The partition's reset stage is a ``pmr_reset_sync`` instance with the test
       bypass, kept out of the chains.
     - scan shift simulation through every chain
   * - R9
     - Asynchronous reset assertion in one domain changes flops inside the other
       domain's timed paths, and can land in a coefficient write's hold window.
     - medium
     - Both clocks run during reset, and each reset is asserted and released
       synchronously in its own domain.
     - bench ``core_reset`` and ``axi_reset``, each in mid-traffic, with an access in
       the first cycle after it
   * - R10
     - Between the two coefficient banks 40 um halos leave 117 um of rows. Six
       multipliers per lane with their flops need 108% of that band.
     - high
     - Only capture registers sit at the coefficient pins. Multipliers and adder trees
       sit east of the banks in full-height rows, one register stage later.
     - placed utilization by region and placed timing at the slow corner
   * - R11
     - With 40 um halos the planned 2,600 by 435 um partition has 441,000 um2 of free
       rows, which puts 300,000 um2 of cells at 68%, not 52%.
     - high
     - The partition is budgeted with halos, at about 2,750 by 462 um in a die of about
       3,210 by 2,010 um, to be replaced by synthesized areas at RTL freeze.
     - utilization over free rows by the floorplan check
   * - R12
     - The top's column must be H/5 wide along its whole height, so its logic fills
       only 40 to 45% of it, not 58%.
     - medium
     - The top's cells are fenced in a region of their area divided by 0.58. The rest of
       the column carries the output gather and the clock trunk.
     - utilization over the fenced region by the floorplan check
   * - R13
     - The planned cell counts may be low for IHP, where one design took 1.4 times its
       sky130 count.
     - medium
     - None to the plan. The first synthesis counts the cells, and ``TAPS`` is set
       within 4 to 6 to come nearest the estimate.
     - cell count of the first synthesis run
   * - R14
     - The SRAM read times were quoted from the Liberty's lowest table entries, not from
       the datasheets.
     - medium
     - The datasheet figures (5.22, 6.42 and 6.62 ns) are used, and noted to grow with
       load.
     - port table; placed timing at the slow corner
   * - R15
     - With 2048-pixel lines at step 1.6 each tap gives 1280 columns but keeps 1024, so
       joining the profiles at 1024-column spacing puts a phase jump at every join.
       Four equal segments cancel at every bin that is not a multiple of 4, and a true
       pitch of 10 columns reads 10.039.
     - high
     - Each tap's columns enter the spectrum at their true column on the grid,
       M_t + j, from the tap offsets.
     - model unit case at step 1.6; bench ``profile``
   * - R16
     - The start phase has no rule for leaving its range. A drift of -0.1 pixel from
       phase 0 loads 3.9 and samples 4 pixels away, beyond the correlator's lags.
     - high
     - The phase is kept between 0 and one step by adding or subtracting a step, and the
       resulting column shift goes to the taps, which apply it to the previous-line and
       profile addresses.
     - bench ``tracking``, drift across the range both ways; model unit case
   * - R17
     - The SAD included columns that the previous line does not have, or that an older,
       longer line left in the bank, which biases the loop on every line.
     - high
     - Column n enters the sums only when columns n + d - 1 to n + d + 1 exist in the
       previous line, whose column count the tap keeps.
     - bench ``tracking`` with lines of different lengths; model unit case
   * - R18
     - After a step update the SAD compares lines taken at different steps, and the loop
       takes a false offset into its integrator.
     - high
     - The first line with a new step, or after the run bit rises, has compare clear.
       Its SAD is not usable, and the loop holds without an error bit.
     - bench ``tracking``; model unit case
   * - R19
     - Nothing defined when the top closes a line for which a tap sends no SAD. Waiting
       lets a later line's SAD complete an older set, and a repeated position adds a
       17th line to the profile.
     - high
     - Every tap reports every line end. The top closes a line on four reports or 8
       cycles after the first, and always advances. A late line accumulates no profile.
     - bench ``protocol``; model unit case
   * - R20
     - Tap 0 leads the other taps by 6 cycles and once takes a message one line early.
       Its report then always carries the older index, every close waits the full 8
       cycles, the next message reaches the taps 43 cycles after the others' last pair,
       tap 0 starts at 42 and takes the old message again, and the loop never updates
       again.
     - high
     - A line closes as soon as every tap has reported since the previous close,
       whatever the index; a report with another index still counts as missing.
     - bench ``tracking``, with tap 0 leading by 6 cycles and taking the run-set message
       a line early (fails on the former rule), and tap 2 lagging by 6
   * - R21
     - A late line reports the index it reused, which the top ignores, so the late
       flag, and the events it should raise, were lost by the wording of the rule.
     - medium
     - The late and overlength flags of every report raise their events whatever its
       index.
     - bench ``loop``, which reads ``PHASE_LATE`` after each late probe line
   * - R22
     - A second message sent between closes after a step change, or after an
       estimate's step update, could carry compare set, so a line compared with one
       taken at another step.
     - medium
     - Compare stays clear on every message from such a change up to and including the
       next close's, and a message between closes carries the index of the last one.
     - bench ``tracking`` (step and run changes); two messages before one close are not
       yet a case of their own
   * - R23
     - At the half-rate readout, 16 lines of 1024 pixels give exactly the 8192 cycles of
       the words, with nothing left for the estimate, if reads are taken only inside
       lines.
     - medium
     - A tap takes reads from a readout line's start to the next line's start, gap
       included; the bound is stated with the gap and the estimate (8,960 cycles
       against about 8,530).
     - bench ``profile`` and ``tracking`` with readout lines of 1024 pixels
   * - R24
     - The partition floorplan still derived its pin band from a 2,010 um die, while the
       die became 2,097.9 um high and the keep-out 419.6 um.
     - medium
     - The specification derives the block floorplan, and the partition's pin band is
       derived again for the die as built.
     - ``make top-check`` (keep-out clearance, pins below the keep-out)
   * - R25
     - The line-close rule said that reports arriving while no line is open never open
       one, which read literally closes no line.
     - low
     - The rule now says which report opens a line.
     - specification wording
   * - R26
     - The placed partition fills 57.95% of its free rows against the floorplan check's
       limit of 58%, 271 um2 short of a failure.
     - low
     - The partition is still sized for 52% of its free rows. The check's placed band is
       now 50% to 60%, with the reason in the script: the rows come out 1.4% smaller
       than the sizing assumes, and placement adds port, fanout and repair buffers
       (58.1% placed).
     - ``make tap-check``
   * - R27
     - Four partitions of 16,927 cells and a top of 26,789 come to about 94,500 cells,
       17% above the statement of work's 81,000, which the plan did not explain.
     - low
     - The specification states the totals and the cause, the top's own logic at twice
       its estimate.
     - synthesis run records of both levels
   * - R28
     - A ``STEP`` write that the core sees 14 cycles after a line closes was said to go
       out with the close's message. The top sends that message with the old step and
       offsets 19 cycles after the close, and the step 14 cycles later in a message of its
       own, so a line that starts 32 cycles after the close runs at the old step. The
       specification gave no step, compare bit, phase update or index for the close's
       message, nor a rule for the run bit.
     - medium
     - The close's message is built as if the change had not come, apart from the run
       bit, and the change follows with compare clear and the close's index. A line
       between the two messages takes the close's message. The interface document gives
       the windows in cycles from the close.
     - bench ``tracking``, ``STEP``, ``LINE_LENGTH``, ``RUN`` and AXI reset seen from 20
       cycles before to 20 after a close (fails on the former rule); model unit cases

Metal-only revision
-------------------

Version ``0x02`` (``STATUS`` bit 5, ``EVENT_PENDING``) is made on release 1.2's layout
by the metal and via masks alone. Its plan was reviewed against the RTL, the interface
document, the flow and the sign-off command's help, and each finding was checked in the
RTL or the run records before the change was made.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Routing the patch's nets again with a plain detailed route also moves neighbouring
       nets and the clock trunks. The top's worst hold endpoint (``s_axi_araddr[5]`` to
       ``u_axi_regs/transfer_addr[5]``, +0.054 ns at the fast corner) sits in the same
       area, and a spare group holds no delay cell.
     - high
     - Only the changed nets are routed. Every other net is held as special wiring in a
       scratch session, and the changed nets' wiring is spliced back. The patched top's
       sign-off configuration limits ``nets_rerouted`` to the patch's own 34 nets.
     - ``[frozen]`` figures and goal of ``pmr_top_v02``; hold at the fast corner in its
       sign-off run
   * - M2
     - The release run rebuilds release 1.2 and patches that rebuild. If the rebuild
       routes differently, the ``[frozen]`` check and a GDS comparison both pass, yet
       the new metal does not fit the base layers that were released.
     - high
     - Digests of release 1.2's GDS of each level, and of every base layer of each cell,
       are kept in the repository. The release run pins release 1.2's thread counts and
       CPU sets and stops before the patch when the rebuilt base differs.
     - ``make base-check`` in the release run; ``make base-check-fails``
   * - M3
     - ``PITCH_HOLD`` (bit 7) and an estimate's ``STEP_CLAMPED`` are raised together
       with ``PITCH_DONE`` (bit 9), so a case that raises one of them and expects bit 5
       to read 0 after one clear fails on a correct design.
     - medium
     - Those cases clear both bits in turn and expect 1, then 0. ``STEP_CLAMPED`` is also
       raised alone by a clamped ``STEP`` write, and ``PITCH_EN`` is cleared before a
       read that expects 0.
     - bench ``registers`` of the patched copy, one directed case per event bit
   * - M4
     - ``register_index`` is ``transfer_addr[6:2]``, so it also equals the ``STATUS``
       index for the coefficient words at ``0x8008`` and ``0xC008`` and for the unmapped
       ``0x0088``. A term ORed in at the D logic of ``s_axi_rdata[5]`` would set bit 5 of
       coefficient data and of SLVERR data while an event is pending.
     - high
     - The term enters the read multiplexer ahead of the error and coefficient choice,
       at the third input of ``u_axi_regs/_0956_``, and is gated by the ``STATUS``
       select ``u_axi_regs/_0345_``. The whole cone is counted against the nearest
       groups.
     - bench reads of ``0x8008``, ``0xC008`` and ``0x0088`` with an event held;
       ``equiv`` and ``rtl`` of ``pmr_top_v02``
   * - M5
     - The bench reads its vectors from ``tests/cases/``, which expect ``ID``
       ``0x504D5201`` and ``STATUS`` bit 5 at 0. The patched RTL would fail the register
       case, and bench, gate simulation, coverage and mutants with it.
     - high
     - ``make eco-src`` generates the vectors from the patched model into the patched
       copy, whose bench reads them.
     - function checks of ``pmr_top_v02``
   * - M6
     - The mutant draw need not land in the new bit's logic.
     - low
     - The patched top's configuration plants a fault that drops one event from the OR,
       which the bench must catch.
     - ``faults`` check of ``pmr_top_v02``
   * - M7
     - The version bits come from ties, and in shift mode ``scan_en`` is held, so those
       rows have no timed path.
     - low
     - The run record gives "no path" there, not a slack.
     - metal-only ECO run record
   * - M8
     - The release run grows by the patch stage, a third top sign-off and a second strict
       antenna run, about an hour on 3.6 hours.
     - low
     - Release 1.2's CPU and thread settings are pinned, and ``patience`` is set so that
       a time-out does not fail the one release run.
     - release run record

Release 1.4
-----------

Release 1.4 gives the core reset a second synchronizer pair, so that the register port
drops its readies before the core enters reset, sends a ``STEP`` write command from the
register port to the core, carries a partition's read half with its read, and clears
the line close's count of reports at every message. The changes were reviewed against
the RTL, the interface document and the specification by working cases through them
cycle by cycle and in simulations of the top: both AXI phases of the core reset against
reads, writes and coefficient accesses, ``STEP`` writes against ``EVENTS`` clears and
against each reset, messages meeting reports, the idle status and the scan paths through
the new pair. No case that breaks a rule was found. One interaction is recorded.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A configuration change's message that the top sends between the reports of one
       line (taps 0 to 2 before it, tap 3 after it) leaves the line to close on the
       8-cycle timer instead of at tap 3's report, up to 6 cycles later. Counted from the
       last tap's last pixel, the line loop can then take up to 42 cycles.
     - low
     - None. The close follows the close rule of the specification. Such a message is
       contention, and the line-loop limit holds without contention (specification,
       Cycle budgets).
     - not measured; the bench's loop figure (36 cycles) comes from lines without one
