Tomar-PMR specification
=======================

Tomar-PMR is the pitch-matched resampler and aligner of a reticle inspector's image
front end. A four-tap line sensor images a periodic reticle array at a pixel pitch that
is unrelated to the array's, and the result aliases into moire. The block resamples
every line so that each array cell spans a whole number of output pixels, and keeps the
resampling grid locked to the array from one line to the next.

The block runs at 115 MHz on IHP SG13G2. It takes two 12-bit pixels per cycle from each
of the four sensor taps (8 pixels per cycle, 920 Mpixel/s) and gives up to two 16-bit
pixels per cycle and tap. The sky130 high-density library serves as a synthesis
reference only.

The ports and registers are specified in the interface document. This document
specifies the function, the number formats, the clocking and resets, and the
floorplan.

Structure
---------

Four identical partitions, one per sensor tap, sit under the top level. The partition
is hardened once and placed four times.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - Partition
     - ``pmr_tap``
     - ``u_tap0`` to ``u_tap3``
     - input window, phase accumulator, two filter lanes with their coefficient banks,
       line banks, SAD correlator, column profile, line control
   * - Top
     - ``pmr_top``
     - the block
     - AXI4-Lite register port, configuration bus, pitch estimator, tracking loop,
       output merge, reset synchronizers

The number of filter taps per lane is the parameter ``TAPS`` of ``pmr_tap`` (4 to 6).
Its default in the RTL is the implemented value, and the partition is instantiated
without a parameter override. Everything below is written for general ``TAPS``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Reset
   * - core
     - ``clk``
     - 8.695 ns (115 MHz)
     - 40 ns (25 MHz)
     - ``rst_n``
   * - AXI
     - ``s_axi_aclk``
     - 17.39 ns, ``clk`` divided by 2 outside the block
     - 40 ns, the waveform of ``clk``
     - ``s_axi_aresetn``

The two clocks are synchronous. The constraints define the AXI clock as a generated clock
of ``clk`` on its own port, so every path between the domains is timed and no data
synchronizer is needed. Timing proves that a value is sampled but not that it is sampled
once. Every event of the core towards the AXI domain is therefore held sticky in the core
domain until the AXI side clears it, and every AXI command reaches the core as a one-cycle
strobe, qualified by the phase of the AXI clock. A status bit that is raised and cleared
in one cycle stays set.

Each reset is synchronized in its own domain, for assertion and release, and drives the
asynchronous reset pins of its domain's flip-flops, timed by recovery and removal. The
AXI reset passes one ``pmr_reset_sync`` instance of two flip-flops (``u_axi_reset``), and
the core reset two in series (``u_core_reset``, then ``u_core_reset_late``). The register
port takes the output of the first, so that it stops accepting transfers two ``clk``
edges before the core logic enters reset. Synchronous assertion keeps a reset of one
domain from disturbing a timed path, or an SRAM's hold window, in the other. Each
partition registers the top's synchronized core reset in a ``pmr_reset_sync`` of its
own. ``test_mode`` bypasses every synchronizer and holds every clock gate open, and the
synchronizer flip-flops are kept out of the scan chains. ``scan_en`` selects shift. The
effects of a reset of one domain alone are specified in the interface document.

Full scan uses 40 chains, all clocked by ``clk`` and shifted at 25 MHz with
``test_mode`` and ``scan_en`` high. Bits 8t to 8t + 7 of ``scan_in`` and ``scan_out``
carry the eight chains of partition t, and bits 32 to 39 the top's own eight. Each chain
ends on a buffer at its ``scan_out`` pin.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Scan flip-flops
     - Length
   * - 0 to 31
     - each partition, 8 chains
     - 2,489 a partition
     - 311, and 312 on its eighth chain
   * - 32 to 39
     - top
     - 3,681
     - 460, and 461 on chain 39

A full load takes 461 shift cycles, 18.4 us at 25 MHz. The lengths are those of the
placed and routed databases, traced from the layout by ``make scan-sim``.

The slow corner is 1.08 V at 125 C with 5% on-chip variation, and hold is also signed off
at the fast corner, 1.32 V at -40 C. The setup uncertainty is 0.26 ns and the hold
uncertainty 50 ps in both modes.

