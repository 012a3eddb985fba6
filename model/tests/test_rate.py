import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from sbec_model.block import Block  # noqa: E402
from sbec_model.decoder import decode_row  # noqa: E402
from sbec_model.engine import code_row, requantize_levels  # noqa: E402
from sbec_model.ratecontrol import (REG_BEATS, REG_MARK, REG_QP_LIMITS, REG_ROW_TARGET, REG_ROWS,  # noqa: E402
                                    REG_SLICE_QP, REG_SLICES, RateController, Settings, log_size, phi,
                                    reencode_rule)
from sbec_model.syntax import init_contexts, reset_contexts  # noqa: E402


def settings(**fields):
    names = {"slices": REG_SLICES, "rows": REG_ROWS, "beats": REG_BEATS, "mark": REG_MARK,
             "row_target": REG_ROW_TARGET, "qp_limits": REG_QP_LIMITS, "slice_qp": REG_SLICE_QP}
    return Settings({names[key]: value for key, value in fields.items()})


class Formulas(unittest.TestCase):
    def test_log_size(self):
        expected = {1: 0, 2: 6, 3: 10, 4: 12, 5: 14, 6: 16, 7: 17, 8: 18, 12: 22, 1024: 60,
                    1500: 62, 1792: 65, 65535: 95}
        for value, size in expected.items():
            self.assertEqual(log_size(value), size, value)

    def test_phi(self):
        mark = 1001
        self.assertEqual([phi(f, mark) for f in (0, 500, 501, 750, 751, 1001, 1002)],
                         [0, 0, 1, 1, 3, 3, 6])

    def test_reencode_rule(self):
        self.assertTrue(reencode_rule(100, 1, 100))
        self.assertFalse(reencode_rule(100, 0, 100))
        self.assertFalse(reencode_rule(101, 50, 100))
        self.assertTrue(reencode_rule(0, 101, 100))
        self.assertFalse(reencode_rule(0, 100, 100))

    def test_register_fields(self):
        value = Settings({REG_SLICES: 0, REG_ROWS: 0, REG_BEATS: 0, REG_ROW_TARGET: 0,
                          REG_QP_LIMITS: (60 << 8) | 4, REG_SLICE_QP: 0x01020304})
        self.assertEqual(value.geometry(), (1, 1, 16384))
        self.assertEqual(value.row_target, 1)
        self.assertEqual((value.qp_min, value.qp_max), (4, 51))
        self.assertEqual([value.slice_qp(s) for s in range(4)], [4, 3, 2, 1])
        self.assertEqual(Settings({REG_SLICES: 7}).slices, 3)


class Intake(unittest.TestCase):
    @staticmethod
    def word(slice_index, beat, row, frame_start=False, row_start=False, row_end=False):
        return ((slice_index << 64) | (int(frame_start) << 66) | (int(row_start) << 67) | (int(row_end) << 68)
                | (beat << 69) | (row << 83))

    def test_order_errors(self):
        block = Block(settings(slices=2, rows=4, beats=2))
        beats = [
            (self.word(0, 0, 0, True, True), False),
            (self.word(1, 0, 0, True, True), False),
            (self.word(0, 1, 0, row_end=True), False),
            (self.word(1, 1, 2, row_end=True), True),
            (self.word(0, 0, 1, row_start=True), False),
            (self.word(0, 0, 1, row_end=True), True),
            (self.word(0, 0, 3, row_start=True), True),
            (self.word(0, 1, 2, row_end=True), False),
            (self.word(0, 0, 0, True, True, True), True),
            (self.word(2, 0, 0, True, True), True),
        ]
        self.assertEqual([block.intake(word) for word, _ in beats], [error for _, error in beats])
        self.assertEqual(block.order.errors, 5)

    def test_row_flags(self):
        block = Block(settings(slices=1, rows=4, beats=3))
        beats = [
            (self.word(0, 0, 0, True, False), True),
            (self.word(0, 1, 0, row_start=True), True),
            (self.word(0, 2, 0, row_end=True), False),
            (self.word(0, 0, 1, row_start=True), False),
        ]
        self.assertEqual([block.intake(word) for word, _ in beats], [error for _, error in beats])

    def test_row_end_against_switched_beats(self):
        block = Block(settings(slices=1, rows=1, beats=1))
        block.commit(settings(slices=1, rows=1, beats=2))
        self.assertFalse(block.intake(self.word(0, 0, 0, True, True, True)))
        block.code(0, [1, 0, 0, 0])
        self.assertTrue(block.intake(self.word(0, 0, 0, True, True, True)))
        self.assertEqual(block.controller.active[0].beats, 2)


