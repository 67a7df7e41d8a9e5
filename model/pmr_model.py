"""Bit-accurate line-level reference model of Tomar-PMR.

Every value is a Python integer in the units of the Tomar-PMR specification
(pixels in 2^-22 for phase and step, outputs in unsigned 12.4, errors in 1/256
column, the integrator in 2^-16 column).

The specification leaves the following points open, and the model settles them
as stated here:

- The profile and the line banks take unclean lines like clean ones, and only a
  late line or a tap that is not running skips the profile.
- A protocol error seen outside a line marks the next report with the error flag
  but leaves that line clean.
- A line of more than 2048 pixels is reported with a pixel count of 2048.
- The SAD registers are loaded at every close with four present reports of the
  expected index that are all usable, whatever their error flags.
- With tracking disabled the error e is still computed at an update (OFFSET and
  INTERP_EDGE follow it), while the phase, the shifts and the integrator are held.
- When an update and a new step meet at one close, the phase moves by the loop
  first and is then reduced modulo the new step.
- An estimate runs whether or not pitch updates are enabled, and PITCH_EN only
  decides whether its step is applied.
- A held estimate shows 256 (b + k*) in PITCH bits 17 to 0 and sets bit 31.
- A discarded readout (the first after a core reset, or one whose period saw a
  step change by a STEP write or an AXI reset) computes no estimate and raises no
  event.
- A STEP write that comes after the readout of a period and before the next line
  at position 0 counts against the next period.
- A change of LINE_LENGTH alone does not discard a readout.
- Every accepted STEP write loads the clamped value as the active step, and only
  a value that differs from the active step counts as a step change.
- An estimate whose new step equals the active step is not a step change, so the
  next message keeps compare set.
- An AXI reset acts on the core as a write of every configuration register with
  its reset value.
- The staging register and the coefficient banks start at zero.
- A message sent between closes for a changed step or line length, for a rising
  run bit, or as the first after a core reset has compare clear, and so has every
  later message up to and including that of the next close, since the top cannot
  tell which of them the line then in progress took. A step update by an estimate
  comes with a close and clears compare until the next close.
- The frame offset wraps in its 6-bit field.
- With an odd TAPS the centre offset h is TAPS // 2 - 1.
- A report with another index than the expected one does not open a line, so a
  line whose reports all carry a reused index is not closed. Being line-level, the
  model takes every tap that ran a line as reported at its close.
- The reports of a line that was not closed still count toward the next close until
  the top sends a message. When they cover every tap, the next line closes at its
  first report, which the caller marks with the entry key arrival (the report's
  cycle, 0 by default), and the taps that had not yet reported count as missing.
- The top sends a message between closes only when the run bit, the step or the line
  length changes, so a write of CTRL, STEP or LINE_LENGTH that changes none of them
  sends none.
- A line start with no unused message reuses the loaded one and is late even
  when the caller does not flag it.
- A change of CTRL, STEP or LINE_LENGTH that meets a close already under way is
  taken as a write just after that close (Block.meet_close). The close's message
  keeps the step, the tap offsets, the phase update and the compare bit it had,
  and takes only the run bit. The change follows in a message of its own with
  compare clear and the close's index. A line that starts between the two
  messages takes the close's message, and the caller flags it ahead. An AXI reset
  meets a close in the same way, and a run bit that comes too late for the close's
  message is an ordinary write after the close.

The model works line by line, so between two calls of Block.run_line no line is
in progress. By default a tap is then taken as idle, so the coefficient window is
refused only while RUN is set. With strict_idle=True a tap is busy while its latest
message has run set, as the interface document describes, which between lines comes
to the same.

The readout and the estimate are taken as complete at the close of the line at
position 31, which holds for readout lines of 1024 pixels or more per tap. For shorter
lines the caller passes readout_done=False to Block.run_line for the closes at
which the readout is still running.
"""

import math

OKAY = 0
SLVERR = 2

STEP_MIN = 0x400000
STEP_MAX = 0x800000
PHASE_BITS = 22
COLUMNS = 1024
MAX_PIXELS = 2048
MIN_PIXELS = 16
SAD_MAX = 0xFFFFFF
BLOCK_ID = 0x504D5203