The divider that makes ``s_axi_aclk`` lies outside the block. The timing assumes that
each rising edge of ``s_axi_aclk`` at its port lies within 0.1 ns either side of the
matching rising edge of ``clk`` at its port, at every corner. The window takes no part of
the uncertainty, which covers each clock's own jitter and the margin of the timing model.
The constraints therefore add 0.1 ns to the setup and to the hold uncertainty of every
path between the two clocks, in both modes (0.36 ns and 0.15 ns), so that each such path
is timed over the whole window.

Every data net is held to a transition of at most 0.87 ns, a tenth of the core period,
and every clock net to 0.43 ns, a twentieth. The cells are characterized for input
transitions from 0.019 to 2.51 ns, and the tables' last step spans 1.26 to 2.51 ns, so
both limits lie well inside the characterized range. A slower edge turns into delay and
setup time that the period cannot absorb. Timing repair leaves clock nets alone, so the
clock trees and the partition's clock entry (Partition floorplan, section Pins) are
built within the clock limit, which ``make clock-transition`` checks at every clock pin
of both levels. The layout flow repairs data nets to these limits with
margin, and also puts repeaters on every top-level wire longer than 1 mm, whatever its
slack. Hold repair in the layout flow keeps 0.1 ns at every output port beyond the hold
margin of its stage, so that hold at the ports does not hinge on the reference of the
port budgets.

The layout flow repairs to targets inside the sign-off limits, so that a slightly
different route does not fail sign-off. The targets are a hold slack of 0.05 ns at both
corners, beyond the 50 ps uncertainty, and transitions of at most nine tenths of each
limit (0.78 ns on data nets and 0.39 ns on clock nets). Three routes of the same top came
to a worst fast-corner hold slack of 0.008 to 0.060 ns after an ECO that repaired only
violations, and to a worst transition of 0.855 to 0.867 ns, so a repair to the limits
alone leaves the verdict to the route. Global routing repairs hold to 0.08 ns and
transitions to seven tenths (the top) or eight tenths (the partition) of each limit on
estimated wires. Each level's ECO on the routed database then repairs every endpoint and
pin that misses a target on extracted wires, and runs whenever one does, even with no
violation of a limit. The sign-off limits themselves are those above.

Every port budget of a level counts from the mean clock arrival of the level's own
registers at each corner. At the top these are the top's registers alone, because each
partition is timed there by its Liberty model. Flat timing of the whole block takes the
same reference, so the partitions' registers never move the top's budgets.

Useful skew may delay a gated tree whose registers miss setup, by delay stages ahead of
its clock gate, so that the check on the gate's enable moves with the registers. A tree
is delayed by at most 1.0 ns at any corner. At that offset the 5% on-chip variation of the
stages alone is 50 ps, as much as the hold uncertainty, on every path between the tree
and the registers clocked at the mean. Trees with registers on port paths are never
delayed, because sign-off holds those registers to 0.5 ns of the mean. The clock report
takes each delayed tree's offset, as laid out at the corner, out of its registers'
arrivals, and holds the rest to the same window as every other register.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Range or note
   * - Input pixel
     - unsigned integer, 12 bits
     - 0 to 4095
   * - Output pixel
     - unsigned 12.4, 16 bits
     - 0 to 65535, that is 0 to 4095.9375
   * - Coefficient
     - signed two's complement, 10 bits, 8 fraction bits
     - -2.0 to 1.996
   * - Step
     - unsigned 2.22, 24 bits
     - input pixels per output pixel, 1.0 (``0x400000``) to 2.0 (``0x800000``)
   * - Phase
     - unsigned 2.22, 24 bits
     - start phase of a line, 0 to just under one step
   * - SAD
     - unsigned integer, 24 bits per tap, saturating at ``0xFFFFFF``
     - sum over one line
   * - Profile column
     - unsigned integer, 16 bits
     - sum of 16 integer pixel values, at most 65520
   * - Tracking error
     - signed, 1/256 column
     - -128 to +128
   * - Loop gains
     - unsigned 0.8, 8 bits
     - 0 to 255/256

Resampling
----------

Line input
~~~~~~~~~~

