import pathlib
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import gen_cases  # noqa: E402
import twc_model as model  # noqa: E402


def hit_time(code, toa, tot=0, offset=0, slope=0, intercept=0):
    return model.corrected_time(toa, tot, model.bin_width(code), offset, slope, intercept)


class BinWidth(unittest.TestCase):

    def test_code_one(self):
        self.assertEqual(model.bin_width(1), 3_200_000)

    def test_code_zero_gives_all_ones(self):
        self.assertEqual(model.bin_width(0), 4_194_303)

    def test_code_max_truncates(self):
        self.assertEqual(model.bin_width(1023), 3128)

    def test_code_three_truncates(self):
        self.assertEqual(model.bin_width(3), 1_066_666)


class CorrectedTime(unittest.TestCase):

    def test_whole_picoseconds(self):
        # 100 codes of 31.25 ps
        self.assertEqual(hit_time(100, 100), (3125, False))

    def test_walk_offset_intercept(self):
        # TOT of 2000 ps at slope 0.25 gives 500 ps of walk
        self.assertEqual(hit_time(100, 100, tot=64, offset=-75, slope=64, intercept=100), (2600, False))

    def test_code_zero_uses_all_ones(self):
        self.assertEqual(hit_time(0, 1), (4096, False))

    def test_saturates_high(self):
        self.assertEqual(hit_time(1, 1023), (16383, True))

    def test_saturates_low(self):
        self.assertEqual(hit_time(1, 0, tot=511, slope=255), (-16384, True))

    def test_limits_without_saturation(self):
        self.assertEqual(hit_time(1, 0, offset=4095), (-4095, False))
        self.assertEqual(hit_time(1, 0, offset=-4096, intercept=-2048), (6144, False))

    def test_rounding_tie_goes_up(self):
        # 4 codes of 3.125 ps is 12.5 ps
        self.assertEqual(hit_time(1000, 4), (13, False))
        self.assertEqual(hit_time(1000, 4, offset=25), (-12, False))

    def test_just_below_tie_goes_down(self):
        # 3 codes of 3.125 ps is 9.375 ps
        self.assertEqual(hit_time(1000, 3), (9, False))


class TotBin(unittest.TestCase):

    def test_threshold_reached_when_equal(self):
        # TOT of 2000 ps
        width = model.bin_width(100)
        self.assertEqual(model.tot_bin(64, width, [2000, 2001, 0]), 2)

    def test_unsorted_thresholds(self):
        width = model.bin_width(100)
        self.assertEqual(model.tot_bin(64, width, [5000, 1000, 3000]), 1)

    def test_extreme_thresholds(self):
        width = model.bin_width(1)
        self.assertEqual(model.tot_bin(0, width, [0, 0, 0]), 3)
        self.assertEqual(model.tot_bin(511, width, [65535, 65535, 65535]), 3)
        self.assertEqual(model.tot_bin(20, width, [65535, 65535, 65535]), 0)


class OutputWord(unittest.TestCase):

    def test_fields_and_parity(self):
        self.assertEqual(model.pack_word(1, 5, 0x1234, 0x1FF, 0, 1), 0xA9234FFA)

    def test_negative_time(self):
        self.assertEqual(model.pack_word(1, 0, -12, 0, 0, 0), 0x87FF4001)

    def test_no_hit_is_zero(self):
        self.assertEqual(model.pack_word(0, 5, 100, 7, 1, 1), 0)

    def test_parity_is_even(self):
        for word in (model.pack_word(1, p, t, p * 31, p & 1, t & 1) for p in range(16) for t in (-16384, -1, 0, 77, 16383)):
            self.assertEqual(bin(word).count("1") % 2, 0)


