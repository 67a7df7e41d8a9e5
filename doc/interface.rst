Tomar-PMR interface
===================

This document specifies what is seen at the ports and registers of ``pmr_top``, and the
ports of the ``pmr_tap`` partition. The function behind them is specified in the
Tomar-PMR specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - core clock, 115 MHz (8.695 ns). 25 MHz in scan shift.
   * - ``rst_n``
     - in
     - core reset, active low
   * - ``s_axi_aclk``
     - in
     - AXI clock, ``clk`` divided by 2 outside the block, rising edges aligned with every
       other rising edge of ``clk``. In scan shift it has the same waveform as ``clk``.
   * - ``s_axi_aresetn``
     - in
     - AXI reset, active low

Both clocks run while either reset is asserted, and each reset is held low for at least
two cycles of its clock. Each reset is synchronized in its own domain, for assertion and
release. The AXI reset takes effect in its domain's logic two ``s_axi_aclk`` edges after
``s_axi_aresetn`` falls, and the logic leaves reset two edges after it rises. The core
reset takes effect in the top's core logic four ``clk`` edges after ``rst_n`` falls and
leaves it four edges after ``rst_n`` rises, and reaches the partitions' logic two edges
later.

Reset of the core domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset clears the four partitions, the pitch estimator, the tracking loop, the
output merge and the ``EVENTS`` register. The AXI registers keep their values.

- The register port stops raising its ready outputs two ``clk`` edges before the reset
  takes effect in the core logic, so ``s_axi_awready``, ``s_axi_wready`` and
  ``s_axi_arready`` are low at every AXI edge after the reset takes effect, until four
  core cycles after it ends. A request that the master holds waits and is served after
  the reset. A transfer accepted up to the edge at which the reset takes effect, and not
  answered before the port stops raising them, completes with SLVERR. It has no effect on
  the registers, but a coefficient write that had already been passed to the bank stays
  written.
- All pixel output valid, start and end bits are low during the reset. Pixels in flight
  are lost.
- After the reset the taps ignore their pixel inputs until the first line message, which
  the top sends at most 64 cycles after the reset ends. A line start in the first cycle
  after the reset is therefore ignored, together with the rest of that line, and flags
  nothing.
- SRAM contents are kept but not used: the previous-line-valid bit of every tap is
  cleared, so the first line sends no usable SAD, and the 32-line position restarts at
  16, so the profile is read out and cleared before it accumulates and that first
  readout is discarded.
- The step returns to the value of the ``STEP`` register, the phase and the integrator
  to 0, and the line index to 0.

Reset of the AXI domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An AXI reset returns the AXI slave and every register of the AXI domain to its reset
value. ``EVENTS`` is held in the core domain and keeps its bits.

- A transfer in flight is abandoned, as the AXI protocol allows for a reset of both
  sides.
- The run bit returns to 0, so every tap finishes the line in progress and then ignores
  its inputs. A coefficient write that was already passed to the core completes in the
  bank.
- The step returns to 1.5 (``0x600000``), which takes effect at the next line start.
- The core sees the reset values in the second core cycle after the reset takes effect in
  the AXI domain, as it sees a write of each configuration register. A reset that meets a
  line close follows the rules for such writes under Configuration below.
- The first transfer after the reset is accepted normally.

Test inputs
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``test_mode``
     - in
     - 1 bypasses every reset synchronizer and holds every clock gate open. 0 in
       functional use.
   * - ``scan_en``
     - in
     - 1 shifts the scan chains. 0 in functional use.
   * - ``scan_in[39:0]``
     - in
     - chain inputs. Bits 8t to 8t+7 feed partition t, bits 32 to 39 the top.
   * - ``scan_out[39:0]``
     - out
     - chain outputs, in the same order. Low in the RTL, which holds no chain.

Pixel input
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pix_in_data[95:0]``
     - in
     - tap t in bits 24t+23 to 24t: the even pixel of the pair in the low 12 bits, the
       odd one in the high 12 bits
   * - ``pix_in_valid[3:0]``
     - in
     - bit t: tap t carries a pixel pair this cycle
   * - ``pix_in_sol[3:0]``
     - in
     - bit t: the pair is the first of a line, only with valid
   * - ``pix_in_eol[3:0]``
     - in
     - bit t: the pair is the last of a line, only with valid

