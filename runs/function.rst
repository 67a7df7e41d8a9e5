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

These survivors change nothing that the ports can show under legal inputs, by the
following reasoning, and are left as they are:

- ``credit`` and ``read_pending`` in ``tap_line`` without reset: both are set again at
  every line end, and only the first line after a core reset sees them, whose SAD is
  never usable since the reset clears the previous-line-valid bit.
- ``cfg_coef_req`` in ``pmr_cfg_bus`` without reset: for one more cycle the partitions
  see a read of word 0, and they enter their own reset two cycles later.
- ``run_q`` in ``track_loop`` without reset: it differs only in the two cycles after a
  reset, before the first message is built.
- the term ``!(pair_valid & line_accumulate)`` in the profile's readout enable:
  ``accumulate_pending`` already blocks the readout until three or more cycles after the
  last output has left the pairing stage.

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
