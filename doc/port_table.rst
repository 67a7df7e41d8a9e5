Port table
==========

The block was first built on sky130 and is ported to IHP SG13G2. Kit cells appear only in
two wrappers per kit, ``pmr_mem`` for every SRAM shape and ``pmr_clock_gate``, in
``rtl/kit/sky130/`` and ``rtl/kit/ihp/``. Everything else is shared RTL.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use (per tap)
     - Shape
     - sky130 macro
     - IHP macro
   * - Coefficient bank, one per lane (2)
     - 256 x 64, single port
     - two ``sky130_sram_1kbyte_1rw1r_32x256_8`` side by side, port 0 only
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
   * - Line bank, one per lane (2)
     - 512 x 16, two ports
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``, 16 of 32 bits used, port 0 writes, port 1
       reads
     - ``RM_IHPSG13_2P_512x16_c2_bm_bist``, port A writes, port B reads
   * - Column profile (1)
     - 512 x 32, two ports
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``, port 0 writes, port 1 reads
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``, port A writes, port B reads

Both kits' macros register address and control on the rising clock edge, and the read
data are taken in a register at the macro's pins on the next rising edge, so a read takes
one cycle on either kit. The IHP macros' ``A_DLY`` and ``B_DLY`` are tied to 1 and their
BIST inputs are tied inactive in the wrapper. Neither kit's two-port macro resolves a read
and a write of one address in one cycle, and the design never issues one.

Read timing
~~~~~~~~~~~

The read time is the delay from the clock edge at the macro's clock pin to the read data
at its outputs (the data-out pin of the reading port). The Liberty figures are the
smallest and largest entries of the cell's rise and fall tables, over the tables' range of
clock slew and output load. The IHP datasheet gives one figure for each corner, rising
and falling output, at its own characterization point.

.. list-table::
   :header-rows: 1

   * - Macro
     - Edge
     - Corner
     - Liberty (ns)
     - Datasheet (ns), rise and fall
   * - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - falling ``clk0``
     - typical, 1.8 V, 25 C
     - 0.339 to 0.484
     - none
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - falling ``clk1``
     - typical, 1.8 V, 25 C
     - 0.383 to 0.529
     - none
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - rising ``A_CLK``
     - slow, 1.08 V, 125 C
     - 5.041 to 5.460
     - 5.22 and 5.10
   * - 
     - 
     - typical, 1.20 V, 25 C
     - 3.011 to 3.271
     - 3.11 and 3.05
   * - 
     - 
     - fast, 1.32 V, -55 C
     - 1.850 to 2.010
     - 1.91 and 1.87
   * - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - rising ``B_CLK``
     - slow, 1.08 V, 125 C
     - 6.248 to 6.667
     - 6.42 and 6.31
   * - 
     - 
     - typical, 1.20 V, 25 C
     - 3.730 to 3.990
     - 3.83 and 3.77
   * - 
     - 
     - fast, 1.32 V, -55 C
     - 2.288 to 2.449
     - 2.35 and 2.31
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - rising ``B_CLK``
     - slow, 1.08 V, 125 C
     - 6.446 to 6.864
     - 6.62 and 6.50
   * - 
     - 
     - typical, 1.20 V, 25 C
     - 3.842 to 4.102
     - 3.94 and 3.88
   * - 
     - 
     - fast, 1.32 V, -55 C
     - 2.353 to 2.513
     - 2.41 and 2.37

The sky130 macros have Liberty at the typical corner only (1.8 V, 25 C), and no
datasheet, so no slow or fast read time can be given for them. Their data follow the
falling clock edge, which at 115 MHz puts them 4.69 to 4.88 ns after the rising edge that
registered the address. The IHP macros' fast Liberty is characterized at -55 C, where the
standard cells' fast corner is at -40 C. The sign-off corners of the block are the IHP
slow corner for setup and the fast corner for hold. At the slow corner the largest IHP
read times leave 3.2 ns (coefficient bank), 2.0 ns (line bank) and 1.8 ns (profile bank)
of the 8.695 ns period for the wire and the capture register, before uncertainty and
derating.

The flow scripts' platform folder holds its own copy of the 256 x 64 macro's Liberty. It
differs from the kit's in one line, the data outputs' ``max_capacitance``, which it gives
as 6.4e-14 (64 fF in farads) where the library's unit is the picofarad. Its timing tables
are the kit's.

Clock gates
-----------

.. list-table::
   :header-rows: 1

   * - Use
     - sky130 cell
     - IHP cell
   * - ``pmr_clock_gate``: latch-based gate with a test enable
     - ``sky130_fd_sc_hd__sdlclkp_1`` (``GATE``, ``SCE``, ``CLK``, ``GCLK``)
     - ``sg13g2_slgcp_1`` (``GATE``, ``SCE``, ``CLK``, ``GCLK``)

The test enable of every gate is driven by ``test_mode``, so scan shift and capture see
free-running clocks.

The gate's delay from ``CLK`` to ``GCLK`` is read from the Liberty tables at a clock slew of
0.1 ns and a load of 10 fF, by bilinear interpolation. Neither kit gives a datasheet figure
for the cell.

.. list-table::
   :header-rows: 1

   * - Cell
     - Corner
     - Rising ``GCLK`` (ns)
     - Falling ``GCLK`` (ns)
   * - ``sky130_fd_sc_hd__sdlclkp_1``
     - slow, 1.60 V, 100 C
     - 0.326
     - 0.296
   * - 
     - typical, 1.80 V, 25 C
     - 0.183
     - 0.173
   * - 
     - fast, 1.95 V, -40 C
     - 0.124
     - 0.125
   * - ``sg13g2_slgcp_1``
     - slow, 1.08 V, 125 C
     - 0.194
     - 0.171
   * - 
     - typical, 1.20 V, 25 C
     - 0.135
     - 0.121
   * - 
     - fast, 1.32 V, -40 C
     - 0.094
     - 0.087
