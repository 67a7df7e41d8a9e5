Outline goals on the frozen RTL's layouts
=========================================

The limits now carry the outline as a goal on ``die_area_um2``: at most 7,042,000 um2
for ``pmr_top`` and 1,277,400 um2 for ``pmr_tap``, the outlines that the specification
derives from the synthesized areas at 52% and 58% starting utilization. Both sign-off
runs were repeated on the layouts of the last ``make signoff`` (commit ``00b1425``),
with nothing else changed in the layouts, so that the goals are seen against them.

::

    pmr_tap  PASS  goals   1 of 1 items passed    die_area_um2=1.2773e+06
    SIGNOFF PASS pmr_tap: 30 passed
    pmr_top  PASS  goals   5 of 5 items passed    die_area_um2=7.0419e+06

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Area (um2)
     - Goal (um2)
   * - ``pmr_tap``
     - 2,764.8 by 462.0
     - 1,277,337.6
     - 1,277,400
   * - ``pmr_top``
     - 3,356.64 by 2,097.90
     - 7,041,895.1
     - 7,042,000

Both goals pass, the top's by 105 um2. The partition's run otherwise repeated its
earlier figures (setup +0.076 ns, hold +0.074 ns). The top's run was made while new bench
cases were being written in the working tree, so its bench, coverage, mutant and
netlist simulation classes read an unfinished bench and failed. Those classes are
judged again in the closing run (runs/closing_run.rst). Its layout classes repeated the
earlier figures: setup -0.153 ns, hold +0.036 ns, DRC and LVS clean.