class Controller(unittest.TestCase):
    def test_first_quantizers(self):
        rc = RateController(settings(slices=2, slice_qp=0x00350a08, qp_limits=(40 << 8) | 9))
        self.assertEqual(rc.quantizers, [(0, 9), (1, 10)])

    def test_fullness_and_verdicts(self):
        rc = RateController(settings(slices=2, mark=1000, slice_qp=0x1414))
        self.assertFalse(rc.row_end(0, 100, True, True, False).reencode)
        self.assertEqual(rc.fullness, 800)
        verdict = rc.row_end(1, 26, True, True, False)
        self.assertTrue(verdict.reencode)
        self.assertIsNone(verdict.qp)
        self.assertEqual(rc.fullness, 800)
        verdict = rc.row_end(1, 26, True, True, True)
        self.assertFalse(verdict.reencode)
        self.assertTrue(verdict.still_over)
        self.assertEqual(rc.fullness, 1008)
        verdict = rc.row_end(0, 1, False, True, False)
        self.assertFalse(verdict.reencode)
        self.assertEqual((rc.reencodes, rc.still_over, rc.big_rows, rc.rows_accepted), (1, 1, 0, 3))
        rc.fullness = 900
        verdict = rc.row_end(0, 20, False, False, False)
        self.assertTrue(verdict.big)
        self.assertEqual(rc.big_rows, 1)

    def test_history_and_quantizers(self):
        rc = RateController(settings(slices=2, rows=2, row_target=100, slice_qp=0x1e14))
        self.assertEqual(rc.quantizers, [(0, 20), (1, 30)])
        self.assertEqual(rc.row_end(0, 300, True, True, False).qp, 20)
        self.assertEqual(rc.history[0], (20 << 16) | 300)
        self.assertEqual(rc.row_end(0, 70000, False, True, False).qp, 20 + log_size(300) - log_size(100))
        self.assertEqual(rc.history[1], (20 << 16) | 0xFFFF)
        self.assertEqual(rc.valid[0], [1, 0])
        self.assertEqual(rc.slot[0], 1)
        qp0 = 20 + log_size(300) - log_size(100)
        self.assertEqual(rc.quantizers[-1], (0, qp0))
        qp1 = rc.row_end(0, 56, True, True, False).qp
        self.assertEqual(rc.history[0], (20 << 16) | 300 | (((qp0 << 16) | 56) << 32))
        self.assertEqual(qp1, 51)
        qp2 = rc.row_end(0, 80, False, True, False).qp
        self.assertEqual(rc.valid[0], [1, 1])
        cx0 = 20 + log_size(300)
        cx1 = qp0 + log_size(56)
        self.assertEqual((cx0 + cx1) % 2, 1)
        self.assertEqual(qp2, (cx0 + cx1 + 1) // 2 - log_size(100))
        self.assertEqual(rc.row_end(1, 10, True, True, False).qp, 30)
        self.assertEqual(rc.history[2], (30 << 16) | 10)

    def test_pending_settings_switch_at_frame_end(self):
        rc = RateController(settings(slices=2, rows=2, slice_qp=0x1e14, row_target=10))
        for slice_index in range(2):
            rc.row_end(slice_index, 10, True, True, False)
        self.assertTrue(rc.capture(settings(slices=2, rows=2, slice_qp=0x2a28, row_target=10,
                                            qp_limits=(51 << 8) | 35)))
        self.assertFalse(rc.capture(settings(slices=2, rows=2, slice_qp=0x0)))
        self.assertEqual(rc.row_end(0, 10, False, True, False).qp, 35)
        self.assertEqual(rc.active[0].slice_qp(0), 40)
        self.assertEqual(rc.active[1].slice_qp(1), 30)
        self.assertIsNotNone(rc.pending)
        self.assertEqual(rc.row_end(1, 10, False, True, False).qp, 35)
        self.assertIsNone(rc.pending)
        self.assertEqual(rc.valid, [[1, 0], [1, 0], [0, 0]])

    def test_early_frame_start_ends_frame(self):
        rc = RateController(settings(slices=1, rows=4))
        rc.row_end(0, 10, True, True, False)
        rc.row_end(0, 20, False, True, False)
        self.assertEqual((rc.slot[0], rc.valid[0]), (0, [0, 0]))
        rc.row_end(0, 30, True, True, False)
        self.assertEqual((rc.slot[0], rc.valid[0], rc.count[0]), (1, [1, 0], 1))
        self.assertEqual(rc.history[0] >> 32 & 0xFFFF, 30)

    def test_geometry_change_clears_history(self):
        rc = RateController(settings(slices=1, rows=1, row_target=5))
        rc.row_end(0, 10, True, True, False)
        self.assertEqual(rc.valid[0], [1, 0])
        rc.capture(settings(slices=1, rows=1, beats=8, row_target=5))
        self.assertEqual(rc.valid[0], [0, 0])
        self.assertEqual(rc.row_end(0, 10, True, True, False).qp, 26)
        self.assertEqual(rc.valid[0], [0, 0])
        self.assertEqual(rc.row_end(0, 10, True, True, False).qp, 26 + log_size(10) - log_size(5))

    def test_new_slice_gets_first_quantizer(self):
        rc = RateController(settings(slices=1, rows=1, slice_qp=0x0c0b))
        rc.capture(settings(slices=2, rows=1, slice_qp=0x0e0d))
        self.assertEqual(rc.quantizers[-1], (0, 11))
        rc.row_end(0, 10, True, True, False)
        self.assertEqual(rc.quantizers[-2:], [(0, 13), (1, 14)])
        self.assertEqual(rc.globals.slices, 2)

    def test_drain(self):
        rc = RateController(Settings({0x02C: 10, 0x030: 300, REG_MARK: 1000}))
        rc.row_end(0, 50, True, True, False)
        rc.tick()
        self.assertEqual(rc.fullness, 100)
        rc.tick()
        self.assertEqual(rc.fullness, 0)


class Reencode(unittest.TestCase):
    def test_reencode_round_trip(self):
        rng = random.Random(21)
        block = Block(settings(slices=1, rows=3, mark=2000, slice_qp=24))
        first = block.code(0, [rng.choice([0, 0, 1, 3, -7, 40]) for _ in range(4 * 20)])
        self.assertFalse(first.reencode)
        levels = [rng.choice([0, 2, -5, 9, 1500, -33]) for _ in range(4 * 60)]
        result = block.code(0, levels)
        self.assertTrue(result.reencode)
        self.assertEqual(result.requantized, requantize_levels(levels))
        self.assertEqual(requantize_levels([1, -1, 2, -3, 4, 32767, -32768]),
                         [1, -1, 1, -2, 2, 16384, -16384])
        checkpoint = first.first.contexts
        decoded, after = decode_row(result.second.payload, checkpoint, 60)
        self.assertEqual(decoded, result.requantized)
        self.assertEqual(after, block.contexts[0])
        decoded, _ = decode_row(result.first.payload, checkpoint, 60)
        self.assertEqual(decoded, levels)
        words = result.first_words
        self.assertEqual([w[3] for w in words], [0] * (len(words) - 1) + [1])
        self.assertEqual([w[3] for w in result.second_words], [0] * len(result.second_words))
        self.assertEqual(block.controller.fullness, 8 * (len(first.first.payload) + len(result.second.payload)))
        self.assertEqual(block.controller.reencodes, 1)
        self.assertEqual(block.controller.history[1] >> 16, block.controller.quantizers[1][1] + 6)

    def test_queued_verdicts_see_fullness_before_either_pass(self):
        rng = random.Random(23)
        rows = [[rng.choice([0, 3000, -20000, 9]) for _ in range(4 * 30)] for _ in range(2)]

        # both verdicts before either re-encoded pass
        block = Block(settings(slices=2, rows=2, mark=100, slice_qp=26))
        first = block.first_pass(0, rows[0])
        second = block.first_pass(1, rows[1])
        self.assertTrue(first.reencode and second.reencode)
        self.assertEqual(block.controller.fullness, 0)
        self.assertIsNone(first.second)
        block.second_pass(first)
        block.second_pass(second)
        self.assertEqual(block.controller.reencodes, 2)
        self.assertEqual(block.controller.still_over, 2)
        self.assertEqual(block.controller.fullness, 8 * (len(first.second.payload) + len(second.second.payload)))
        with self.assertRaises(AssertionError):
            block.second_pass(first)

        # the second row judged after the first's re-encoded pass is accepted
        block = Block(settings(slices=2, rows=2, mark=100, slice_qp=26))
        self.assertTrue(block.code(0, rows[0]).reencode)
        late = block.code(1, rows[1])
        self.assertFalse(late.reencode)
        self.assertEqual(late.first.payload, second.first.payload)
        self.assertEqual(block.controller.reencodes, 1)

    def test_big_row_is_not_reencoded(self):
        levels = [3] * 2048 + [0] * 8
        block = Block(settings(slices=1, mark=100))
        result = block.code(0, levels)
        self.assertTrue(result.fits)
        self.assertEqual(result.words, 256)
        self.assertTrue(result.reencode)
        block = Block(settings(slices=1, mark=100))
        result = block.code(0, [3] * 2049 + [0] * 7)
        self.assertFalse(result.fits)
        self.assertFalse(result.reencode)
        self.assertEqual(block.controller.big_rows, 1)

    def test_frame_first_reencode_restores_initial_contexts(self):
        levels = [5, -2, 0, 1] * 40
        block = Block(settings(slices=1, mark=10, slice_qp=33))
        result = block.code(0, levels)
        self.assertTrue(result.reencode)
        decoded, _ = decode_row(result.second.payload, init_contexts(33), 40)
        self.assertEqual(decoded, requantize_levels(levels))
        self.assertEqual([w[3] for w in result.second_words], [2] * len(result.second_words))

    def test_row_after_reset_without_frame_first(self):
        levels = [1, 0, -3, 0] * 20 + [0, 2, 0, 0] * 20
        block = Block(settings(slices=1, rows=4, slice_qp=40))
        result = block.code(0, levels, frame_first=False)
        self.assertFalse(result.frame_first)
        decoded, _ = decode_row(result.first.payload, reset_contexts(), 40)
        self.assertEqual(decoded, levels)
        self.assertNotEqual(result.first.payload, code_row(levels, init_contexts(40)).payload)


if __name__ == "__main__":
    unittest.main()
