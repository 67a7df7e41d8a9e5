import unittest

from model.pmr_model import (
    column_base, interpolate, pi_update, tap_offsets, tap_phases, wrap_phase,
)


class Interpolation(unittest.TestCase):

    def test_minimum_not_below_plus(self):
        # S(0) above S(+1): the fallback, not a division by a negative curvature
        self.assertEqual(interpolate(1000, 610, 200), (128, True))

    def test_zero_curvature(self):
        # S(-1) + S(+1) = 2 S(0): the fallback, not a division by zero
        self.assertEqual(interpolate(1000, 600, 200), (128, True))

    def test_fallback_mirrored(self):
        self.assertEqual(interpolate(200, 610, 1000), (-128, True))
        self.assertEqual(interpolate(200, 600, 1000), (-128, True))

    def test_flat_line(self):
        self.assertEqual(interpolate(500, 500, 500), (0, True))
        self.assertEqual(interpolate(0, 0, 0), (0, True))
        self.assertEqual(interpolate(300, 500, 300), (0, True))

    def test_strict_minimum_positive(self):
        # 256 * 600 / (2 * (1400 - 200)) = 64
        self.assertEqual(interpolate(1000, 100, 400), (64, False))

    def test_strict_minimum_negative(self):
        self.assertEqual(interpolate(400, 100, 1000), (-64, False))
        # 256 * 599 / 2402 = 63.8, truncated in magnitude
        self.assertEqual(interpolate(401, 100, 1000), (-63, False))
        self.assertEqual(interpolate(1000, 100, 401), (63, False))

    def test_symmetric_minimum(self):
        self.assertEqual(interpolate(500, 100, 500), (0, False))

    def test_within_half_column(self):
        # S(0) one below S(+1) with a large S(-1) stays below +128
        self.assertEqual(interpolate(10 ** 6, 999, 1000), (127, False))
        self.assertEqual(interpolate(1000, 999, 10 ** 6), (-127, False))


class Filter(unittest.TestCase):

    def test_proportional_and_integral(self):
        # I' = 16 * 64 = 1024, u = 64 * 64 + 1024 = 5120, s / 2^16 = 96
        self.assertEqual(pi_update(0, 64, 64, 16, 0x600000), (1024, -491520))

    def test_arithmetic_shift(self):
        # u s = -4194305, shifted right by 16 gives -65
        self.assertEqual(pi_update(0, -1, 1, 0, 0x400001), (0, 65))
        self.assertEqual(pi_update(0, 1, 1, 0, 0x400001), (0, -64))

    def test_integrator_clamp(self):
        self.assertEqual(pi_update(32000, 128, 0, 255, 0x400000)[0], 32767)
        self.assertEqual(pi_update(-32000, -128, 0, 255, 0x400000)[0], -32768)

    def test_magnitude_below_step(self):
        for step in (0x400000, 0x666666, 0x800000):
            _, delta = pi_update(32767, 128, 255, 255, step)
            self.assertLess(-delta, step)
            _, delta = pi_update(-32768, -128, 255, 255, step)
            self.assertLess(delta, step)

    def test_integrator_held_at_zero_gain(self):
        self.assertEqual(pi_update(-700, 100, 0, 0, 0x400000), (-700, 700 * 64))


class Wrap(unittest.TestCase):
    STEP = 0x600000

    def test_cases(self):
        self.assertEqual(wrap_phase(100, -200, self.STEP), (self.STEP - 100, 1))
        self.assertEqual(wrap_phase(100, -100, self.STEP), (0, 0))
        self.assertEqual(wrap_phase(self.STEP - 1, 1, self.STEP), (0, -1))
        self.assertEqual(wrap_phase(self.STEP - 2, 1, self.STEP), (self.STEP - 1, 0))
        self.assertEqual(wrap_phase(5, 0, self.STEP), (5, 0))

    def test_drift_both_ways(self):
        # the array drifts 0.1 pixel per line for 100 lines and then back. The
        # error of each line is the drift against the grid's own motion since the
        # previous line, as the correlator would measure it.
        step = 0x666666
        kp, ki = 64, 128
        phase = step // 2
        integrator = 0
        grid = 0
        array = 0
        velocity = 0
        shifts = []
        previous_grid = grid
        for line in range(200):
            velocity = 0x66666 if line < 100 else -0x66666
            array += velocity
            motion = velocity - (grid - previous_grid)
            e = max(-128, min(128, -((motion * 256) // step)))
            integrator, delta = pi_update(integrator, e, kp, ki, step)
            previous_grid = grid
            phase, shift = wrap_phase(phase, delta, step)
            grid += delta
            shifts.append(shift)
            self.assertGreaterEqual(phase, 0)
            self.assertLess(phase, step)

        self.assertIn(1, shifts)
        self.assertIn(-1, shifts)
        self.assertIn(-1, shifts[:100])
        self.assertIn(1, shifts[100:])
        # the phase and the shifts account for every move of the grid
        self.assertEqual(step // 2 + grid, phase - step * sum(shifts))


class TapOffsets(unittest.TestCase):
    STEPS = (0x400000, 0x400001, 0x555555, 0x600000, 0x666666, 0x7FFFFF, 0x800000)
    LENGTHS = (16, 100, 512, 1000, 1024, 2048, 4095)

    def test_identity(self):
        for step in self.STEPS:
            for length in self.LENGTHS:
                for phase0 in (0, 1, step // 3, step - 1):
                    phases = tap_phases(step, length, phase0)
                    bases = column_base(step, length, phase0)
                    for t in range(4):
                        self.assertLess(phases[t], step)
                        self.assertGreaterEqual(phases[t], 0)
                        self.assertEqual(((t * length) << 22) + phases[t] - phase0,
                                         bases[t] * step)

    def test_step_1_6(self):
        # 2048 pixels = 1280.0001 steps of 0x666666
        offsets = tap_offsets(0x666666, 2048)
        self.assertEqual(offsets[0], (0, 0, 0))
        self.assertEqual(offsets[1], (0x666666 - 512, 1280, 512))
        self.assertEqual(offsets[3], (0x666666 - 1536, 3840, 1536))
        self.assertEqual(column_base(0x666666, 2048, 0), [0, 1281, 2561, 3841])
        self.assertEqual(column_base(0x666666, 2048, 2000), [0, 1280, 2560, 3840])

    def test_exact_division(self):
        # 512 pixels are exactly 256 steps of 2.0, so no offset
        self.assertEqual(tap_offsets(0x800000, 512),
                         [(0, 0, 0), (0, 256, 0), (0, 512, 0), (0, 768, 0)])
        self.assertEqual(column_base(0x800000, 512, 0x7FFFFF), [0, 256, 512, 768])

    def test_step_1_5(self):
        # 1000 pixels = 666 steps and 1.0 pixel, so tap 1 starts half a step later
        offsets = tap_offsets(0x600000, 1000)
        self.assertEqual(offsets[1], (0x200000, 666, 0x400000))
        self.assertEqual(tap_phases(0x600000, 1000, 0), [0, 0x200000, 0x400000, 0])
        self.assertEqual(column_base(0x600000, 1000, 0), [0, 667, 1334, 2000])
        self.assertEqual(column_base(0x600000, 1000, 0x400000), [0, 666, 1333, 2000])


if __name__ == "__main__":
    unittest.main()