The four taps are independent in time, but the loop updates the phase only when their
lines end within 8 cycles of one another. A line holds 16 to 2048 pixels. The following
are protocol errors on a running tap: a line start inside a line or within two cycles of
a line end, a line end or a valid pair outside a line, a line of more than 2048 or fewer
than 16 pixels, and more than 63 consecutive cycles without valid inside a line. A line
start inside a line is ignored and the line goes on. A line start within two cycles of a
line end is ignored with the rest of its line, and makes the line that ended unclean.
Pairs and line ends outside a line are ignored. An overlong line keeps its first 2048
pixels. Each error makes the line unclean, or, outside a line, sets the error flag of a
line report, as the specification states under line reports and line close. Errors set
the tap's bit in ``EVENTS``.

Pixel output
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pix_out_data[127:0]``
     - out
     - eight 16-bit slots. Slots 2t and 2t+1 carry tap t.
   * - ``pix_out_valid[7:0]``
     - out
     - bit i: slot i carries an output pixel
   * - ``pix_out_sol[3:0]``
     - out
     - bit t: slot 2t carries output 0 of a line of tap t
   * - ``pix_out_eol[3:0]``
     - out
     - bit t: the last output of a line of tap t is in this cycle, in slot 2t or 2t+1

Slot 2t carries the lower-indexed output of the cycle, and a single output uses slot 2t.
Slot 2t+1 is never valid without slot 2t. A slot without its valid bit carries zero.
There is no backpressure, and the receiver must take every valid output. The latency from
the last input pair that an output depends on to the output is at most 16 cycles.

Register port
-------------

The register port is an AXI4-Lite slave on ``s_axi_aclk``, with a 16-bit byte address,
32-bit data and no protection signals.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``s_axi_awaddr[15:0]``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - write address
   * - ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``, ``s_axi_wready``
     - in, in, in, out
     - write data
   * - ``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - write response
   * - ``s_axi_araddr[15:0]``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - read address
   * - ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid``, ``s_axi_rready``
     - out, out, out, in
     - read data

Transfers
~~~~~~~~~

The slave serves one transfer at a time. A write is a request once its address and its
data are both valid, and it is accepted with ``s_axi_awready`` and ``s_axi_wready``
rising together for one cycle. The slave picks the next transfer in the first AXI cycle
in which it is idle and sees a request, the read when ``s_axi_arvalid`` is high and the
write otherwise. A request that arrives later waits for the response of the picked
transfer. A read that arrives together with a write of the same register therefore
returns the value from before the write, and a read that arrives one AXI cycle after the
write returns the written value. A new transfer is accepted only after the previous
response has been taken. Register accesses answer within 4 AXI cycles of acceptance, and
coefficient accesses within 16.