class Calibration(unittest.TestCase):

    def test_residual_bins(self):
        cases = {0: 16, 3: 16, 4: 17, -1: 15, -4: 15, -5: 14, 63: 31, 64: 31, -64: 0, -65: 0, 32767: 31, -32767: 0}
        for residual, expected in cases.items():
            self.assertEqual(model.residual_bin(residual, 0), expected, residual)

    def test_residual_against_reference(self):
        self.assertEqual(model.residual_bin(-16384, 16383), 0)
        self.assertEqual(model.residual_bin(100, 92), 18)

    def test_lower_median(self):
        counts = [0] * 32
        self.assertIsNone(model.lower_median(counts))
        counts[20] = 1
        self.assertEqual(model.lower_median(counts), 20)
        counts[3] = 1
        self.assertEqual(model.lower_median(counts), 3)
        counts[25] = 1
        self.assertEqual(model.lower_median(counts), 20)

    def test_full_bin(self):
        counts = [0] * 32
        counts[31] = 4095
        self.assertEqual(model.lower_median(counts), 31)

    def test_intercept_move(self):
        self.assertEqual(model.move_intercept(100, 16), 100)
        self.assertEqual(model.move_intercept(100, 0), 36)
        self.assertEqual(model.move_intercept(2047, 31), 2047)
        self.assertEqual(model.move_intercept(-2048, 0), -2048)
        self.assertEqual(model.move_intercept(2040, 18), 2047)


def toward_zero(full, shift):
    quotient = abs(full) // (1 << shift)
    return -quotient if full < 0 else quotient


class DampedStep(unittest.TestCase):

    def test_every_median_at_every_shift(self):
        for shift in range(model.STEP_SHIFT_MAX + 1):
            for median in range(model.HIST_BINS):
                full = 4 * (median - 16)
                step = model.damped_step(median, shift)
                self.assertEqual(step, toward_zero(full, shift), (median, shift))
                self.assertLessEqual(abs(step), abs(full), (median, shift))
                self.assertGreaterEqual(step * full, 0, (median, shift))
                self.assertEqual(model.move_intercept(0, median, shift), step, (median, shift))

    def test_around_the_middle_at_shift_three(self):
        self.assertEqual([model.damped_step(m, 3) for m in (14, 15, 16, 17, 18)], [-1, 0, 0, 0, 1])
        self.assertEqual(model.move_intercept(100, 15, 3), 100)
        self.assertEqual(model.move_intercept(100, 16, 3), 100)
        self.assertEqual(model.move_intercept(100, 17, 3), 100)

    def test_rounds_toward_zero_not_down(self):
        # -12 ps at a divisor of 8 is -1.5 ps
        self.assertEqual(model.damped_step(13, 3), -1)
        self.assertEqual(model.damped_step(0, 3), -8)
        self.assertEqual(model.damped_step(1, 3), -7)
        self.assertEqual(model.damped_step(31, 3), 7)
        self.assertEqual(model.damped_step(31, 1), 30)
        self.assertEqual(model.damped_step(0, 2), -16)

    def test_saturation_with_damped_steps(self):
        low, high = model.INTERCEPT_MIN, model.INTERCEPT_MAX
        for shift in range(model.STEP_SHIFT_MAX + 1):
            up = model.damped_step(31, shift)
            down = model.damped_step(0, shift)
            self.assertGreater(up, 0)
            self.assertLess(down, 0)
            self.assertEqual(model.move_intercept(low, 0, shift), low)
            self.assertEqual(model.move_intercept(low, 31, shift), low + up)
            self.assertEqual(model.move_intercept(low + 1, 0, shift), low)
            self.assertEqual(model.move_intercept(low - down, 0, shift), low)
            self.assertEqual(model.move_intercept(high, 31, shift), high)
            self.assertEqual(model.move_intercept(high, 0, shift), high + down)
            self.assertEqual(model.move_intercept(high - 1, 31, shift), high)
            self.assertEqual(model.move_intercept(high - up, 31, shift), high)

    def test_shift_zero_is_the_release_rule(self):
        for intercept in range(model.INTERCEPT_MIN, model.INTERCEPT_MAX + 1):
            for median in range(model.HIST_BINS):
                full = min(max(intercept + 4 * (median - 16), -2048), 2047)
                self.assertEqual(model.move_intercept(intercept, median, 0), full)
                self.assertEqual(model.move_intercept(intercept, median), full)


