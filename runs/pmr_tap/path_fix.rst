pmr_tap: the three deepest path groups
======================================

The first placement at ``TAPS`` 4 (``make tap-place tap-report``, 4 threads) met
timing only after the flow's setup repair. Before that repair it read WNS -3.320 ns with
260 failing endpoints at the slow corner, on ideal clocks, and after it the five worst
paths were still the deep ones that the placement record names:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Path
     - Gates
   * - +0.057
     - ``u_line/entry_count[1]`` to ``u_sad/sum_term1[19]``
     - 21
   * - +0.060
     - ``u_sad/sum_first`` to ``u_ctrl/trk_rpt_sad_plus[7]``
     - 26
   * - +0.065
     - ``u_sad/sum_first`` to ``u_ctrl/trk_rpt_sad_minus[6]``
     - 22
   * - +0.109
     - ``u_resample/u_input/valid_in`` to ``u_ctrl/_1974_``, x 705 to 2,595 um
     - 11
   * - +0.125
     - ``u_resample/u_input/valid_in`` to ``u_ctrl/_1975_``
     - 11

Cause and fix
-------------

The SAD took the previous-line window select, the difference, the absolute value and the
term sum in one cycle, and the three 24-bit sums left ``tap_sad`` straight from the
saturating adder into the report register. The line events left ``tap_input`` at the
west edge and were used in the same cycle by ``tap_ctrl`` at the east edge. The RTL now
registers the selected previous-line values in ``tap_line``, moves the saturation out of
the accumulation loop as a sticky overflow flag, registers the sums before they leave
``tap_sad``, and registers the line events once more at the east end, where ``tap_ctrl``
takes the line start one cycle later. The line report leaves the partition 16 cycles
after the line's last pair instead of 14, and the bench's line loop figure goes from 33
to 35 cycles.

Result
------

.. image:: path_fix.png

The placed partition after the fix, drawn by ``make tap-report``.

.. list-table::
   :header-rows: 1

   * - 
     - Before
     - After
   * - WNS / TNS at the slow corner (ns)
     - +0.057 / 0
     - +0.676 / 0
   * - WNS before the flow's setup repair (ns)
     - -3.320
     - no violation
   * - Synthesized cells / flops
     - 17,038 / 2,424
     - 16,927 / 2,491

The worst path left is the profile's forwarding adder in ``tap_profile``
(``add_forward`` to ``add_forward_data[15]``, 20 gates, +0.676 ns). The former groups
now stand at +3.06 ns (difference stage), +2.75 ns (line events) and +2.41 ns (report).
Clock tree and routing were not run.