A write with a ``s_axi_wstrb`` other than ``4'b1111`` is answered with SLVERR and has no
effect. An address with bits 1 and 0 other than 0, or one outside the map, is answered
with SLVERR, and a read of it returns zero. Writes to read-only registers have no effect
and answer OKAY.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x504D5203``
     - bits 31 to 8 block identifier ``0x504D52``, bits 7 to 0 version ``0x03``
   * - ``0x0004``
     - ``CTRL``
     - RW
     - ``0x0``
     - bit 0 ``RUN``, bit 1 ``TRACK_EN``, bit 2 ``PITCH_EN``
   * - ``0x0008``
     - ``STATUS``
     - RO
     - 
     - bits 3 to 0 ``TAP_IDLE``, bit 4 ``ALL_IDLE``, bit 5 ``EVENT_PENDING`` (1 while
       any bit of ``EVENTS`` is set)
   * - ``0x000C``
     - ``EVENTS``
     - RW1C
     - ``0x0``
     - sticky events, below
   * - ``0x0010``
     - ``STEP``
     - RW
     - ``0x600000``
     - bits 23 to 0: the step to use from the next line start. It reads back as written,
       and the step in use is clamped to 1.0 to 2.0.
   * - ``0x0014``
     - ``LINE_LENGTH``
     - RW
     - ``0x800``
     - bits 11 to 0: pixels per tap and line, N_L, for the tap offsets
   * - ``0x0018``
     - ``LOOP_GAIN``
     - RW
     - ``0x1040``
     - bits 7 to 0 K_p, bits 15 to 8 K_i, in 1/256
   * - ``0x001C``
     - ``PITCH_TARGET``
     - RW
     - ``0x8``
     - bits 4 to 0: target pitch T in whole columns per array cell, 2 to 31. It reads
       back as written, and 0 and 1 are taken as 2.
   * - ``0x0020``
     - ``BIN_BASE``
     - RW
     - ``0x1FC``
     - bits 9 to 0: the first of the eight spectral bins, b, normally round(4096/T) - 4,
       which fits for T of 4 and more
   * - ``0x0024``
     - ``STEP_ACTIVE``
     - RO
     - ``0x0``
     - bits 23 to 0: the step of the last message sent
   * - ``0x0028``
     - ``PHASE``
     - RO
     - ``0x0``
     - bits 23 to 0: φ_0 of the last message sent
   * - ``0x002C``
     - ``LINE``
     - RO
     - ``0x100000``
     - bits 7 to 0: line index of the last message, bits 20 to 16: its position
   * - ``0x0030``
     - ``SAD_MINUS``
     - RO
     - ``0x0``
     - bits 25 to 0: S(-1) of the last close whose four reports allow a phase update,
       with ``TRACK_EN`` set or not
   * - ``0x0034``
     - ``SAD_ZERO``
     - RO
     - ``0x0``
     - S(0), likewise
   * - ``0x0038``
     - ``SAD_PLUS``
     - RO
     - ``0x0``
     - S(+1), likewise
   * - ``0x003C``
     - ``OFFSET``
     - RO
     - ``0x0``
     - bits 8 to 0: the error e of the same close, signed, in 1/256 column
   * - ``0x0040``
     - ``PITCH``
     - RO
     - ``0x0``
     - bits 17 to 0: the low 18 bits of F of the last estimate, in 1/256 bin, or
       256 (b + k*) for an estimate that held the step; bit 31: the last estimate held
       the step
   * - ``0x0050`` + 4t
     - ``TAP_LINE[t]``
     - RO
     - ``0x0``
     - tap t's last report, whatever its index and whether or not it counts for a close:
       bits 11 to 0 pixel count, bits 27 to 16 column count
   * - ``0x8000`` + ``0x1000`` t + ``0x800`` l + 8p
     - ``COEF``
     - RW
     - undefined
     - coefficient word of phase p, lane l, tap t: low half (bits 31 to 0)
   * - the same + 4
     - ``COEF``
     - RW
     - undefined
     - high half (bits 63 to 32)
   * - ``0xC000`` + ``0x800`` l + 8p (+ 4)
     - ``COEF_ALL``
     - RW
     - undefined
     - the same word in all four taps; a read returns tap 0's word

Bits not listed read 0. The read-only registers of the core domain reset with the core,
not with the AXI domain. A register is read in one cycle, so a read that meets an update
returns the value from before or after it, never part of each. Registers read in separate
transfers can come from different closes (``SAD_MINUS``, ``SAD_ZERO`` and ``SAD_PLUS``,
or ``PHASE`` and ``LINE``), so a consistent set is read in the line gap after the close.

Bits 7 to 0 of ``ID`` hold the version of the block. Each release from 1.2 on has a
version of its own, and a revision that changes metal and via layers alone can move it by
those layers, so software can tell revisions of one set of base layers apart. Bits 31 to
8 identify the block and never change. The cells that set the version are given in the
Tomar-PMR integration notes, section Version.

.. list-table::
   :header-rows: 1

   * - Version
     - Release
     - Differs from the one before
   * - ``0x01``
     - 1.2
     - first version with spare cells; ``STATUS`` bit 5 reads 0
   * - ``0x02``
     - 1.3, a metal-only revision of 1.2
     - ``STATUS`` bit 5 ``EVENT_PENDING``
   * - ``0x03``
     - 1.4, a new layout
     - A line start that a tap ignores with run clear leaves ``TAP_IDLE`` and
       ``ALL_IDLE`` set. Every clamped ``STEP`` write sets ``STEP_CLAMPED``. Reports sent
       before a line message count toward no close. The core reset takes effect and ends
       four ``clk`` edges after ``rst_n`` falls and rises, and the register port's ready
       outputs are low at every AXI edge while it lasts. A partition's coefficient read
       returns the half selected with its own request.

Events
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 3 to 0
     - ``TAP_ERROR``
     - a line close found tap t's report missing, with another index, or with the error
       flag
   * - 4
     - ``PHASE_LATE``
     - a tap started a line before its message had arrived
   * - 5
     - ``OVERLENGTH``
     - a line gave outputs past column 1023
   * - 6
     - ``INTERP_EDGE``
     - S(0) was not below both neighbours at a close whose four reports allow a phase
       update
   * - 7
     - ``PITCH_HOLD``
     - an estimate held the step (edge bin or zero peak)
   * - 8
     - ``STEP_CLAMPED``
     - an estimate, a ``STEP`` write (a change or not) or the step taken from ``STEP``
       after a core reset was clamped to 1.0 or 2.0
   * - 9
     - ``PITCH_DONE``
     - an estimate completed, whether or not it changed the step
   * - 10
     - ``READOUT_LONG``
     - the position stayed at 31 for another line

