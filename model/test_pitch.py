import math
import unittest
from decimal import Decimal, getcontext

from model.pmr_model import (
    column_base, estimate, magnitude, sine_table, spectrum, spectrum_sums,
)


def exact_cosine(i):
    # taylor series in 60-digit decimals, independent of the float library
    getcontext().prec = 60
    pi = Decimal("3.14159265358979323846264338327950288419716939937510582097494")
    x = 2 * pi * i / 256
    term = Decimal(1)
    total = Decimal(1)
    for k in range(1, 80):
        term = -term * x * x / ((2 * k - 1) * (2 * k))
        total += term
    return total


def round_half_away(value):
    magnitude_ = int((abs(value) + Decimal("0.5")).to_integral_value(rounding="ROUND_FLOOR"))
    return magnitude_ if value >= 0 else -magnitude_


class SineTable(unittest.TestCase):

    def test_known_entries(self):
        cosine, sine = sine_table()
        self.assertEqual(len(cosine), 256)
        self.assertEqual(len(sine), 256)
        self.assertEqual((cosine[0], sine[0]), (511, 0))
        self.assertEqual((cosine[32], sine[32]), (361, 361))
        self.assertEqual((cosine[64], sine[64]), (0, 511))
        self.assertEqual((cosine[128], sine[128]), (-511, 0))
        self.assertEqual((cosine[192], sine[192]), (0, -511))
        self.assertEqual((cosine[96], sine[96]), (-361, 361))

    def test_against_decimal_evaluation(self):
        cosine, sine = sine_table()
        for i in range(256):
            self.assertEqual(cosine[i], round_half_away(511 * exact_cosine(i)), i)
            self.assertEqual(sine[i], round_half_away(511 * exact_cosine(i - 64)), i)

    def test_symmetry(self):
        cosine, sine = sine_table()
        for i in range(256):
            self.assertEqual(sine[i], cosine[(i - 64) % 256])
            self.assertEqual(cosine[i], cosine[(256 - i) % 256])
            self.assertEqual(sine[i], -sine[(256 - i) % 256])


class Magnitude(unittest.TestCase):

    def test_alpha_max_beta_min(self):
        self.assertEqual(magnitude(800, 0), 800)
        self.assertEqual(magnitude(-800, 0), 800)
        self.assertEqual(magnitude(0, -800), 800)
        # 800 + floor(3 * 300 / 8) = 800 + 112
        self.assertEqual(magnitude(-300, 800), 912)
        self.assertEqual(magnitude(800, 800), 1100)


class Spectrum(unittest.TestCase):

    def test_single_column(self):
        # one column of value 10 at G = 3 in tap 1: X_k = 10 W((b + k) 3 mod 4096)
        profiles = [[0] * 1024 for _ in range(4)]
        profiles[1][2] = 10
        cosine, sine = sine_table()
        sums = spectrum_sums(profiles, [0, 1, 2, 3], 100)
        for k, (real, imaginary) in enumerate(sums):
            angle = ((100 + k) * 3 % 4096) >> 4
            self.assertEqual(real, 10 * cosine[angle])
            self.assertEqual(imaginary, -10 * sine[angle])

    def test_angle_wraps_modulo_4096(self):
        profiles = [[0] * 1024 for _ in range(4)]
        profiles[3][1023] = 1
        sums = spectrum_sums(profiles, [0, 0, 0, 4000], 1023)
        cosine, sine = sine_table()
        angle = (1023 * 5023 % 4096) >> 4
        self.assertEqual(sums[0], (cosine[angle], -sine[angle]))

    def test_constant_profile_bin_zero(self):
        # bin 0 sums every column with W = 511
        profiles = [[7] * 1024 for _ in range(4)]
        magnitudes = spectrum(profiles, [0, 1024, 2048, 3072], 0)
        self.assertEqual(magnitudes[0], 7 * 4096 * 511)
        self.assertEqual(magnitudes[1:], [0] * 7)


def periodic_profiles(bases, pitch):
    def column(g):
        return int(math.floor(16 * (2000 + 1000 * math.cos(2 * math.pi * g / pitch)) + 0.5))
    return [[column(base + j) for j in range(1024)] for base in bases]