class TileWords(unittest.TestCase):

    def setUp(self):
        self.tile = model.Tile(num_bins=4)

    def test_widths_and_sign(self):
        self.tile.write(0x000, 0xFFFF)
        self.tile.write(0x101, 0xFFFF)
        self.tile.write(0x27B, 0x0800)
        self.tile.write(0x302, 0xFFFF)
        self.assertEqual(self.tile.read(0x000), 0x1FFF)
        self.assertEqual(self.tile.offsets[0], -1)
        self.assertEqual(self.tile.read(0x101), 0x1FF)
        self.assertEqual(self.tile.slopes[0][1], -1)
        self.assertEqual(self.tile.intercepts[15][3], -2048)
        self.assertEqual(self.tile.read(0x302), 0xFFFF)

    def test_unmapped_words(self):
        for address in (0x010, 0x0FF, 0x104, 0x17F, 0x280, 0x303, 0x3FF):
            self.tile.write(address, 0x1234)
            self.assertEqual(self.tile.read(address), 0)
        self.assertEqual(self.tile.offsets[0], 0)
        self.assertEqual(self.tile.thresholds, [0, 0, 0])
        self.assertEqual(len(self.tile.addresses()), 16 + 64 + 64 + 3)

    def test_tap_uses_later_selection(self):
        word = model.pix_word(1, 100, 0, 100)
        cycles = [(word, 3, 0, 0)] + [(0, 31, 0, 0)] * 13 + [(0, 31, 1, 3)] * 20
        results = self.tile.run(cycles)
        self.assertEqual(results[0][1], (1, 3, 3125))
        cycles[14] = (0, 31, 0, 3)
        self.assertEqual(self.tile.run(cycles)[0][1], (0, 0, 0))


class Sequencer(unittest.TestCase):

    def test_first_strobe_aligns(self):
        sequencer = model.SlotSequencer()
        slots = [sequencer.step(cycle == 5) for cycle in range(40)]
        self.assertEqual(slots[:8], [31] * 8)
        self.assertEqual(slots[8:12], [0, 1, 2, 3])
        self.assertEqual(slots[8 + 27], 27)
        self.assertEqual(slots[8 + 28], 0)
        self.assertFalse(sequencer.strobe_error)

    def test_due_strobe_changes_nothing(self):
        sequencer = model.SlotSequencer()
        slots = [sequencer.step(cycle in (0, 28, 56)) for cycle in range(80)]
        self.assertEqual(slots[3:80], [(n - 3) % 28 for n in range(3, 80)])
        self.assertFalse(sequencer.strobe_error)

    def test_early_strobe_realigns(self):
        sequencer = model.SlotSequencer()
        slots = [sequencer.step(cycle in (0, 10)) for cycle in range(20)]
        self.assertEqual(slots[11:13], [8, 9])
        self.assertEqual(slots[13:15], [0, 1])
        self.assertTrue(sequencer.strobe_error)

    def test_long_strobe_counts_twice(self):
        sequencer = model.SlotSequencer()
        slots = [sequencer.step(cycle in (0, 1)) for cycle in range(8)]
        self.assertEqual(slots[3:6], [0, 0, 1])
        self.assertTrue(sequencer.strobe_error)


