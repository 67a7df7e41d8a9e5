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
     - sky130 read timing
     - IHP macro
     - IHP read timing
   * - Coefficient bank, one per lane (2)
     - 256 x 64, single port
     - two ``sky130_sram_1kbyte_1rw1r_32x256_8`` side by side, port 0 only
     - data after the falling clock edge, 0.34 to 0.48 ns later (typical corner only)
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 5.22 ns from the rising edge (slow corner)
   * - Line bank, one per lane (2)
     - 512 x 16, two ports
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``, 16 of 32 bits used, port 0 writes, port 1
       reads
     - data after the falling clock edge, 0.38 to 0.53 ns later (typical corner only)
     - ``RM_IHPSG13_2P_512x16_c2_bm_bist``, port A writes, port B reads
     - 6.42 ns from the rising edge (slow corner)
   * - Column profile (1)
     - 512 x 32, two ports
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``, port 0 writes, port 1 reads
     - data after the falling clock edge, 0.38 to 0.53 ns later (typical corner only)
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``, port A writes, port B reads
     - 6.62 ns from the rising edge (slow corner)

The IHP read times are the datasheets' figures at the slow corner (1.08 V, 125 C) for
the smallest load, and grow with the load on the data outputs. The sky130 figures are the
range of the macros' Liberty tables, which exist for the typical corner only. Both kits'
macros register address and control on the rising edge, and the read data are taken in a
register at the macro's pins on the next rising edge, so the read takes one cycle on
either kit. The IHP macros' ``A_DLY`` and ``B_DLY`` are tied to 1 and their BIST inputs
are tied inactive in the wrapper. Neither kit's two-port macro resolves a read and a
write of one address in one cycle, and the design never issues one.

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