EVENT_TAP_ERROR = 0x00F
EVENT_PHASE_LATE = 1 << 4
EVENT_OVERLENGTH = 1 << 5
EVENT_INTERP_EDGE = 1 << 6
EVENT_PITCH_HOLD = 1 << 7
EVENT_STEP_CLAMPED = 1 << 8
EVENT_PITCH_DONE = 1 << 9
EVENT_READOUT_LONG = 1 << 10
EVENT_MASK = 0x7FF

REG_ID = 0x0000
REG_CTRL = 0x0004
REG_STATUS = 0x0008
REG_EVENTS = 0x000C
REG_STEP = 0x0010
REG_LINE_LENGTH = 0x0014
REG_LOOP_GAIN = 0x0018
REG_PITCH_TARGET = 0x001C
REG_BIN_BASE = 0x0020
REG_STEP_ACTIVE = 0x0024
REG_PHASE = 0x0028
REG_LINE = 0x002C
REG_SAD_MINUS = 0x0030
REG_SAD_ZERO = 0x0034
REG_SAD_PLUS = 0x0038
REG_OFFSET = 0x003C
REG_PITCH = 0x0040
REG_TAP_LINE = 0x0050
COEF_BASE = 0x8000
COEF_ALL_BASE = 0xC000

CTRL_RUN = 1
CTRL_TRACK_EN = 2
CTRL_PITCH_EN = 4


# number helpers

def _sign(value):
    return (value > 0) - (value < 0)


def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp_step(step):
    """Return (clamped step, clamped flag) for a 24-bit step value."""
    if step < STEP_MIN:
        return STEP_MIN, True
    if step > STEP_MAX:
        return STEP_MAX, True
    return step, False


def coefficients(word, taps=6):
    """Split a 64-bit coefficient word into TAPS signed coefficients."""
    return [_signed(word >> (10 * k), 10) for k in range(taps)]


def pack_coefficients(values):
    """Pack signed coefficients (tap 0 first) into one coefficient word."""
    word = 0
    for k, value in enumerate(values):
        if not -512 <= value <= 511:
            raise ValueError("coefficient out of range: %d" % value)
        word |= (value & 0x3FF) << (10 * k)
    return word


def interpolation_bank(taps=6):
    """Lanczos interpolation bank of 256 words, each phase summing to 256.

    This is one usable filter for tests, not a filter fixed by the specification.
    """
    h = taps // 2 - 1
    lobes = taps // 2
    bank = []
    for phase in range(256):
        fraction = phase / 256.0
        weights = []
        for k in range(taps):
            x = fraction + h - k
            if x == 0:
                weights.append(1.0)
            elif abs(x) < lobes:
                px = math.pi * x
                weights.append(lobes * math.sin(px) * math.sin(px / lobes) / (px * px))
            else:
                weights.append(0.0)
        total = sum(weights)
        values = [int(math.floor(256 * w / total + 0.5)) for w in weights]
        values[h] += 256 - sum(values)
        bank.append(pack_coefficients(values))
    return bank


# resampling

def output_count(pixel_count, phase, step):
    """Number of outputs of a line: x_n = phase + n*step below pixel_count."""
    limit = pixel_count << PHASE_BITS
    if phase >= limit:
        return 0
    return (limit - phase + step - 1) // step


def resample_line(pixels, phase, step, coef_lane0, coef_lane1, taps=6):
    """Outputs y_n of one tap's line, unsigned 12.4."""
    count = len(pixels)
    if count == 0:
        return []
    h = taps // 2 - 1
    padded = [pixels[0]] * h + list(pixels) + [pixels[-1]] * (taps - h)
    lanes = (
        [coefficients(word, taps) for word in coef_lane0],
        [coefficients(word, taps) for word in coef_lane1],
    )
    outputs = []
    position = phase
    for n in range(output_count(count, phase, step)):
        index = position >> PHASE_BITS
        polyphase = (position >> (PHASE_BITS - 8)) & 0xFF
        weights = lanes[n & 1][polyphase]
        window = padded[index:index + taps]
        accumulator = sum(c * p for c, p in zip(weights, window))
        outputs.append(min(65535, max(0, (accumulator + 8) >> 4)))
        position += step
    return outputs


# correlation

def sad(current, previous, shift):
    """Return (S(-1), S(0), S(+1)) of one tap's line against its previous line."""
    columns = min(len(current), COLUMNS)
    previous_columns = min(len(previous), COLUMNS)
    current_top = [y >> 4 for y in current[:columns]]
    previous_top = [y >> 4 for y in previous[:previous_columns]]
    sums = [0, 0, 0]
    for n in range(columns):
        centre = n + shift
        if centre - 1 < 0 or centre + 1 > previous_columns - 1:
            continue
        value = current_top[n]
        for lag in range(3):
            sums[lag] += abs(value - previous_top[centre + lag - 1])
    return tuple(min(total, SAD_MAX) for total in sums)