A line of one tap is a run of cycles from a cycle with ``pix_in_sol`` to a cycle with
``pix_in_eol``. Every cycle of a line with ``pix_in_valid`` carries two pixels, pixel
2m in the low half and pixel 2m+1 in the high half, so a line holds an even number N of
pixels, 16 to 2048. The line start and line end are only valid together with
``pix_in_valid``, and may fall in one cycle only for a line of two pixels, which is too
short and is flagged. Cycles without ``pix_in_valid`` may occur inside a line, and the
pipeline carries them as bubbles. It never stalls, and there is no backpressure.

Sample positions
~~~~~~~~~~~~~~~~

Each line is resampled with the start phase φ and step s that the tap loaded at its
line start. Output n of the line lies at the input position

.. math::

   x_n = φ + n s

computed exactly in units of 2^-22 pixel. Output n is produced while its integer part
i_n = ⌊x_n⌋ is at most N - 1. With s at least 1.0 the line gives at most N outputs, and
a cycle of two input pixels gives at most two outputs.

Filter
~~~~~~

The polyphase index of output n is p_n, the top 8 fraction bits of x_n (bits 21 to 14
of its fraction). The coefficient word of phase p holds the coefficient of tap k in
bits 10k+9 to 10k, for k from 0 to ``TAPS`` - 1. With h = ``TAPS``/2 - 1 the output is

.. math::

   a_n = \sum_{k=0}^{TAPS-1} c_{p_n}[k] \cdot P(i_n - h + k)

where P(j) is input pixel j of the line, P(j) = P(0) for j < 0 and P(j) = P(N - 1) for
j > N - 1. The accumulator a_n carries 8 fraction bits. The output pixel is

.. math::

   y_n = \min(65535, \max(0, (a_n + 8) \gg 4))

with an arithmetic shift, that is rounding half up to four fraction bits followed by
saturation. Lane 0 computes the even outputs and lane 1 the odd ones. Each lane has its
own coefficient bank, so the two lanes may be loaded with different filters, and both
are normally loaded alike.

Line edges
~~~~~~~~~~

At a line start the older window slots are filled with P(0). After the line end the
partition runs two flush cycles that repeat P(N - 1), so that the last outputs of the
line and its SAD finish in the line gap and never mix with the next line. The next line
start may come at the earliest in the third cycle after the line end. An earlier one is
a protocol error.

Columns and the 1024-column limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Output n is called column n of the line. The line banks and the profile bank hold 1024
columns. Outputs with n of 1024 or more go to the output bus but not to the line banks,
the SAD or the profile, and they set the line's overlength flag.

Output order
~~~~~~~~~~~~

Tap t's outputs appear on slots 2t and 2t+1 of ``pix_out_data`` in index order. In a
cycle with two outputs, slot 2t carries the lower index. A cycle with one output uses
slot 2t. ``pix_out_sol`` marks the cycle that carries output 0 of a line, and
``pix_out_eol`` the cycle that carries its last output. A slot without its valid bit
carries zero.

Tracking
--------

Line messages
~~~~~~~~~~~~~

The top keeps the line order. For each line it sends every tap a line message, which
the tap keeps and loads at its next line start:

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - phase
     - start phase φ_t of tap t, 0 to just under s
   * - step
     - step s, the same in every tap
   * - shift
     - column shift d_t of tap t against its previous line: -1, 0 or +1
   * - frame
     - profile column offset f_t of tap t in the current 32-line period, -32 to +31
   * - index
     - line index, counting modulo 256
   * - position
     - 32-line position, 0 to 31
   * - compare
     - the previous line was taken with the same step and may be compared
   * - run
     - the tap processes lines

The top sends a message at most 64 cycles after a core reset ends, after each line
closes, and after a change of ``RUN``, ``STEP`` or ``LINE_LENGTH`` as the core sees it. A
newer message replaces an unused one. A tap that starts a line with no unused message
reuses the last one and flags the line as late. A late line writes its line banks but
accumulates no profile. Until the first message after a core reset, and whenever the
loaded message has run clear, a tap ignores its pixel inputs completely and flags
nothing.