Writing 1 to a bit clears it, and writing 0 leaves it. An event that is raised in the
cycle in which its clear arrives stays set. Each event is held in the core domain until
it is cleared from the AXI side, so none is lost between the two clocks.

``STATUS`` bit 5, ``EVENT_PENDING``, is the OR of the eleven event bits, so software can
poll ``STATUS`` alone in the line gap and read ``EVENTS`` only when the bit is set. It
is read in the same cycle as ``EVENTS`` would be, and a read that meets an event being
raised or cleared returns the value from before or after. It follows ``EVENTS`` through
both resets: a core reset clears it, and an AXI reset leaves it as ``EVENTS`` is.
Coefficient words and SLVERR data never carry it. Version ``0x01`` lacks the bit.

Coefficient access
~~~~~~~~~~~~~~~~~~

A coefficient word is 64 bits. A write to the low half is held in a staging register,
one for the whole window, and the write to the high half stores the staging register and
the written high half as one word. A read of either half reads the word from the bank
and returns that half.

A coefficient access is accepted only while ``RUN`` is 0 and every tap is idle
(``ALL_IDLE``). Otherwise it answers SLVERR and has no effect, so the filters never read
a bank while it is written. A tap is idle when it is not inside a line, its pipeline is
empty, and its latest message, loaded or not, has run clear. A line start that it ignores
leaves it idle. After a core reset a tap is idle until a message with run set reaches it.
Clearing ``RUN`` therefore makes every tap idle as soon as its line in progress has left
the pipeline, and a tap with no line in progress becomes idle only once the message with
run clear has reached it, a few cycles after the write. A coefficient access made at once
after the write that clears ``RUN`` answers SLVERR, so ``STATUS`` is read until
``ALL_IDLE`` is set.

Configuration
~~~~~~~~~~~~~

``CTRL``, ``STEP``, ``LINE_LENGTH``, ``LOOP_GAIN``, ``PITCH_TARGET`` and ``BIN_BASE`` are
held in the AXI domain and read by the core, which sees a write in the second core cycle
after ``s_axi_bvalid`` rises, that is, in the second half of the AXI cycle in which it
rises. A change is a new register value. A new ``STEP`` value is a change even when it
clamps to the step in use. A change of ``RUN``, ``STEP`` or ``LINE_LENGTH`` takes effect
at the next line start in every tap together, through the next line message. A ``STEP``
or ``LINE_LENGTH`` change sets the step to the value of ``STEP``, dropping an estimated
step. Setting ``RUN`` lets each tap start at its next line start. Clearing it lets each
tap finish the line in progress and then stop.

A change of ``RUN``, ``STEP`` or ``LINE_LENGTH`` that meets a line close does not enter
that close's message, apart from the run bit, and follows in a message of its own, as
the specification states under line messages. The close's message keeps the former step
and tap offsets and its phase update, and a line that starts between the two messages
is taken with it, so the change acts from the line after. When the taps' lines end
together, the line closes 16 cycles after the last input pair with 4 taps per lane. The
close's message is sent 19 cycles after the close, and a line that starts in any later
cycle takes it. The outcome depends on when the core sees the change, counted from the
cycle in which the line closes:

.. list-table::
   :header-rows: 1

   * - Change
     - Seen
     - Outcome
   * - ``STEP`` or ``LINE_LENGTH``
     - 18 or more cycles before
     - its own message comes before the close, and the close's message carries the
       change with compare clear
   * - ``STEP`` or ``LINE_LENGTH``
     - 17 before to 18 after
     - sent after the close's message, at the earliest 2 cycles after it, with compare
       clear and the close's index
   * - ``RUN``
     - 2 or more cycles before
     - its own message comes before the close, and the close's message carries the
       change, with compare clear for a rising bit
   * - ``RUN``
     - 1 before to 17 after
     - carried by the close's message, whose compare bit is kept, and a rising bit is
       sent again 2 cycles later with compare clear
   * - ``RUN``
     - 18 after
     - sent 2 cycles after the close's message

