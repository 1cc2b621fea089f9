import unittest
from collections import Counter

from model import vse_model as vse
from model.vse_model import Entry, RegisterFile, Tap

ONE = 1 << 14


def identity_word(h2=0, slope2=0):
    return [ONE, 0, h2, 0, ONE, 0, 0, 0] + [0, 0, slope2, 0, 0, 0, 0, 0]


def tap(position, weight, depth=100, color=(100, 200, 300)):
    return Tap(position, weight, depth, tuple(channel * weight for channel in color))


class ReciprocalTable(unittest.TestCase):

    def test_entries(self):
        self.assertEqual(vse.RECIPROCAL[1], 65536)
        self.assertEqual(vse.RECIPROCAL[2], 32768)
        self.assertEqual(vse.RECIPROCAL[3], 21845)
        self.assertEqual(vse.RECIPROCAL[5], 13107)
        self.assertEqual(vse.RECIPROCAL[7], 9362)
        self.assertEqual(vse.RECIPROCAL[15], 4369)
        self.assertEqual(vse.RECIPROCAL[60], 1092)
        self.assertEqual(vse.RECIPROCAL[64], 1024)
        self.assertTrue(all(value < 1 << 17 for value in vse.RECIPROCAL))

    def test_normalize(self):
        # 61380 x 1092 = 67,026,960 is 1022.75 x 2^16, 30000 x 1092 is 499.88 x 2^16
        self.assertEqual(vse.normalize(Entry((61380, 0, 30000), 60, 9)), (1023, 0, 500))
        self.assertIsNone(vse.normalize(Entry()))


class Rounding(unittest.TestCase):

    def test_negative_half_rounds_up(self):
        self.assertEqual(vse.round_half_up(-16, 5), 0)
        self.assertEqual(vse.round_half_up(-48, 5), -1)
        self.assertEqual(vse.round_half_up(16, 5), 1)
        self.assertEqual(vse.round_half_up(-32, 6), 0)

    def test_negative_half_in_interpolation(self):
        # s2 x f = -1 x 16 is -0.5 of h2's unit and rounds to 0, -3 x 16 is -1.5 and rounds to -1
        self.assertEqual(vse.warp(identity_word(slope2=-1), 5, 0, 16).x2q, 80)
        self.assertEqual(vse.warp(identity_word(slope2=-3), 5, 0, 16).x2q, 79)

    def test_negative_half_in_filter(self):
        stats = Counter()
        self.assertEqual(vse.filter_taps([1, 0, 0, 0], [-32, 0, 0, 0], stats), 0)
        self.assertEqual(stats["clamp_low"], 0)


class Window(unittest.TestCase):

    def test_tap_on_drained_position(self):
        registers = RegisterFile(16, 40, 0)
        registers.start(2)
        self.assertEqual(registers.drained, 0)
        registers.slot(False, [tap(1, 5)])
        registers.slot(True, [tap(1, 7)])
        self.assertEqual(registers.output[1], Entry((500, 1000, 1500), 5, 100))
        self.assertEqual(registers.slots[1], vse.EMPTY)
        self.assertEqual(registers.stats["late"], 1)
        self.assertTrue(registers.dropped)

    def test_tap_on_far_end(self):
        registers = RegisterFile(16, 40, 0)
        registers.start(2)
        registers.slot(False, [tap(1, 5)])
        registers.slot(True, [tap(17, 9, depth=3, color=(1, 2, 3))])
        self.assertEqual(registers.output[1], Entry((500, 1000, 1500), 5, 100))
        self.assertEqual(registers.slots[1], Entry((9, 18, 27), 9, 3))
        self.assertEqual(registers.stats["far_end"], 1)
        self.assertFalse(registers.dropped)

    def test_zero_weight_tap(self):
        kernel = [[0, 15, 5, 0]] + [[0, 0, 0, 0]] * 15
        base, taps = vse.splat(16 * 6, (10, 20, 30), 200, kernel)
        self.assertEqual(base, 6)
        self.assertEqual([t.position for t in taps], [5, 6, 7, 8])

        registers = RegisterFile(16, 40, 4)
        registers.start(2)
        registers.slot(False, [tap(5, 8, depth=10)])
        registers.slot(False, taps)
        self.assertEqual(registers.slots[5], Entry((800, 1600, 2400), 8, 10))
        self.assertEqual(registers.slots[6], Entry((150, 300, 450), 15, 200))
        self.assertEqual(registers.slots[8], vse.EMPTY)
        self.assertEqual(registers.stats["zero_weight_on_farther"], 1)
        self.assertFalse(registers.dropped)

    def test_up_step_and_down_step(self):
        registers = RegisterFile(16, 60, 0)
        registers.start(0)
        self.assertEqual(registers.drained, -2)

        # Steady: each pixel drains one position
        registers.pixel(1, [tap(p, 1) for p in range(0, 4)])
        registers.pixel(2, [tap(p, 1) for p in range(1, 5)])
        self.assertEqual(registers.drained, 0)

        # far = 18 is past 0 + 1 + 16, so an extra slot drains 1 and the pixel drains 2
        registers.pixel(16, [tap(p, 1) for p in range(15, 19)])
        self.assertEqual(registers.drained, 2)
        self.assertEqual(registers.stats["up_step"], 1)
        self.assertEqual(registers.stats["far_end"], 1)

        # near = 3 is not past 2 + 1, so the pixel drains nothing
        registers.pixel(4, [tap(p, 1) for p in range(3, 7)])
        self.assertEqual(registers.drained, 2)
        self.assertEqual(registers.stats["down_step"], 1)

        self.assertEqual(len(registers.output), 3)
        self.assertEqual(registers.output[0], Entry((100, 200, 300), 1, 100))
        self.assertEqual(registers.output[1], Entry((200, 400, 600), 2, 100))
        self.assertEqual(registers.output[2], Entry((200, 400, 600), 2, 100))
        self.assertEqual(registers.slots[3], Entry((300, 600, 900), 3, 100))
        self.assertFalse(registers.dropped)