The top builds the message of a close in the 19 cycles after the line closes. A change
meets the close when the core sees it in those cycles, or sees it earlier and its own
message has not been started when the line closes. A change's own message starts 17
cycles after the core sees a step or line length, once the tap offsets are divided, and 1
cycle after it sees the run bit. Unless the change meets a close or another message, its
message reaches the taps 19 cycles after the core sees a step or line length and 3 cycles
after it sees the run bit, and a line that starts in any later cycle takes it. A change
that meets a close does not enter the close's message, apart from the run bit. The
close's message keeps the step and tap offsets of the message before it, its phase is
moved by the loop with that step, and its compare bit and index are those it would have
had without the change. The change follows in a message of its own, as soon as its
offsets are ready and at the earliest 2 cycles after the close's message. It is a message
sent between closes, so it has compare clear and the close's index, and the next close's
message has compare clear too. A line that starts between the two messages is taken with
the close's message, and the change acts from the line after. A run bit that the core
sees up to 2 cycles before the close's message goes out with that message, with the
compare bit it had, and a rising one is sent again after it in a message of its own. When
the close applies an estimated step, a step or line length change that meets it drops the
estimated step, unless the core sees the change in the last 2 cycles before the close's
message, which then carries the estimated step.

Correlation
~~~~~~~~~~~

Let Y[n] be the integer part (the top 12 bits) of column n of the current line, C the
current line's column count and C' the previous line's, each limited to 1024, and d the
current line's shift. For each lag l of -1, 0 and +1 the tap sums

.. math::

   S_t(l) = \sum_{n \in V} |Y[n] - Y'[n + d + l]|

