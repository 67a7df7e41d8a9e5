import unittest

from model.pmr_model import (
    coefficients, interpolation_bank, output_count, pack_coefficients,
    profile_accumulate, resample_line, sad,
)

STEP_1_0 = 0x400000
STEP_1_333 = 0x555555
STEP_2_0 = 0x800000

# ramp P(j) = 16 (j + 1), so the line ends sit at 16 and 256
RAMP = [16 * (j + 1) for j in range(16)]


def constant_bank(values):
    return [pack_coefficients(values)] * 256


RISING = constant_bank([1, 2, 4, 8, 16, 32])
FALLING = constant_bank([32, 16, 8, 4, 2, 1])


class FilterEdges(unittest.TestCase):
    # inside the line the rising filter gives y = 63 i + 195 and the falling one
    # y = 63 i - 6 on the ramp. The first and last outputs differ from that
    # because P(0) and P(15) are repeated.

    def test_step_2_0(self):
        outputs = resample_line(RAMP, 0, STEP_2_0, RISING, RISING)
        # n = 0: window 16 16 16 32 48 64, a = 3184
        # n = 7: window 208 224 240 256 256 256, a = 15952
        self.assertEqual(outputs, [199, 321, 447, 573, 699, 825, 951, 997])

    def test_step_1_0(self):
        outputs = resample_line(RAMP, 0, STEP_1_0, RISING, RISING)
        # n = 1: a = 4144, n = 13: a = 15712, n = 15: a = 16064
        expected = [199, 259] + [63 * n + 195 for n in range(2, 13)] + [982, 997, 1004]
        self.assertEqual(outputs, expected)

    def test_step_1_333_lanes(self):
        # x_n = n * 0x555555: i_n = 0 1 2 3 5 6 7 9 10 11 13 14 15, and x_12 lies
        # just below 16.0, so 13 outputs. Odd outputs use the falling filter.
        outputs = resample_line(RAMP, 0, STEP_1_333, RISING, FALLING)
        # n = 1: window 16 16 32 48 64 80 falling, a = 1424
        # n = 11: window 208 224 240 256 256 256 falling, a = 13952
        expected = [199, 89, 321, 183, 510, 372, 636, 561, 825, 687, 982, 872, 1004]
        self.assertEqual(outputs, expected)

    def test_polyphase_index(self):
        # phase p holds c = (0, 0, p, 0, 0, 0), so y = (p P(i) + 8) >> 4
        bank = [pack_coefficients([0, 0, p, 0, 0, 0]) for p in range(256)]
        outputs = resample_line(RAMP, 0, STEP_1_333, bank, bank)
        # p_n = 0x00 0x55 0xAA 0xFF 0x55 at i_n = 0 1 2 3 5
        self.assertEqual(outputs[:5], [0, 170, 510, 1020, 510])

    def test_phase_just_below_one_step(self):
        bank = [pack_coefficients([0, 0, p, 0, 0, 0]) for p in range(256)]
        outputs = resample_line(RAMP, 0x3FFFFF, STEP_1_0, bank, bank)
        self.assertEqual(len(outputs), 16)
        self.assertEqual(outputs, [(255 * value + 8) >> 4 for value in RAMP])