class BlockRegisters(unittest.TestCase):

    def setUp(self):
        self.block = model.Block(num_bins=4)

    def test_control_fields(self):
        self.block.write(model.CAL_CONTROL, 0xFFFF_FFFF)
        self.assertEqual(self.block.read(model.CAL_CONTROL), 0xFFFF_03F1)
        self.block.write(model.CAL_CONTROL, 0x0000_0200)
        self.assertEqual(self.block.read(model.CAL_CONTROL), 0x0000_0200)
        self.block.write(model.CAL_REFERENCE, 0xFFFF_FFFF)
        self.assertEqual(self.block.read(model.CAL_REFERENCE), 0x7FFF)
        self.assertEqual(self.block.reference, -1)

    def test_step_shift_cleared_by_core_reset(self):
        self.block.write(model.CAL_CONTROL, 0x0000_0300)
        self.assertEqual(self.block.step_shift, 3)
        self.block.core_reset()
        self.assertEqual(self.block.read(model.CAL_CONTROL), 0)
        self.assertEqual(self.block.step_shift, 0)

    def test_release_one_reserves_step_shift(self):
        block = model.Block(num_bins=4, step_shift_field=False)
        block.write(model.CAL_CONTROL, 0xFFFF_FFFF)
        self.assertEqual(block.read(model.CAL_CONTROL), 0xFFFF_00F1)
        self.assertEqual(block.step_shift, 0)

    def test_unmapped_reads_zero(self):
        for address in (0x0004, 0x00FF, 0x0180, 0x4000, 0xC000, 0xFFFF):
            self.block.write(address, 0xFFFF_FFFF)
            self.assertEqual(self.block.read(address), 0)

    def test_tile_space(self):
        self.block.write(0x8000 + 1024 * 7 + 0x300, 0x1_2345)
        self.assertEqual(self.block.read(0x8000 + 1024 * 7 + 0x300), 0x2345)
        self.assertEqual(self.block.tiles[7].thresholds[0], 0x2345)

    def test_strobe_error_clears_on_one(self):
        for cycle in range(14):
            self.block.sequencer.step(cycle in (0, 10))
        self.assertEqual(self.block.read(model.STATUS) & 3, 3)
        self.block.write(model.STATUS, 1)
        self.assertEqual(self.block.read(model.STATUS) & 3, 3)
        self.block.write(model.STATUS, 2)
        self.assertEqual(self.block.read(model.STATUS) & 3, 1)


class CalibrationLoop(unittest.TestCase):

    def setUp(self):
        self.block = model.Block(num_bins=4)
        self.block.tiles[2].intercepts[9] = [10, 20, 30, 40]
        self.block.write(model.CAL_CONTROL, 2 << 28 | 3 << 16 | 9 << 4 | 1)

    def test_update_moves_by_median(self):
        self.assertFalse(self.block.tap(1, 0))
        self.assertFalse(self.block.tap(1, 4))
        self.assertEqual(self.block.read(model.HISTOGRAM_BASE + 32 + 17), 1)
        self.assertEqual(self.block.read(model.HIT_COUNT), 2)
        self.assertTrue(self.block.tap(1, 8))
        self.assertEqual(self.block.tiles[2].intercepts[9], [10, 24, 30, 40])
        self.assertEqual(self.block.read(model.STATUS) >> 16, 1)
        self.assertEqual(self.block.read(model.HIT_COUNT), 0)

    def test_each_bin_moves_alone(self):
        self.block.write(model.CAL_REFERENCE, 100)
        self.block.write(model.CAL_CONTROL, 2 << 28 | 3 << 16 | 9 << 4 | 1)
        self.block.tap(0, 36)
        self.block.tap(3, 2000)
        self.block.tap(3, 2000)
        self.assertEqual(self.block.tiles[2].intercepts[9], [10 - 64, 20, 30, 40 + 60])

    def test_clearing_writes(self):
        self.block.tap(0, 0)
        self.block.write(0x8000 + 2 * 1024 + 0x200 + 8 * 8, 5)
        self.assertEqual(self.block.read(model.HIT_COUNT), 1)
        self.block.write(0x8000 + 2 * 1024 + 0x009, 5)
        self.assertEqual(self.block.read(model.HIT_COUNT), 0)
        self.block.tap(0, 0)
        self.block.write(0x8000 + 2 * 1024 + 0x300, 5)
        self.assertEqual(self.block.read(model.HIT_COUNT), 0)

    def test_ignore_window(self):
        self.block.write(model.CAL_REFERENCE, 0, edge=100)
        self.assertFalse(self.block.tap(0, 0, edge=124))
        self.assertEqual(self.block.hit_count, 0)
        self.block.tap(0, 0, edge=125)
        self.assertEqual(self.block.hit_count, 1)

    def control(self, count, shift):
        return 2 << 28 | count << 16 | shift << 8 | 9 << 4 | 1

    def test_damped_update(self):
        # medians 0 and 31, and 17 whose step of 4 ps moves nothing at a divisor of 8
        self.block.write(model.CAL_CONTROL, self.control(3, 3))
        self.block.tap(0, -64)
        self.block.tap(1, 4)
        self.block.tap(3, 64)
        self.assertEqual(self.block.tiles[2].intercepts[9], [10 - 8, 20, 30, 40 + 7])

    def test_field_change_between_updates(self):
        self.block.write(model.CAL_CONTROL, self.control(1, 1))
        self.block.tap(0, -64)
        self.assertEqual(self.block.tiles[2].intercepts[9][0], 10 - 32)
        self.block.write(model.CAL_CONTROL, self.control(1, 2))
        self.block.tap(0, -64)
        self.assertEqual(self.block.tiles[2].intercepts[9][0], 10 - 32 - 16)
        self.assertEqual(self.block.read(model.STATUS) >> 16, 2)

    def test_write_during_collection_uses_new_shift(self):
        self.block.write(model.CAL_CONTROL, self.control(2, 1))
        self.block.tap(0, -64)
        self.block.write(model.CAL_CONTROL, self.control(2, 3))
        self.assertEqual(self.block.read(model.HIT_COUNT), 0)
        self.block.tap(0, -64)
        self.assertEqual(self.block.tiles[2].intercepts[9][0], 10)
        self.block.tap(0, -64)
        self.assertEqual(self.block.tiles[2].intercepts[9][0], 10 - 8)

    def test_release_one_ignores_step_shift(self):
        block = model.Block(num_bins=4, step_shift_field=False)
        block.tiles[2].intercepts[9] = [10, 20, 30, 40]
        block.write(model.CAL_CONTROL, self.control(1, 3))
        block.tap(0, -64)
        self.assertEqual(block.tiles[2].intercepts[9][0], 10 - 64)

    def test_count_zero_never_updates(self):
        self.block.write(model.CAL_CONTROL, 2 << 28 | 9 << 4 | 1)
        for _ in range(5000):
            self.assertFalse(self.block.tap(0, 0))
        self.assertEqual(self.block.read(model.STATUS) >> 16, 0)