over the columns V for which n < C and columns n + d - 1 to n + d + 1 all exist in the
previous line (0 ≤ n + d - 1 and n + d + 1 ≤ C' - 1). Each sum saturates at
``0xFFFFFF``.

The line's SAD is usable when the previous line in the line banks was clean, its index is
one less than the current line's, the current message is not reused and has compare set,
and the current line is clean. A line is clean when no protocol error was seen during it.
An unclean line is still written to the line banks and the profile, and an error seen
outside a line sets the error flag of a report (Line reports and line close) without
making a line unclean. The previous-line-valid bit is cleared by a core reset and by an
unclean line.

Line reports and line close
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once the line's last SAD term is summed, 4 cycles after the line's last output (15 cycles
after the line's last input pair with 4 taps per lane, 15 or 16 with 5 or 6), each tap
sends a line report with the line's index, the three sums, the usable flag, an error
flag, the late and overlength flags, and the line's pixel and column counts. The error
flag reports protocol errors seen during the line, and errors outside a line that reach
the pixel input at least 5 cycles before the report is sent (up to 10 cycles after the
line's last input pair with 4 taps per lane) and are not in an earlier report.

A report with the index of the top's last message opens the line, if it is not open yet,
and starts its 8 cycles. The top closes the line when every tap has sent a report,
whatever its index, since the top sent its last message, that of a close or of a change,
or 8 cycles after the line opened, whichever comes first. Reports that arrive between a
close and the next message count for nothing. At the close, a report with another index,
or none, counts as missing. A report with another index neither opens a line nor starts
its 8 cycles, so a line whose four reports all carry a reused index is not closed, and
the top keeps waiting for the expected index. Counting every report toward the close
keeps a tap that took an older message one line early from falling behind for good: its
line closes as soon as the other taps have reported, and the next message reaches it in
time. The late and overlength flags of every report raise their events whatever its
index. The loop updates the phase only when all four reports are present, carry the
expected index, are usable and have no error. Otherwise the phase and the integrator are
held. A missing report or an error flag sets the tap's error bit. A report that is only
unusable sets nothing. After every close the top advances the index and the position and
sends the next message, whether or not it updated the phase.

Sub-pixel offset
~~~~~~~~~~~~~~~~

The top sums the three lags over the four taps, S(l) = Σ_t S_t(l), 26 bits each. When
S(0) is below both S(-1) and S(+1) the error is

.. math::

   e = \operatorname{sign}(S(-1) - S(+1)) \cdot
       \left\lfloor \frac{256\,|S(-1) - S(+1)|}{2\,(S(-1) + S(+1) - 2S(0))} \right\rfloor

in 1/256 column, which lies within half a column. Otherwise e is +128 when S(+1) is
below S(-1), -128 when S(-1) is below S(+1), and 0 when they are equal, and the
interpolation status bit is set. A positive e means that the current line matches the
previous one best at a positive lag, so the array has moved toward lower columns.

PI filter
~~~~~~~~~

With the gains K_p and K_i in units of 1/256 and the integrator I in units of 2^-16
column:

.. math::

   I' = \operatorname{clamp}(I + K_i e,\ -32768,\ 32767) \qquad
   u = K_p e + I' \qquad
   Δφ = -\left((u \cdot s) \gg 16\right)

with an arithmetic shift, where s is the step of the last message sent (``STEP_ACTIVE``),
so Δφ is in units of 2^-22 pixel and its magnitude is below s. When tracking is disabled,
Δφ is zero and I is held.

Every tap's phase moves by the same Δφ and is wrapped into the range 0 to s:

.. list-table::
   :header-rows: 1

   * - φ_t + Δφ
     - New phase
     - Shift d_t
   * - below 0
     - φ_t + Δφ + s
     - +1
   * - 0 to just under s
     - φ_t + Δφ
     - 0
   * - s or more
     - φ_t + Δφ - s
     - -1

A shift of +1 means that column n of the new line lies where column n + 1 of the
previous line lay. The grid thus stays locked however far the array drifts, and a column
index is never more than one column away from the previous line's.

Tap offsets
~~~~~~~~~~~

The four taps see consecutive quarters of the sensor line, each of N_L pixels, set in
the ``LINE_LENGTH`` register. To keep one grid across the taps, tap t's phase is
φ_t = (φ_0 + o_t) mod s with

.. math::

   t N_L = q_t s + r_t, \qquad o_t = (s - r_t) \bmod s

where q_t and r_t come from an exact division in units of 2^-22 pixel. Column 0 of tap t
then lies at whole column

.. math::

   M_t = q_t + [r_t > 0] - [φ_0 + o_t ≥ s]

of tap 0's grid in the same line. The offsets are computed again when the step or the
line length changes. The phases are then derived afresh from φ_0, which is first reduced
modulo the new step, and the message has compare clear. A message that the top sends
between closes, for a changed step or line length, for a rising run bit, or as the first
after a core reset, has compare clear, and so has every later message up to and
including that of the next close, because the top cannot tell which of them the line
then in progress took. A message sent between closes carries the index of the last
message sent. A step update by an estimate comes with a close and clears compare for that
message, and for any message sent before the next close. After
a core reset φ_0 is 0 and I is 0.

Profile and pitch estimate
--------------------------

32-line period
~~~~~~~~~~~~~~

Lines at positions 0 to 15 accumulate the column profile. Lines at positions 16 to 31
read it out to the top and clear it. After a core reset the position restarts at 16, so
the bank is read and cleared before it accumulates, and the estimator discards that
first readout. The position advances from 31 to 0 only once the readout and the estimate
are complete; until then each further line has position 31 again.

Accumulation
~~~~~~~~~~~~

In an accumulating line that is not late, column n of tap t is added to profile column
j = n + f_t, where f_t is the message's frame offset. The top keeps f_t as the sum of the
tap's shifts since the line at position 0, whose frame offset is 0. Columns with j
outside 0 to 1023, and columns from 1024 on, are not accumulated. Word w of the bank
holds column 2w in bits 15 to 0 and column 2w+1 in bits 31 to 16. Columns are paired into
whole words before they reach the bank, so each word is read and written at most once per
line.

Readout
~~~~~~~

In a readout line the top reads the banks word by word through the profile port, tap 0
words 0 to 511 first, then taps 1 to 3, one word every fourth cycle. Each read clears the
word behind it. A tap refuses a read outside its readout lines, and the top repeats it.
A tap accepts reads from the start of a readout line to the start of the next line, its
gap included, but refuses them until the accumulating line before it has been added,
which is when the tap sends that line's report. A line start that the tap ignores with
run clear also ends the window. The 2048 words take about 8,280 cycles, counting the
cycles in which the tap being read accepts reads, and the estimate about 250 more. With
readout lines of 1024 pixels (512 cycles) and the sensor's 48-cycle gap, 16 readout
lines give 8,960 cycles, so the readout and the estimate end inside them. Shorter lines
hold the position at 31 until they end.

Spectrum
~~~~~~~~

The profile of tap t at column j is taken at whole column G = M_t + j of the grid, with
M_t as it was at the line at position 0 of the period. With the bin base b from the
``BIN_BASE`` register, bin k of 0 to 7 sums

.. math::

   X_k = \sum_t \sum_{j=0}^{1023} P_t[j] \, W\!\left(((b + k)\, G) \bmod 4096\right)

where W(a) has the real part T_c(a ≫ 4) and the imaginary part -T_s(a ≫ 4), with
T_c(i) = round(511 cos(2πi/256)) and T_s(i) = round(511 sin(2πi/256)), rounded half away
from zero. With R_k and I_k the magnitudes of the real and imaginary parts of X_k, the
magnitude estimate is m_k = max(R_k, I_k) + ⌊3 min(R_k, I_k) / 8⌋.

Peak and ratio
~~~~~~~~~~~~~~

The peak k* is the first k with the largest m_k. When k* is 0 or 7, or the largest m_k
is 0, the step is held and the hold status bit is set. Otherwise, with :math:`m_-`, :math:`m_0` and :math:`m_+` the
magnitudes at k* - 1, k* and k* + 1,

.. math::

   δ = \operatorname{sign}(m_+ - m_-)
       \left\lfloor \frac{256\,|m_+ - m_-|}{2\,(2m_0 - m_- - m_+)} \right\rfloor

and the peak lies at F = 256 (b + k*) + δ, in 1/256 bin. The measured pitch is 2^20/F
columns, and with the target pitch T from ``PITCH_TARGET`` the new step is

.. math::

   s' = \left\lfloor \frac{s \cdot 2^{20}}{F \cdot T} \right\rfloor

in units of 2^-22, clamped to 1.0 to 2.0 (the clamp sets a status bit). The estimate runs
and raises its events whether or not pitch updates are enabled, and with updates enabled
s' takes effect at the next line at position 0. When that line's close also updates the
phase, the phase moves with the old step and is then reduced modulo s'. An estimate that
gives the step in use changes nothing, and compare stays set. A readout whose period saw
a step change other than its own update is discarded, as is the first readout after a
core reset, and a discarded readout raises no event. The step written in the ``STEP``
register is clamped the same way, and takes effect at the next line start.

Floorplan
---------

The outline is a rectangle 1.6 times as wide as it is high. The four partitions are
stacked on the west side in tap order, tap 0 at the north, with plain channels of 40.32 um
(96 routing tracks) between them and a 20 um strip along the west edge for the pixel input buffers. The
process monitor's keep-out is a square of a fifth of the height in the north-east corner,
and blocks placement and every layer below TopMetal1. East of the partitions, below the
keep-out, the top's own cells are fenced in a region of their area divided by 0.58, next
to the partitions' east pins. The rest of the column carries the output gather and the
clock trunk. Pixel inputs enter on the west edge in tap order, the output bus leaves on
the east edge below the keep-out, and the register port, clock, resets and test ports
are on the south edge.

The partition synthesizes to 16,942 cells at ``TAPS`` 4 and the top's own logic to
27,313, buffers and ties apart, so the block holds about 95,100 cells before placement,
against the statement of work's estimate of about 81,000. The difference is the top's own
logic, twice its estimated 13,000 cells: the pitch estimator's eight multiply-accumulate
units with their 38-bit sums, and the tracking loop's 24-bit phase arithmetic for four
taps. The main sizes follow from the synthesized areas of the frozen RTL:

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Size
   * - Partition
     - cells with scan flops (288,907 um2) at 52% of the free rows, plus the five
       macros with 40 um halos (696,564 um2), over 453.6 um of rows, rounded up to a
       4.8 um step
     - 2,769.6 by 462.0 um
   * - Top's fence
     - own cells with scan flops (450,753 um2) at 58%
     - 777,161 um2, 476 by 1,633 um
   * - Column east of the partitions
     - the fence and the trunk lane, at least a fifth of the height
     - 531.8 um
   * - Die
     - the input strip, a partition, the column, at 1.6 to 1
     - 3,356.6 by 2,097.9 um
   * - Keep-out
     - a fifth of the height
     - 419.6 um square

The utilization targets hold at the start of placement, so the die-area goals follow
from the synthesized areas above, with the partitions at 52% and the top's fence at 58%
of their free rows: the block's outline of 3,356.64 by 2,097.90 um (at most 7,042,000
um2) and the partition's outline of 2,769.6 by 462.0 um (at most 1,279,600 um2). Release
1.4's layouts meet both, at 7,041,895 and 1,279,555 um2 (runs/release_run_88358c2.rst).
Placement, scan stitching and repair add about a tenth to both areas. On the layouts of
commit
``00b1425``, ``make targets`` reads 317,061 um2 of cells in the placed partition's
546,205 um2 of free rows (58.0%), and 63.9% of the top fence's 777,550 um2 of free rows,
about 497,000 um2. The transition limits and the repeaters on long wires raise the
placed fence to 68.7% (533,862 um2).
Sized from those placed areas at the same targets, the partition would be 2,879 um long
and the fence about 857,000 um2, which widens the column by about 4 um, and the die at
1.6 to 1 would be about 3,509 by 2,193 um, or 7.70 mm2.

The partition's bands, pins, power grid, port budgets and scan chains are specified in
the partition floorplan document. Partitions route signals on Metal1 to Metal5 and carry
their grid on Metal5 and TopMetal1. The top routes signals up to TopMetal1 and carries
power on TopMetal2, joined to each partition's TopMetal1 pins. The static IR drop limit of
3% per rail is shared as 2.0% inside a partition and 1.0% at the top.

Spare cells
-----------

Both levels carry groups of spare cells in their base layers, so that a logic change can
be made by the metal and via masks alone. Each group holds enough to build a few gates of
logic and a register bit:

.. list-table::
   :header-rows: 1

   * - Cells
     - In a group
     - Reason
   * - ``sg13g2_inv_1``, ``sg13g2_inv_2``
     - 2, 1
     - inversion, and a stronger one for a longer wire
   * - ``sg13g2_nand2_1``
     - 2
     - with the inverters, any function of two inputs, an AND or an AND-OR
   * - ``sg13g2_nor2_1``
     - 2
     - the OR forms, and a gated enable or clear
   * - ``sg13g2_mux2_1``
     - 1
     - a select, or with the flip-flop a register with a load enable
   * - ``sg13g2_a21oi_1``
     - 1
     - AND-OR-invert in one stage, the partition's most common complex gate
   * - ``sg13g2_buf_2``, ``sg13g2_buf_8``
     - 1, 1
     - repeating a rerouted net, and driving a long wire or a wide fanout
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - a register bit: the scan flip-flop with asynchronous reset that the design's own
       flip-flops use (2,299 of the partition's 2,489), so that a spare register resets
       and times as any other
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 2, 1
     - hold every input of the group

A group is 15 cells and 192.3 um2 (170.6 um2 of spares and 21.8 um2 of ties), in a
footprint of 17.28 by 11.34 um, three rows of 36 sites. Every input is tied: the
flip-flop's data, scan data and scan enable low, so that it never shifts, and its reset
high, inactive; the gates' inputs to whichever tie of the group has room. A tie drives at
most 8 pins, Liberty's fanout limit. The outputs are open and the placement fixed. The
gates, the ties and the tie nets are dont_touch, so that no repair, buffer removal, tie
fanout repair or ECO of the layout flow changes them. The flip-flop is left free, because
the tree builder cannot connect a dont_touch sink, and nothing else touches it, since it
has no timed data path. Every spare cell is named ``spare_<group>_<cell>``.

The spare flip-flop's clock pin joins the level's free-running core clock before the tree
is built: the partition's ``clk`` net, where it joins the band branch of its place
(``flow/pmr_tap/clock_branches.tcl``), and at the top the branch of the trunk that feeds
the top's own ungated registers (``clk_trunk_own_out``), below which the tree stage
builds their tree. The tree builder then takes it as a sink like the registers around it.
After the tree stages of this layout the spare flip-flops' clocks arrived at 2.76 to 3.08
ns in the partition, against a mean of 2.79 ns over its registers, and at 2.89 to 3.38 ns
at the top, against 3.01 ns, at the slow corner: within the 0.5 ns of the mean that
sign-off allows a register on a port path, though the latest register of each level is a
spare. A clock can not be buffered or balanced by metal alone, so a spare flip-flop
joined to the clock only in a change would miss the tree's arrival by the tree's whole
latency, and on a gated branch it would be clocked only while that gate is open. No spare
flip-flop is clocked by ``s_axi_aclk``: a change in the AXI domain uses the spare gates,
or needs a register of its own.

The spare flip-flops stay out of the scan chains: the groups are made after the chains are
stitched, and their scan inputs are tied. A spare register that a change puts to use is
therefore not scanned unless the change also stitches it.

The count of groups is about 1.5% of the level's function cells' area when it is placed.
Metal-only changes are small, a handful of gates each, and this reserve leaves a group
within short reach of every row while it adds less than a point to the utilization:

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare area (um2)
     - Function cells, placed (um2)
     - Share
   * - ``pmr_tap``
     - 24
     - 4,616
     - 327,695
     - 1.41%
   * - ``pmr_top``
     - 40
     - 7,693
     - 502,070
     - 1.53%

No function cell may lie farther than 200 um from the nearest group, measured in x plus y
from the cell's centre to the centre of the group, at the top over the cells of the fence.
A spare gate drives the wire from its group to the cell it serves, and the weakest spares,
``sg13g2_nor2_1`` and ``sg13g2_a21oi_1``, drive 200 um of Metal3 with 5 fF of pins (43 fF
in all) with a transition of 0.59 ns at the slow corner from an input transition of
0.3 ns, inside the limit of 0.87 ns with room for more loads. At 300 um (62 fF) they reach
0.83 ns. The wire into the spare adds at most as much to a net of the existing logic.

The flow places the groups after global placement (``flow/common/spares.tcl``, used by
both levels), and the detailed placer then legalizes the other cells around them. The
positions solve a k-centre problem on the level's free rows, where any cell can stand once
placement and repair are done: the rows less the macros and their halos, the hard
placement blockages and fixed cells, and at the top the rows outside the fence. Each group
takes a footprint of free sites. In the partition the groups stand between the macros and
in the logic bands, 40 um clear of the keep-clear band at the east pins and of the port
diodes beside it. At the top they stand in the fenced column of the top's own cells, none
in the process monitor's keep-out, the channels between the partitions, the trunk lane or
the input strip. On the placed layouts every point of the free rows lay within 164 um
(partition) and 126 um (top) of a group, and the farthest function cell 169.6 um and
132.4 um from one. The top's port buffers in the west input strip are left out of the
distance, since the strip holds no logic.

The spares are in every netlist, in LVS and in each hand-off view, since they exist in
the database from placement on. The cell figures and utilization reports count them apart
from the function's cells: the top's placed report (``own_cells`` and ``spare_cells``),
the partition's cell count, and the floorplan checks, whose utilization targets hold for
the function's cells with the spares given beside them. ``make spare-check``, a step of
``make signoff``, holds the routed databases (or placed ones, given as ``SPARE_TAP_ODB``
and ``SPARE_TOP_ODB``) to this section: the full mix in every group, its ties, open
outputs, fixed placement, dont_touch cells and its flip-flop's clock from ``clk`` through
buffers and off the chains, the count of groups, a share of 1% to 2% of the function
cells' area, and the distance of 200 um. A spare that a change has put to use, because
its output drives a load or an input has left the group's ties, is listed with its group
and must have every input driven, and the rules of ties, open outputs, dont_touch and the
chains then hold for the free spares alone. ``make spare-check-broken`` removes the group
nearest the middle of the die from a copy of each level's database, and in another copy
puts a free inverter and nand of that group to use with one input of the nand left open.
The check must fail on all four copies, on the open input alone in the second.

Metal-only revisions
--------------------

A revision that changes metal and vias alone keeps the base layers of a released layout
and moves its version in ``ID`` (interface document, Register map). Release 1.3 is such
a revision of release 1.2's top, version ``0x02``, which adds ``STATUS`` bit 5
(``EVENT_PENDING``) from 12 spare cells. The bit is in the RTL from release 1.4, a new
layout at version ``0x03``. Release 1.3's patches, patch list, stages and sign-off
configuration stay in ``eco/`` and ``signoff/pmr_top_v02.toml``. They apply to release
1.2's layout and run at the commit of release 1.3 (``0d1c64e``), not in this build.

Cycle budgets
-------------

Pixel latency is counted from the cycle in which the last input pixel that an output
depends on is at ``pix_in_data`` to the cycle in which that output is at
``pix_out_data``. The specification's limit is 16 cycles.

The line loop is counted from the cycle in which the last pixel of a line is at
``pix_in_data`` to the cycle in which every tap holds the next line's corrected start
phase. The specification's limit is 40 cycles, inside the sensor's 48-cycle line gap.

Both limits hold without contention. A configuration change whose message the top sends
between the reports of one line is contention. That line closes on the 8-cycle timer,
and its loop takes up to 42 cycles.