class CoefficientWords(unittest.TestCase):

    def test_packing(self):
        values = [-512, 511, -1, 0, 1, -256]
        word = pack_coefficients(values)
        # fields 0x200 0x1FF 0x3FF 0x000 0x001 0x300 from bit 0 up
        self.assertEqual(word, 0x0C00_0100_3FF7_FE00)
        self.assertEqual(coefficients(word), values)
        self.assertEqual(coefficients(word | (0xF << 60)), values)
        self.assertEqual(coefficients(word, 4), values[:4])
        self.assertRaises(ValueError, pack_coefficients, [512])

    def test_interpolation_bank(self):
        for taps in (4, 5, 6):
            bank = interpolation_bank(taps)
            self.assertEqual(len(bank), 256)
            for word in bank:
                self.assertEqual(sum(coefficients(word, taps)), 256)
            identity = [0] * taps
            identity[taps // 2 - 1] = 256
            self.assertEqual(coefficients(bank[0], taps), identity)


class OutputCount(unittest.TestCase):

    def test_counts(self):
        self.assertEqual(output_count(16, 0, STEP_2_0), 8)
        self.assertEqual(output_count(16, 0x7FFFFF, STEP_2_0), 8)
        self.assertEqual(output_count(16, 0, STEP_1_333), 13)
        self.assertEqual(output_count(16, 0, STEP_1_0), 16)
        self.assertEqual(output_count(2048, 0, STEP_1_0), 2048)
        self.assertEqual(output_count(2048, 0, 0x666666), 1281)
        self.assertEqual(output_count(2048, 0x666665, 0x666666), 1280)

    def test_count_matches_filter(self):
        for step in (STEP_1_0, STEP_1_333, 0x666666, STEP_2_0):
            for phase in (0, step // 3, step - 1):
                pixels = list(range(100))
                outputs = resample_line(pixels, phase, step, RISING, RISING)
                self.assertEqual(len(outputs), output_count(100, phase, step))
                last = phase + (len(outputs) - 1) * step
                self.assertLessEqual(last >> 22, 99)
                self.assertGreater((last + step) >> 22, 99)


class RoundingAndSaturation(unittest.TestCase):

    def single(self, coefficient, pixel):
        bank = constant_bank([0, 0, coefficient, 0, 0, 0])
        return resample_line([pixel] * 16, 0, STEP_2_0, bank, bank)[0]

    def test_round_half_up(self):
        self.assertEqual(self.single(1, 7), 0)
        self.assertEqual(self.single(1, 8), 1)
        self.assertEqual(self.single(1, 23), 1)
        self.assertEqual(self.single(1, 24), 2)

    def test_negative_sums(self):
        # a = -8 rounds to 0, a = -9 to -1 and is then held at 0
        self.assertEqual(self.single(-1, 8), 0)
        self.assertEqual(self.single(-1, 9), 0)
        self.assertEqual(self.single(-512, 4095), 0)

    def test_saturation(self):
        self.assertEqual(self.single(256, 4095), 65520)
        self.assertEqual(self.single(511, 4095), 65535)

    def test_coefficient_sign_extension(self):
        # tap 2 = -256 and tap 3 = +256 on a step of 100 between pixels 2 and 3
        bank = constant_bank([0, 0, -256, 256, 0, 0])
        pixels = [1000, 1000, 1000, 1100] + [1100] * 12
        outputs = resample_line(pixels, 0, STEP_1_0, bank, bank)
        self.assertEqual(outputs[2], 1600)
        self.assertEqual(outputs[3], 0)


class ColumnLimit(unittest.TestCase):

    def setUp(self):
        pixels = [(37 * j) % 4096 for j in range(2048)]
        bank = constant_bank([0, 0, 256, 0, 0, 0])
        self.outputs = resample_line(pixels, 0, STEP_1_0, bank, bank)
        self.previous = [((53 * j) % 4096) << 4 for j in range(2048)]

    def test_2048_outputs(self):
        self.assertEqual(len(self.outputs), 2048)
        self.assertEqual(self.outputs[1500], ((37 * 1500) % 4096) << 4)

    def test_sad_ignores_columns_past_1023(self):
        reference = sad(self.outputs, self.previous, 0)
        self.assertEqual(reference, sad(self.outputs[:1024], self.previous[:1024], 0))
        changed = self.outputs[:1024] + [0] * 1024
        self.assertEqual(sad(changed, self.previous, 0), reference)
        # the last column compared at shift 0 is 1022
        changed = list(self.outputs)
        changed[1022] ^= 0x800 << 4
        self.assertNotEqual(sad(changed, self.previous, 0), reference)

    def test_profile_ignores_columns_past_1023(self):
        profile = [0] * 1024
        profile_accumulate(profile, self.outputs, 0)
        self.assertEqual(profile, [y >> 4 for y in self.outputs[:1024]])

    def test_profile_frame_offset(self):
        profile = [0] * 1024
        profile_accumulate(profile, self.outputs, 5)
        self.assertEqual(profile[:5], [0] * 5)
        self.assertEqual(profile[5:], [y >> 4 for y in self.outputs[:1019]])

        profile = [0] * 1024
        profile_accumulate(profile, self.outputs, -3)
        self.assertEqual(profile[:1021], [y >> 4 for y in self.outputs[3:1024]])
        self.assertEqual(profile[1021:], [0] * 3)


class Correlation(unittest.TestCase):
    PREVIOUS = [10, 20, 30, 40, 50, 60, 70, 80]
    CURRENT = [11, 19, 33, 40, 52, 60, 70, 85]

    @staticmethod
    def outputs(values):
        # fraction bits set to show that only the integer part counts
        return [(v << 4) | (n % 16) for n, v in enumerate(values)]

    def test_shift_zero(self):
        # columns 1 to 6
        self.assertEqual(sad(self.outputs(self.CURRENT), self.outputs(self.PREVIOUS), 0),
                         (64, 6, 56))

    def test_shift_plus(self):
        # columns 0 to 5 against previous columns n + 1 + l
        self.assertEqual(sad(self.outputs(self.CURRENT), self.outputs(self.PREVIOUS), 1),
                         (7, 55, 115))

    def test_shift_minus(self):
        # columns 2 to 7 against previous columns n - 1 + l
        self.assertEqual(sad(self.outputs(self.CURRENT), self.outputs(self.PREVIOUS), -1),
                         (130, 70, 10))

    def test_unequal_lengths(self):
        current = self.outputs(self.CURRENT)
        previous = self.outputs(self.PREVIOUS)
        # previous line of 5 columns: columns 1 to 3
        self.assertEqual(sad(current, previous[:5], 0)[1], 4)
        # current line of 3 columns: columns 1 and 2
        self.assertEqual(sad(current[:3], previous, 0)[1], 4)
        self.assertEqual(sad(current, [], 0), (0, 0, 0))


if __name__ == "__main__":
    unittest.main()
