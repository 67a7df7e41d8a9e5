sky130 reference synthesis
==========================

``pmr_top`` is synthesized flat on the sky130 high-density library, with the sky130
wrappers of ``pmr_mem`` and ``pmr_clock_gate``. The two SRAM macros
(``sky130_sram_1kbyte_1rw1r_32x256_8`` and ``sky130_sram_2kbyte_1rw1r_32x512_8``) are
black boxes. ABC maps to the typical library with the 8.695 ns period as its delay
target. The run is ``make sky130-synth`` (script ``flow/sky130/synth.tcl``, settings in
``flow/sky130/config.mk``), which writes ``build/sky130/pmr_top.v`` and takes about two
minutes on four cores.

Result
------

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
   * - Logic and flip-flops
     - 66,365
     - 770,590
   * - Clock gates (``sdlclkp_1``)
     - 50
     - 938
   * - Buffers
     - 3,710
     - 14,092
   * - Tie cells
     - 2
     - 8
   * - SRAM macros (black boxes)
     - 28
     - not counted

Without buffers and ties the design has 66,415 cells and 771,529 um2 of cell area,
against the planned 81,000 cells and the ceiling of 162,000 in the sky130 limits. The
28 macros are 16 of the 1 kbyte shape (two per coefficient bank) and 12 of the 2 kbyte
shape, seven per partition.

The same script on the RTL with four taps per lane and the reduced top, in the CI run
of a clean checkout, gave 54,956 cells and 687,974 um2 without buffers and ties, with
2,765 buffers, 2 ties and 82 clock gates, and passed the same checks.

Checks
------

The script stops with an error when any of these fails:

- no latch is inferred from the RTL (no ``$dlatch`` cell before mapping), and after
  mapping the only latch-based cells are the clock gates of ``pmr_clock_gate``,
- ``check -assert`` finds no undriven net, no net with two drivers and no
  combinational loop, both before the constants are tied and on the mapped netlist,
- no internal cell is left unmapped (``check -mapped`` and no ``$`` cell type).

Both checks reported 0 problems on this run (``build/sky130/check_generic.rpt`` and
``check_mapped.rpt``). The counts are in ``build/sky130/cells.rpt``.

Not checked
-----------

No static timing was run on the sky130 netlist, and the macros' own pin limits were not
looked at. The RTL with the sky130 wrappers and the macros' behavioural models passes all
ten runs of the top-level testbench with the same figures as the IHP build
(``signoff run signoff/pmr_top_sky130.toml --only lock,design,bench``: 8.0 pixels in
per cycle, 13 cycles of latency, a 35-cycle line loop), and the synthesized netlist
passes the sign-off command's size check. The netlist itself has not yet been run
through the testbench, which is to give output cycle-identical to the RTL.
