Clock report and flat timing
============================

Two of the project's own checks failed on the layouts of commit ``00b1425``, and both
failures came from the checks' references, not from the layout.

Clock report
------------

The report holds the top's own registers to 0.5 ns of their mean clock arrival. Useful
skew delays ten gated trees of the tracking loop and the pitch estimator by up to
0.72 ns, so the report read 0.726 ns at slow and failed. A wider window would also hide
an unbalanced tree.

The tree stage now writes each tree that it delays on purpose, with the stages it added
and their intended delay, to ``tree_offsets.tsv`` beside its database (``build/top_cts``
and ``build/top_route``). The report (scripts/clock_report.tcl) reads both files,
checks that the listed stages are exactly the chain ahead of the gate's clock pin,
measures their delay at each corner as the arrival at the gate's clock pin less the
arrival at the first stage, and subtracts it from every register below the gate. The
remaining arrivals are held to the window as before. A listed tree whose offset passes
1.0 ns, the bound that the specification now gives, fails the report, and so does a
missing or unreadable list. The flow caps each tree at nine tenths of the bound.

On the layouts of ``00b1425``, with the list rebuilt from the stage names
(scripts/tree_offsets.tcl, 10 trees and 30 stages, as the stage's log gives them):

.. list-table::
   :header-rows: 1

   * - Own registers, ``clk``
     - Without offsets
     - With the 10 listed trees
   * - slow: range, mean, farthest from the mean (ns)
     - 3.236 to 4.147, 3.421, 0.726 (FAIL)
     - 3.236 to 3.617, 3.372, 0.245
   * - fast
     - 1.356 to 1.743, 1.435, 0.307
     - 1.356 to 1.515, 1.415, 0.101

The measured offsets were 0.128 to 0.759 ns at slow and 0.054 to 0.318 ns at fast,
against 0.120 to 0.720 ns listed. The report was seen to fail with one tree,
``u_track_loop/g_engine_gate[1]``, left out of the list:

::

    pmr_top  own  clk  slow  3485  3.236  4.147  3.380  0.911  3.253  3.505  0.766  0.5  FAIL

It also failed with a listed delay raised to 1.080 ns, with another gate's stage in a
tree's list, with the file missing, and with no list given.

Flat timing
-----------

Flat timing had taken the port budgets from the mean clock arrival of every register,
the partitions' included (1.543 ns at fast), where sign-off takes the mean of the top's
own registers (1.435 ns). Hold at the pixel outputs then read -0.021 ns flat and
+0.036 ns at sign-off. The specification now states the reference once: every port
budget of a level counts from the mean clock arrival of that level's own registers.
While the SDC is read, scripts/flat_load.tcl hands the SDC's mean-arrival helper only
the registers outside the partitions, and the reference pins then match sign-off's.

.. list-table::
   :header-rows: 1

   * - ``make flat-sta`` on the layouts of ``00b1425``
     - Before
     - After
   * - func, slow: setup, hold (ns)
     - -0.153, +0.107
     - -0.153, +0.107 (the top's setup miss)
   * - func, fast: hold (ns)
     - -0.021 (FAIL)
     - +0.036
   * - shift, slow and fast: hold (ns)
     - +0.107, -0.021 (FAIL)
     - +0.107, +0.036

Hold into the partitions at fast fell from 0.155 to 0.053 ns with the new reference and
stays met. The layout flow now keeps 0.1 ns of hold at every output port beyond its
stage's margin (runs/pmr_top/transition.rst), so that the outcome no longer rests on the
reference. The closing run's figures are in runs/closing_run.rst.

Not checked: in the flat timer the SRAMs' clock pins count among the partition's
registers in the partition rows of the clock report (8 a partition), which sign-off
leaves out.