class JoinedProfile(unittest.TestCase):
    # 2048 pixels per tap at step 1.6 give 1280 columns, of which 1024 reach the
    # profile, so the taps join at M_t = 1281 t and not at 1024 t.

    STEP = 0x666666
    BIN_BASE = 406

    def test_pitch_10_columns(self):
        true_frequency = 2 ** 20 / 10
        for phase0 in (0, 0x200000, self.STEP - 1):
            bases = column_base(self.STEP, 2048, phase0)
            profiles = periodic_profiles(bases, 10)
            frequency, new_step, held, clamped = estimate(
                spectrum(profiles, bases, self.BIN_BASE), self.BIN_BASE, self.STEP, 10)
            self.assertFalse(held)
            self.assertFalse(clamped)
            self.assertLess(abs(frequency - true_frequency) / true_frequency, 0.001)
            self.assertLess(abs(new_step - self.STEP) / self.STEP, 0.001)

    def test_join_at_1024_is_biased(self):
        # the same profile taken as if the taps joined at 1024 columns
        true_frequency = 2 ** 20 / 10
        profiles = periodic_profiles(column_base(self.STEP, 2048, 0), 10)
        flat = [0, 1024, 2048, 3072]
        frequency, _, _, _ = estimate(
            spectrum(profiles, flat, self.BIN_BASE), self.BIN_BASE, self.STEP, 10)
        self.assertGreater(abs(frequency - true_frequency) / true_frequency, 0.003)


class Estimate(unittest.TestCase):

    def test_interpolated_peak(self):
        # k* = 3, delta = sign(700 - 500) floor(256 * 200 / (2 * (2000 - 1200))) = 32
        magnitudes = [0, 100, 500, 1000, 700, 100, 0, 0]
        frequency, new_step, held, clamped = estimate(magnitudes, 508, 0x600000, 8)
        self.assertEqual(frequency, 256 * 511 + 32)
        self.assertEqual(new_step, (0x600000 << 20) // (frequency * 8))
        self.assertFalse(held)
        self.assertFalse(clamped)

    def test_negative_offset_truncates(self):
        # delta = -floor(256 * 301 / (2 * (2000 - 999 - 698))) = -127
        magnitudes = [0, 0, 999, 1000, 698, 0, 0, 0]
        frequency, _, _, _ = estimate(magnitudes, 100, 0x400000, 8)
        self.assertEqual(frequency, 256 * 103 - 127)

    def test_first_largest(self):
        # equal peaks at 2 and 5: k* = 2, delta = floor(256 * 1000 / 2000) = 128
        magnitudes = [0, 0, 1000, 1000, 0, 1000, 0, 0]
        frequency, _, _, _ = estimate(magnitudes, 50, 0x400000, 8)
        self.assertEqual(frequency, 256 * 52 + 128)

    def test_edge_bin_holds(self):
        for magnitudes in ([9, 1, 1, 1, 1, 1, 1, 1], [1, 1, 1, 1, 1, 1, 1, 9]):
            self.assertEqual(estimate(magnitudes, 508, 0x600000, 8),
                             (None, 0x600000, True, False))

    def test_zero_profile_holds(self):
        bases = [0, 1024, 2048, 3072]
        magnitudes = spectrum([[0] * 1024 for _ in range(4)], bases, 508)
        self.assertEqual(magnitudes, [0] * 8)
        self.assertEqual(estimate(magnitudes, 508, 0x555555, 8),
                         (None, 0x555555, True, False))

    def test_clamp(self):
        magnitudes = [0, 100, 1000, 100, 0, 0, 0, 0]
        # a pitch of 40 columns against a target of 2 asks for a step of 20
        self.assertEqual(estimate(magnitudes, 100, 0x400000, 2),
                         (256 * 102, 0x800000, False, True))
        # a pitch of 4.09 columns against a target of 31 asks for a step of 0.26
        self.assertEqual(estimate(magnitudes, 1000, 0x800000, 31),
                         (256 * 1002, 0x400000, False, True))

    def test_target_below_two(self):
        magnitudes = [0, 100, 1000, 100, 0, 0, 0, 0]
        self.assertEqual(estimate(magnitudes, 200, 0x600000, 0),
                         estimate(magnitudes, 200, 0x600000, 2))
        self.assertEqual(estimate(magnitudes, 200, 0x600000, 1),
                         estimate(magnitudes, 200, 0x600000, 2))


if __name__ == "__main__":
    unittest.main()