class SaturatedFlag(unittest.TestCase):

    def setUp(self):
        self.block = model.Block(num_bins=4)
        self.block.write(model.CAL_CONTROL, self.control(1, 0))

    def control(self, count, shift):
        return 2 << 28 | count << 16 | shift << 8 | 9 << 4 | 1

    def update(self, intercept, median, bin_index=0):
        # one hit of reference 0 puts its residual in the given median bin
        self.block.tiles[2].intercepts[9][bin_index] = intercept
        self.block.tap(bin_index, 4 * (median - 16) + 2)
        return self.block.tiles[2].intercepts[9][bin_index]

    def flag(self):
        return self.block.read(model.STATUS) >> 4 & 1

    def test_saturation_at_both_limits(self):
        self.assertEqual(self.update(1988, 31), 2047)
        self.assertEqual(self.flag(), 1)
        self.block.write(model.STATUS, model.STATUS_SATURATED)
        self.assertEqual(self.update(-1985, 0), -2048)
        self.assertEqual(self.flag(), 1)

    def test_sum_on_a_limit_does_not_set(self):
        self.assertEqual(self.update(1987, 31), 2047)
        self.assertEqual(self.update(-1984, 0), -2048)
        self.assertEqual(self.update(2047, 16), 2047)
        self.assertEqual(self.update(-2048, 16), -2048)
        self.assertEqual(self.update(2047, 0), 1983)
        self.assertEqual(self.flag(), 0)

    def test_every_shift_reaches_both_limits(self):
        for shift in range(model.STEP_SHIFT_MAX + 1):
            self.block.write(model.CAL_CONTROL, self.control(1, shift))
            high = 60 >> shift
            low = 64 >> shift
            self.update(2047 - high, 31)
            self.update(-2048 + low, 0)
            self.assertEqual(self.flag(), 0, shift)
            self.update(2048 - high, 31)
            self.assertEqual(self.flag(), 1, shift)
            self.block.write(model.STATUS, model.STATUS_SATURATED)
            self.update(-2049 + low, 0)
            self.assertEqual(self.flag(), 1, shift)
            self.block.write(model.STATUS, model.STATUS_SATURATED)

    def test_step_damped_to_zero_at_a_limit(self):
        # 4 ps at a divisor of 8 moves nothing, so the sum stays on the limit
        self.block.write(model.CAL_CONTROL, self.control(1, 3))
        self.assertEqual(self.update(2047, 17), 2047)
        self.assertEqual(self.flag(), 0)
        self.assertEqual(self.update(2047, 18), 2047)
        self.assertEqual(self.flag(), 1)

    def test_any_bin_of_an_update_sets_it(self):
        self.block.write(model.CAL_CONTROL, self.control(2, 0))
        self.block.tiles[2].intercepts[9] = [0, 0, 0, 2040]
        self.block.tap(0, 2)
        self.block.tap(3, 62)
        self.assertEqual(self.block.tiles[2].intercepts[9], [0, 0, 0, 2047])
        self.assertEqual(self.flag(), 1)

    def test_sticky_through_later_updates(self):
        self.update(2000, 31)
        self.update(0, 16)
        self.update(0, 31)
        self.assertEqual(self.flag(), 1)

    def test_write_one_clears(self):
        self.update(2000, 31)
        self.block.write(model.STATUS, 0)
        self.assertEqual(self.flag(), 1)
        self.block.write(model.STATUS, 0xFFFF_FFEF)
        self.assertEqual(self.flag(), 1)
        self.block.write(model.STATUS, 0x10)
        self.assertEqual(self.flag(), 0)

    def test_bit_one_and_bit_four_clear_apart(self):
        for cycle in range(14):
            self.block.sequencer.step(cycle in (0, 10))
        self.update(2000, 31)
        self.assertEqual(self.block.read(model.STATUS) & 0x13, 0x13)
        self.block.write(model.STATUS, model.STATUS_STROBE_ERROR)
        self.assertEqual(self.block.read(model.STATUS) & 0x13, 0x11)
        self.block.sequencer.strobe_error = True
        self.block.write(model.STATUS, model.STATUS_SATURATED)
        self.assertEqual(self.block.read(model.STATUS) & 0x13, 0x03)

    def test_core_reset_clears(self):
        self.update(2000, 31)
        self.block.core_reset()
        self.assertEqual(self.flag(), 0)

    def test_settings_writes_leave_it(self):
        self.update(2000, 31)
        self.block.write(model.CAL_CONTROL, 0)
        self.block.write(model.CAL_REFERENCE, 5)
        self.block.write(0x8000 + 2 * 1024 + 0x009, 5)
        self.assertEqual(self.flag(), 1)

    def test_release_two_reads_zero(self):
        block = model.Block(num_bins=4, saturated_flag=False)
        block.write(model.CAL_CONTROL, self.control(1, 0))
        block.tiles[2].intercepts[9][0] = 2040
        block.tap(0, 62)
        self.assertEqual(block.tiles[2].intercepts[9][0], 2047)
        self.assertEqual(block.read(model.STATUS) >> 4 & 1, 0)

    def test_saturates_matches_the_clamp(self):
        for shift in range(model.STEP_SHIFT_MAX + 1):
            for median in range(model.HIST_BINS):
                for intercept in range(-2048, 2048, 7):
                    total = intercept + model.damped_step(median, shift)
                    self.assertEqual(model.move_saturates(intercept, median, shift),
                                     model.move_intercept(intercept, median, shift) != total)


class GeneratedCases(unittest.TestCase):

    def test_cases_are_current(self):
        with tempfile.TemporaryDirectory() as folder:
            gen_cases.main(["--out", folder])
            for made in sorted(pathlib.Path(folder).iterdir()):
                kept = ROOT / "tests" / "cases" / made.name
                self.assertTrue(kept.exists(), made.name)
                self.assertEqual(made.read_text(), kept.read_text(), f"{made.name} is stale, run tests/gen_cases.py")


if __name__ == "__main__":
    unittest.main()