class Pass(unittest.TestCase):

    def test_flat_line(self):
        settings = vse.Settings()
        settings.width = 24
        settings.splat_kernel = [[0, 15, 0, 0]] * 16
        settings.hcoef = [[0, 64, 0, 0]] * 16
        settings.vcoef = [[0, 0, 0, 64]] * 16
        settings.views[0].lead = -1
        settings.views[0].rowsel = [0, 1, 0]
        matrix = vse.MatrixMemory()
        matrix.write(0, identity_word())

        pixels = [(100, 200, 300, 0)] * 24
        result = vse.render_pass(settings, matrix, 0, 0, pixels, vse.ViewHistory())
        beats = result.beats
        self.assertEqual(len(beats), 24)
        self.assertEqual(beats[0], vse.Beat(100 | 2 << 10, 3, 0))
        self.assertEqual(beats[1], vse.Beat(200 | 2 << 10 | 1 << 24, 0, 0))
        self.assertEqual(beats[3], vse.Beat(100 | 20 << 10, 0, 0))
        self.assertEqual(beats[23], vse.Beat(300 | 128 << 10, 0, 1))
        self.assertFalse(result.tap_dropped)
        self.assertFalse(result.off_line)


class Border(unittest.TestCase):

    def shifted_pass(self, border_data):
        settings = vse.Settings()
        settings.width = 24
        settings.splat_kernel = [[0, 15, 0, 0]] * 16
        settings.hcoef = [[0, 64, 0, 0]] * 16
        settings.vcoef = [[0, 0, 0, 64]] * 16
        settings.views[0].lead = 1
        matrix = vse.MatrixMemory()
        matrix.write(0, identity_word(h2=16 * 3))
        vse.write_register(settings, matrix, vse.BORDER, border_data)
        pixels = [(100, 200, 300, 0)] * 24
        return vse.render_pass(settings, matrix, 0, 0, pixels, vse.ViewHistory())

    def test_register_fields(self):
        settings = vse.Settings()
        self.assertEqual(settings.border, (0, 0, 0))
        vse.write_register(settings, vse.MatrixMemory(), vse.BORDER, 0xC000_0000 | 3 << 20 | 2 << 10 | 1)
        self.assertEqual(settings.border, (1, 2, 3))

    def test_hole_rule(self):
        filled = Entry((700, 1400, 2100), 7, 50)
        entries = [vse.EMPTY, vse.EMPTY, filled, vse.EMPTY, vse.EMPTY]
        stats = Counter()
        colors = vse.normalize_line(entries, stats, (5, 6, 7))
        self.assertEqual(colors, [(5, 6, 7), (5, 6, 7), (100, 200, 300), (100, 200, 300), (100, 200, 300)])
        self.assertEqual(stats["hole_at_zero"], 1)
        self.assertEqual(stats["hole_after_zero"], 1)
        self.assertEqual(vse.normalize_line(entries, Counter())[0], (0, 0, 0))

    def test_pass_with_holes_at_zero(self):
        result = self.shifted_pass(0x3FF | 0x155 << 10 | 0x2AA << 20)
        self.assertEqual(result.stats["hole_at_zero"], 1)
        self.assertEqual(result.stats["hole_after_zero"], 2)
        self.assertEqual([beat.data & 0x3FF for beat in result.beats[:6]], [0x3FF, 0x155, 0x2AA, 100, 200, 300])
        black = self.shifted_pass(0)
        self.assertEqual([beat.data & 0x3FF for beat in black.beats[:6]], [0, 0, 0, 100, 200, 300])
        self.assertEqual(result.beats[6:], black.beats[6:])

    def test_last_write_and_reset(self):
        model = vse.VseModel()
        model.beat(vse.BORDER << 32 | 0x2AA, 1, 0)
        model.beat(vse.BORDER << 32 | 0x155, 1, 1)
        self.assertEqual(model.settings.border, (0x155, 0, 0))
        model.reset()
        self.assertEqual(model.settings.border, (0, 0, 0))


