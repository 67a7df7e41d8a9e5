pmr_tap synthesis and the choice of TAPS
========================================

The plan sizes the partition at about 17,000 cells and lets the number of filter taps per
lane, ``TAPS``, be set between 4 and 6 to come nearest that figure at the first IHP
synthesis. ``make tap-synth`` was run on the same RTL with the default of ``TAPS`` in
``rtl/pmr_tap.sv`` set to each value, in copies of the repository, with 4 threads.
Cells are counted by ``flow/common/count_cells.tcl`` on the synthesized database, with
buffers and ties apart.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Flops
     - Logic
     - Area without macros (um2)
     - Buffers
   * - 6
     - 20,628
     - 2,723
     - 17,895
     - 297,761
     - 1,128
   * - 5
     - 18,988
     - 2,595
     - 16,383
     - 276,569
     - 1,078
   * - 4
     - 17,038
     - 2,424
     - 14,604
     - 251,153
     - 995

Each tap of a lane costs about 900 cells, most of them in its multiplier and its share of
the adder tree and the window. ``TAPS`` is set to 4, which comes nearest the planned
17,000 cells. The five macros (513,974 um2) are the same in every case, since the
coefficient word keeps its 64 bits.

After the change the testbench's cases were generated again for four taps and all ten
runs passed, with 8.0 pixels in per cycle, 13 cycles of pixel latency and a 33-cycle
line loop.