def interpolate(s_minus, s_zero, s_plus):
    """Return (e, edge): the sub-column error in 1/256 column and the edge status."""
    if s_zero < s_minus and s_zero < s_plus:
        difference = s_minus - s_plus
        denominator = 2 * (s_minus + s_plus - 2 * s_zero)
        return _sign(difference) * ((256 * abs(difference)) // denominator), False
    if s_plus < s_minus:
        return 128, True
    if s_minus < s_plus:
        return -128, True
    return 0, True


# tracking loop

def pi_update(integrator, e, kp, ki, step):
    """Return (new integrator, phase change in 2^-22 pixel)."""
    integrator = min(32767, max(-32768, integrator + ki * e))
    control = kp * e + integrator
    return integrator, -((control * step) >> 16)


def wrap_phase(phase, delta_phase, step):
    """Return (new phase in [0, step), column shift)."""
    value = phase + delta_phase
    if value < 0:
        return value + step, 1
    if value >= step:
        return value - step, -1
    return value, 0


def tap_offsets(step, line_length):
    """Return (o_t, q_t, r_t) of taps 0 to 3."""
    result = []
    for t in range(4):
        quotient, remainder = divmod((t * line_length) << PHASE_BITS, step)
        result.append(((step - remainder) % step, quotient, remainder))
    return result


def tap_phases(step, line_length, phase0):
    """Start phases phi_t of taps 0 to 3 for tap 0's phase phase0."""
    return [(phase0 + offset) % step for offset, _, _ in tap_offsets(step, line_length)]


def column_base(step, line_length, phase0):
    """Whole column M_t of tap 0's grid at which column 0 of tap t lies."""
    bases = []
    for offset, quotient, remainder in tap_offsets(step, line_length):
        bases.append(quotient + (remainder > 0) - (phase0 + offset >= step))
    return bases


# profile and pitch estimate

def profile_accumulate(profile, outputs, frame):
    """Add the integer parts of a line's columns to the profile, in place."""
    for n in range(min(len(outputs), COLUMNS)):
        column = n + frame
        if 0 <= column < COLUMNS:
            profile[column] = (profile[column] + (outputs[n] >> 4)) & 0xFFFF


def _round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return int(magnitude) if value >= 0 else -int(magnitude)


_COSINE = tuple(_round_half_away(511 * math.cos(2 * math.pi * i / 256)) for i in range(256))
_SINE = tuple(_round_half_away(511 * math.sin(2 * math.pi * i / 256)) for i in range(256))


def sine_table():
    """Return (T_c, T_s), 256 entries each."""
    return list(_COSINE), list(_SINE)


def spectrum_sums(profiles, column_bases, bin_base):
    """Complex bin sums X_k as (real, imaginary) pairs for k = 0 to 7."""
    sums = []
    for k in range(8):
        frequency = bin_base + k
        real = 0
        imaginary = 0
        for profile, base in zip(profiles, column_bases):
            for j, value in enumerate(profile):
                if value:
                    angle = ((frequency * (base + j)) % 4096) >> 4
                    real += value * _COSINE[angle]
                    imaginary -= value * _SINE[angle]
        sums.append((real, imaginary))
    return sums


def magnitude(real, imaginary):
    larger = max(abs(real), abs(imaginary))
    smaller = min(abs(real), abs(imaginary))
    return larger + (3 * smaller) // 8


def spectrum(profiles, column_bases, bin_base):
    """Magnitude estimates m_k of the eight bins from bin_base on."""
    return [magnitude(re, im) for re, im in spectrum_sums(profiles, column_bases, bin_base)]


def estimate(magnitudes, bin_base, step, target):
    """Return (F or None, new step, held, clamped)."""
    peak = max(magnitudes)
    k = magnitudes.index(peak)
    if k in (0, 7) or peak == 0:
        return None, step, True, False

    m_minus, m_plus = magnitudes[k - 1], magnitudes[k + 1]
    difference = m_plus - m_minus
    denominator = 2 * (2 * peak - m_minus - m_plus)
    delta = _sign(difference) * ((256 * abs(difference)) // denominator)
    frequency = 256 * (bin_base + k) + delta

    target = max(target & 0x1F, 2)
    new_step, clamped = clamp_step((step << 20) // (frequency * target))
    return frequency, new_step, False, clamped


# block

class _Tap:
    def __init__(self):
        self.banks = [[0] * 256, [0] * 256]
        self.profile = [0] * COLUMNS
        self.line_bank = []
        self.line_index = 0
        self.line_valid = False
        self.pending = None
        self.loaded = None
        self.before_close = None
        self.ahead = None


class Block:
    """Line-level model of pmr_top with its four partitions.

    Register accesses are taken as full-width AXI4-Lite transfers between lines.
    Block.run_line presents one line per tap and then performs the line close.

    The state is kept in plain attributes: step (the active step), phase0 and
    phases (phi_0 and phi_t of the next message), shifts, frames, integrator,
    index, position, events, sad_minus, sad_zero, sad_plus, offset, pitch,
    pitch_held, profiles, period_bases (M_t of the period), magnitudes (of the
    last estimate) and last_close (a summary of the last line close).
    """

    def __init__(self, taps=6, strict_idle=False):
        self.taps = taps
        self.strict_idle = strict_idle
        self.tap = [_Tap() for _ in range(4)]
        self.events = 0
        self._set_axi_defaults()
        self._run_seen = False
        self.period_bases = None
        self.core_reset()

    # resets

    def _set_axi_defaults(self):
        self.ctrl = 0
        self.step_register = 0x600000
        self.line_length = 0x800
        self.loop_gain = 0x1040
        self.pitch_target = 0x8
        self.bin_base = 0x1FC
        self.staging = 0

    def axi_reset(self):
        self._set_axi_defaults()
        self._load_step(self.step_register)
        self._reconfigure()

    def core_reset(self):
        for tap in self.tap:
            tap.pending = None
            tap.loaded = None
            tap.before_close = None
            tap.ahead = None
            tap.line_valid = False

        self.events = 0
        self.step = self.step_register
        self.phase0 = 0
        self.integrator = 0
        self.index = 0
        self.position = 16
        self.shifts = [0, 0, 0, 0]
        self.frames = [0, 0, 0, 0]
        self.grid_length = self.line_length
        self.compare_blocked = True
        self.hold_compare = True
        self._run_seen = False
        self.reported = [None, None, None, None]
        self._sent = None

        self.sad_minus = 0
        self.sad_zero = 0
        self.sad_plus = 0
        self.offset = 0
        self.pitch = 0
        self.pitch_held = False
        self.tap_line = [0, 0, 0, 0]

        self.discard_readout = True
        self.period_disturbed = False
        self.magnitudes = None
        self.last_close = None
        self._reconfigure()

    # configuration and messages

    def _load_step(self, value):
        if value != self.step:
            self.step = value
            self.period_disturbed = True
            self._grid_change()

    def _grid_change(self, hold=True):
        self.phase0 %= self.step
        self.grid_length = self.line_length
        self.compare_blocked = True
        if hold:
            self.hold_compare = True

    def _reconfigure(self):
        run = bool(self.ctrl & CTRL_RUN)
        if run and not self._run_seen:
            self.compare_blocked = True
            self.hold_compare = True
        self._run_seen = run
        if self.line_length != self.grid_length:
            self._grid_change()
        self._send(always=False)

    @property
    def phases(self):
        return tap_phases(self.step, self.grid_length, self.phase0)

    @property
    def column_bases(self):
        return column_base(self.step, self.grid_length, self.phase0)

    def _build(self, t):
        return {
            "phase": self.phases[t],
            "step": self.step,
            "shift": self.shifts[t],
            "frame": self.frames[t],
            "index": self.index,
            "position": self.position,
            "compare": not self.compare_blocked,
            "run": bool(self.ctrl & CTRL_RUN),
        }

    def _send(self, always=True):
        sent = (self.step, self.grid_length, bool(self.ctrl & CTRL_RUN))
        if always or sent != self._sent:
            self.reported = [None, None, None, None]
        self._sent = sent
        for t, tap in enumerate(self.tap):
            tap.pending = self._build(t)

    def message(self, t):
        """The message that tap t would load at its next line start (None if none)."""
        tap = self.tap[t]
        message = tap.pending if tap.pending is not None else tap.loaded
        return dict(message) if message is not None else None

    # state views

    @property
    def profiles(self):
        return [tap.profile for tap in self.tap]

    @property
    def kp(self):
        return self.loop_gain & 0xFF

    @property
    def ki(self):
        return (self.loop_gain >> 8) & 0xFF

    def tap_idle(self, t):
        if not self.strict_idle:
            return True
        return not self.message(t)["run"]

    @property
    def status(self):
        idle = sum(1 << t for t in range(4) if self.tap_idle(t))
        return idle | ((idle == 0xF) << 4) | (bool(self.events) << 5)

    # register port

    def _coefficient_target(self, addr):
        if COEF_BASE <= addr < COEF_ALL_BASE:
            offset = addr - COEF_BASE
            return [offset >> 12], (offset >> 11) & 1, (offset >> 3) & 0xFF, (offset >> 2) & 1
        if COEF_ALL_BASE <= addr < COEF_ALL_BASE + 0x1000:
            offset = addr - COEF_ALL_BASE
            return [0, 1, 2, 3], (offset >> 11) & 1, (offset >> 3) & 0xFF, (offset >> 2) & 1
        return None

    def _coefficient_open(self):
        return not (self.ctrl & CTRL_RUN) and bool(self.status & 0x10)

    def read(self, addr):
        """Return (value, resp) of a read of a byte address."""
        if addr & 3 or not 0 <= addr <= 0xFFFF:
            return 0, SLVERR

        target = self._coefficient_target(addr)
        if target is not None:
            if not self._coefficient_open():
                return 0, SLVERR
            taps, lane, phase, half = target
            word = self.tap[taps[0]].banks[lane][phase]
            return (word >> (32 * half)) & 0xFFFFFFFF, OKAY

        if REG_TAP_LINE <= addr < REG_TAP_LINE + 16:
            return self.tap_line[(addr - REG_TAP_LINE) >> 2], OKAY

        values = {
            REG_ID: BLOCK_ID,
            REG_CTRL: self.ctrl,
            REG_STATUS: self.status,
            REG_EVENTS: self.events,
            REG_STEP: self.step_register,
            REG_LINE_LENGTH: self.line_length,
            REG_LOOP_GAIN: self.loop_gain,
            REG_PITCH_TARGET: self.pitch_target,
            REG_BIN_BASE: self.bin_base,
            REG_STEP_ACTIVE: self.step,
            REG_PHASE: self.phase0,
            REG_LINE: self.index | (self.position << 16),
            REG_SAD_MINUS: self.sad_minus,
            REG_SAD_ZERO: self.sad_zero,
            REG_SAD_PLUS: self.sad_plus,
            REG_OFFSET: self.offset & 0x1FF,
            REG_PITCH: (self.pitch & 0x3FFFF) | (self.pitch_held << 31),
        }
        if addr not in values:
            return 0, SLVERR
        return values[addr], OKAY

    def write(self, addr, value, strobe=0xF):
        """Write a byte address and return resp."""
        if addr & 3 or not 0 <= addr <= 0xFFFF or strobe != 0xF:
            return SLVERR
        value &= 0xFFFFFFFF

        target = self._coefficient_target(addr)
        if target is not None:
            if not self._coefficient_open():
                return SLVERR
            taps, lane, phase, half = target
            if half == 0:
                self.staging = value
            else:
                for t in taps:
                    self.tap[t].banks[lane][phase] = self.staging | (value << 32)
            return OKAY

        if addr == REG_CTRL:
            self.ctrl = value & 0x7
            self._reconfigure()
        elif addr == REG_EVENTS:
            self.events &= ~value & EVENT_MASK
        elif addr == REG_STEP:
            self.step_register, clamped = clamp_step(value & 0xFFFFFF)
            if clamped:
                self.events |= EVENT_STEP_CLAMPED
            self._load_step(self.step_register)
            self._reconfigure()
        elif addr == REG_LINE_LENGTH:
            self.line_length = value & 0xFFF
            self._reconfigure()
        elif addr == REG_LOOP_GAIN:
            self.loop_gain = value & 0xFFFF
        elif addr == REG_PITCH_TARGET:
            self.pitch_target = value & 0x1F
        elif addr == REG_BIN_BASE:
            self.bin_base = value & 0x3FF
        elif addr in (REG_ID, REG_STATUS, REG_STEP_ACTIVE, REG_PHASE, REG_LINE,
                      REG_SAD_MINUS, REG_SAD_ZERO, REG_SAD_PLUS, REG_OFFSET, REG_PITCH):
            pass
        elif REG_TAP_LINE <= addr < REG_TAP_LINE + 16:
            pass
        else:
            return SLVERR
        return OKAY

    def meet_close(self, change):
        """Make change(), register writes or an AXI reset, meet the last close while it is under way.

        The close's message stays as it was built, apart from the run bit, and is kept
        for a line that starts before the change's own message arrives (flag ahead).
        A step or line length change at a close that applies an estimated step is
        not covered, since the estimate is dropped in that case.
        """
        close = self.last_close
        if close is None:
            raise ValueError("no close under way")
        closing = [tap.pending for tap in self.tap]
        grid = (self.step, self.grid_length)
        change()
        estimate = close["estimate"]
        if estimate is not None and estimate["applied"] and (self.step, self.grid_length) != grid:
            raise ValueError("a step or line length change at a close with a step update")
        run = bool(self.ctrl & CTRL_RUN)
        for tap, message in zip(self.tap, closing):
            tap.ahead = None if message is None else dict(message, run=run)

    # lines

    def _process(self, t, entry):
        tap = self.tap[t]
        early = bool(entry.get("early"))
        ahead = bool(entry.get("ahead"))
        if ahead and tap.ahead is None:
            raise ValueError("an ahead line needs a change that met the last close")
        unused = tap.before_close if early else tap.ahead if ahead else tap.pending
        late = bool(entry.get("late")) or unused is None
        if not late:
            tap.loaded = unused
            if early:
                # the message of the last close reaches the tap after this line start and stays pending
                tap.before_close = None
            elif not ahead:
                tap.pending = None
        # the close's message of a met change serves this line start only
        tap.ahead = None
        message = tap.loaded
        if message is None or not message["run"]:
            return [], None

        pixels = list(entry["pixels"])
        if not pixels or len(pixels) % 2:
            raise ValueError("a line holds an even number of pixels, at least two")
        if any(not 0 <= p <= 0xFFF for p in pixels):
            raise ValueError("pixel values are 12-bit")
        error = bool(entry.get("error"))
        if len(pixels) > MAX_PIXELS:
            pixels = pixels[:MAX_PIXELS]
            error = True
        if len(pixels) < MIN_PIXELS:
            error = True
        if late:
            self.events |= EVENT_PHASE_LATE

        outputs = resample_line(pixels, message["phase"], message["step"],
                                tap.banks[0], tap.banks[1], self.taps)
        overlength = len(outputs) > COLUMNS
        if overlength:
            self.events |= EVENT_OVERLENGTH

        s_minus, s_zero, s_plus = sad(outputs, tap.line_bank, message["shift"])
        usable = (tap.line_valid
                  and (tap.line_index + 1) & 0xFF == message["index"]
                  and not late
                  and message["compare"]
                  and not error)
        tap.line_bank = outputs[:COLUMNS]
        tap.line_index = message["index"]
        tap.line_valid = not error

        if not late and message["position"] < 16:
            profile_accumulate(tap.profile, outputs, message["frame"])

        report = {
            "index": message["index"],
            "usable": usable,
            "error": error or bool(entry.get("stray_error")),
            "late": late,
            "overlength": overlength,
            "sad_minus": s_minus,
            "sad_zero": s_zero,
            "sad_plus": s_plus,
            "pixels": len(pixels),
            "columns": len(outputs),
        }
        self.tap_line[t] = (len(pixels) & 0xFFF) | ((len(outputs) & 0xFFF) << 16)
        return outputs, report

    def run_line(self, lines, readout_done=True):
        """Run one line in every tap and close it.

        lines holds one entry per tap, None or a dict with pixels and the optional
        flags error, stray_error, late, early and ahead. An early tap starts its line
        before the message of the last close reaches it, so it loads the message that
        was unused before that close, and the new one stays pending. An ahead tap
        starts its line after the last close's message and before the message of a
        change that met that close (meet_close), which stays pending. An entry's
        arrival orders its report against the others' when the order decides the
        close. The result holds (outputs, report) per tap. With readout_done=False a
        close at position 31 finds the readout still running, so the position stays
        at 31.
        """
        if len(lines) != 4:
            raise ValueError("one entry per tap")
        if self.position == 0:
            self.period_bases = self.column_bases

        results = [([], None) if entry is None else self._process(t, entry)
                   for t, entry in enumerate(lines)]
        counted = self._counted(lines, [report for _, report in results])
        if counted is not None:
            self._close(counted, readout_done)
        else:
            self.last_close = None
        return results

    def _counted(self, lines, reports):
        """The reports that the close counts, or None when no report opens the line.

        The reports arrive in the order of their entries' arrival, and the line closes
        in the cycle in which every tap has reported since the last message, counting
        the reports of a line that was not closed.
        """
        counted = list(self.reported)
        arrivals = {t: lines[t].get("arrival", 0) for t in range(4) if reports[t] is not None}
        opened = None
        for arrival in sorted(set(arrivals.values())):
            if opened is not None and arrival - opened >= 8:
                raise ValueError("the model takes a line's reports within 8 cycles of its opening")
            group = [t for t in arrivals if arrivals[t] == arrival]
            for t in group:
                counted[t] = reports[t]
            if opened is None and any(reports[t]["index"] == self.index for t in group):
                opened = arrival
            if opened is not None and all(report is not None for report in counted):
                break
        if opened is None:
            self.reported = counted
            return None
        return counted

    def _close(self, reports, readout_done):
        present = [r is not None and r["index"] == self.index for r in reports]
        for t, report in enumerate(reports):
            if not present[t] or report["error"]:
                self.events |= 1 << t

        close = {"index": self.index, "present": present, "updated": False,
                 "e": None, "edge": None, "delta_phase": 0, "estimate": None}
        usable = all(present) and all(r["usable"] for r in reports)
        if usable:
            self.sad_minus = sum(r["sad_minus"] for r in reports)
            self.sad_zero = sum(r["sad_zero"] for r in reports)
            self.sad_plus = sum(r["sad_plus"] for r in reports)

        shifts = [0, 0, 0, 0]
        if usable and not any(r["error"] for r in reports):
            e, edge = interpolate(self.sad_minus, self.sad_zero, self.sad_plus)
            self.offset = e
            if edge:
                self.events |= EVENT_INTERP_EDGE
            close.update(updated=True, e=e, edge=edge)
            if self.ctrl & CTRL_TRACK_EN:
                self.integrator, delta = pi_update(self.integrator, e, self.kp, self.ki, self.step)
                shifts = [wrap_phase(phase, delta, self.step)[1] for phase in self.phases]
                self.phase0 = wrap_phase(self.phase0, delta, self.step)[0]
                close["delta_phase"] = delta
        self.shifts = shifts
        close["shifts"] = list(shifts)
        self.compare_blocked = self.hold_compare
        self.hold_compare = False

        self.index = (self.index + 1) & 0xFF
        if self.position == 31:
            if readout_done:
                close["estimate"] = self._readout()
                self.position = 0
            else:
                self.events |= EVENT_READOUT_LONG
        else:
            self.position += 1

        if self.position == 0:
            self.frames = [0, 0, 0, 0]
        else:
            self.frames = [((f + d + 32) & 63) - 32 for f, d in zip(self.frames, shifts)]

        self.last_close = close
        for tap in self.tap:
            tap.before_close = tap.pending
            tap.ahead = None
        self._send()

    def _readout(self):
        profiles = []
        for tap in self.tap:
            profiles.append(tap.profile)
            tap.profile = [0] * COLUMNS

        discard = self.discard_readout or self.period_disturbed
        self.discard_readout = False
        self.period_disturbed = False
        if discard:
            return None

        self.magnitudes = spectrum(profiles, self.period_bases, self.bin_base)
        frequency, new_step, held, clamped = estimate(
            self.magnitudes, self.bin_base, self.step, self.pitch_target)
        self.events |= EVENT_PITCH_DONE
        if held:
            self.events |= EVENT_PITCH_HOLD
        if clamped:
            self.events |= EVENT_STEP_CLAMPED
        self.pitch_held = held
        if held:
            self.pitch = 256 * (self.bin_base + self.magnitudes.index(max(self.magnitudes)))
        else:
            self.pitch = frequency
        applied = bool(self.ctrl & CTRL_PITCH_EN) and not held and new_step != self.step
        if applied:
            self.step = new_step
            self._grid_change(hold=False)
        return {"profiles": profiles, "magnitudes": self.magnitudes, "frequency": frequency,
                "step": new_step, "held": held, "clamped": clamped, "applied": applied}