class LineWrap(unittest.TestCase):

    def settings(self):
        settings = vse.Settings()
        settings.width = 24
        settings.splat_kernel = [[0, 15, 0, 0]] * 16
        settings.hcoef = [[0, 64, 0, 0]] * 16
        settings.vcoef = [[0, 0, 0, 64]] * 16
        for view in settings.views:
            view.lead = -1
            view.phase0 = 0x8000
            view.slant = 0x9123
        return settings

    def matrix(self):
        # A vertical term of 8 moves x2 by one pixel over 2048 lines
        matrix = vse.MatrixMemory()
        for view in range(vse.VIEWS):
            matrix.write(vse.INTERVALS * view, [ONE, 8, 0, 0, ONE, 0, 0, 0] + [0] * 8)
        return matrix

    def history_before(self, line, view):
        history = vse.ViewHistory()
        for earlier in range(line):
            history.advance(earlier, view)
            history.store([(earlier % 1024, 0, 0)] * 8)
        return history

    def test_phase_and_history_run_through_the_wrap(self):
        view = self.settings().views[0]
        history = self.history_before(2048, view)
        history.advance(2048, view)
        phase = view.phase0
        wraps = []
        for _ in range(2048):
            phase += view.slant
            wraps.append(int(phase >= vse.PHASE_WRAP))
            phase %= vse.PHASE_WRAP
        self.assertEqual(history.phase, phase)
        self.assertEqual(list(history.wraps), [(2046, wraps[-3]), (2047, wraps[-2]), (2048, wraps[-1])])
        for back in (1, 2, 3):
            sites, _ = history.source(back)
            self.assertEqual(sites[0][0], (2048 - back) % 1024)

    def test_warp_takes_the_wrapped_index(self):
        settings = self.settings()
        matrix = self.matrix()
        for view in settings.views:
            view.slant = 0
        pixels = [(100 + 10 * x, 200, 300, 0) for x in range(24)]
        first = vse.render_pass(settings, matrix, 0, 0, pixels, vse.ViewHistory())
        last = vse.render_pass(settings, matrix, 0, 2047, pixels, self.history_before(2047, settings.views[0]))
        wrapped = vse.render_pass(settings, matrix, 0, 2048, pixels, self.history_before(2048, settings.views[0]))
        self.assertNotEqual(last.beats, first.beats)
        self.assertEqual(first.beats[0].user, 3)
        self.assertEqual(wrapped.beats[0].user, 2)
        self.assertEqual(wrapped.beats[1:], first.beats[1:])
        self.assertEqual(wrapped.beats[0].data, first.beats[0].data)

    def test_vertical_taps_across_the_wrap(self):
        settings = self.settings()
        settings.vcoef = [[16, 16, 16, 16]] * 16
        history = self.history_before(2048, settings.views[0])
        pixels = [(0, 0, 0, 0)] * 24
        result = vse.render_pass(settings, self.matrix(), 0, 2048, pixels, history)
        # Lines 2045 to 2047 hold red 1021 to 1023 and line 2048 is black
        self.assertEqual(result.beats[3 * 7].data & 0x3FF, (1021 + 1022 + 1023 + 2) // 4)

    def test_frame_marker_and_restart_only_at_a_flagged_line(self):
        model = vse.VseModel()
        model.settings = self.settings()
        model.matrix = self.matrix()
        model.histories = [self.history_before(2048, view) for view in model.settings.views]
        model.next_line = 2048
        pixels = [(100, 200, 300, 0)] * 24

        model.render_line(pixels, False)
        beats = model.take_output()
        self.assertEqual([line for line, _, _ in model.passes], [2048] * vse.VIEWS)
        self.assertFalse(any(beat.user & 1 for beat in beats))
        self.assertNotEqual(model.histories[0].phase, model.settings.views[0].phase0)
        self.assertEqual(model.next_line, 2049)

        model.render_line(pixels, True)
        beats = model.take_output()
        self.assertEqual([line for line, _, _ in model.passes[vse.VIEWS:]], [0] * vse.VIEWS)
        self.assertEqual([index for index, beat in enumerate(beats) if beat.user & 1], [0])
        self.assertEqual(model.histories[0].phase, model.settings.views[0].phase0)
        self.assertEqual(len(model.histories[0].rows), 1)


if __name__ == "__main__":
    unittest.main()