``TRACK_EN`` and the gains act on every close that updates the phase. A close takes
``TRACK_EN`` as the core sees it 11 cycles after the line closes, and ``LOOP_GAIN`` as
it sees it 3 cycles after, so a later change acts from the next close. ``BIN_BASE`` and
``PITCH_TARGET`` are taken when a readout starts, at the first message of position 16,
and ``PITCH_EN`` when the estimate ends.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A write and a read, any addresses
     - the first seen by the idle slave is served first, the read when both come in one
       cycle, and the other waits for its response
   * - A register read in the cycle in which the core updates the register
     - the value from before or after the update, never a mix
   * - ``EVENTS`` bit raised in the cycle its clear arrives
     - the bit stays set
   * - Coefficient access while ``RUN`` is set or a tap is busy
     - SLVERR, no effect
   * - Coefficient access at once after the write that clears ``RUN``
     - SLVERR until ``ALL_IDLE`` is set
   * - ``STEP`` change while pitch updates are enabled
     - the written step is used from the next line; an estimate from a period that saw
       the change is discarded
   * - ``STEP`` or ``LINE_LENGTH`` change after an estimate has ended and before the line
       at position 0 closes
     - the estimated step is dropped, while ``PITCH`` and the estimate's events stay
   * - Configuration change during a line
     - the line finishes with its loaded message
   * - ``RUN``, ``STEP`` or ``LINE_LENGTH`` change, or AXI reset, that meets a line close
     - the close's message keeps the former step and offsets and takes only the run bit,
       and the change follows in a message of its own (Configuration)
   * - ``TRACK_EN`` or ``LOOP_GAIN`` change that meets a line close
     - acts on that close when the core sees it up to 11 or 3 cycles after the close,
       otherwise from the next close
   * - Line report after the line was closed
     - ignored
   * - Line message arriving after its line started
     - kept for the next line start; the started line reuses the last message and is
       late
   * - Profile read outside a readout line
     - refused by the tap, repeated by the top
   * - Line bank read and write
     - never on one address of one macro in the same cycle: the read of a word runs ahead
       of its write
   * - Profile bank read and write
     - never on one address in the same cycle: a word is read, then written one or more
       cycles later

Partition ports
---------------

The ports of ``pmr_tap`` are internal to the block. Each group has a prefix, and every
port is registered at the partition boundary unless noted.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - core clock and the top's synchronized core reset, synchronized again inside
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, in, out
     - test
   * - ``pix_in_data[23:0]``, ``pix_in_valid``, ``pix_in_sol``, ``pix_in_eol``
     - in
     - the tap's pixel input
   * - ``pix_out_data[31:0]``, ``pix_out_valid[1:0]``, ``pix_out_sol``, ``pix_out_eol``
     - out
     - the tap's two output slots, lower index in bits 15 to 0
   * - ``cfg_coef_req``, ``cfg_coef_write``, ``cfg_coef_lane``, ``cfg_coef_addr[7:0]``,
       ``cfg_coef_wdata[63:0]``, ``cfg_coef_half``
     - in
     - one-cycle coefficient access request, which may follow another in the next cycle.
       ``cfg_coef_half`` selects the half that a read returns.
   * - ``cfg_coef_rvalid``, ``cfg_coef_rdata[31:0]``
     - out
     - read data, the half selected with the read, in the fourth cycle after its request
   * - ``cfg_idle``
     - out
     - the tap is idle
   * - ``trk_msg_valid``, ``trk_msg_phase[23:0]``, ``trk_msg_step[23:0]``,
       ``trk_msg_shift[1:0]``, ``trk_msg_frame[5:0]``, ``trk_msg_index[7:0]``,
       ``trk_msg_position[4:0]``, ``trk_msg_compare``, ``trk_msg_run``
     - in
     - line message, one cycle
   * - ``trk_rpt_valid``, ``trk_rpt_index[7:0]``, ``trk_rpt_usable``, ``trk_rpt_error``,
       ``trk_rpt_late``, ``trk_rpt_overlength``, ``trk_rpt_sad_minus[23:0]``,
       ``trk_rpt_sad_zero[23:0]``, ``trk_rpt_sad_plus[23:0]``, ``trk_rpt_pixels[11:0]``,
       ``trk_rpt_columns[11:0]``
     - out
     - line report, one cycle
   * - ``prof_rd_req``, ``prof_rd_addr[8:0]``
     - in
     - one-cycle profile word read
   * - ``prof_rd_valid``, ``prof_rd_ok``, ``prof_rd_data[31:0]``
     - out
     - answer, a fixed number of cycles after the request; ``prof_rd_ok`` low means
       refused

``trk_msg_shift`` and ``trk_msg_frame`` are signed. ``trk_rpt_columns`` is the number
of outputs of the line and ``trk_rpt_pixels`` its pixel count, both up to 2048.
