import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from sbec_model.coder import ArithmeticEncoder  # noqa: E402
from sbec_model.decoder import ArithmeticDecoder, DecodeError, decode_row  # noqa: E402
from sbec_model.engine import StoredRow, code_row, payload_words  # noqa: E402
from sbec_model.records import pack_records, records_to_words, unpack_records  # noqa: E402
from sbec_model.syntax import (BYPASS_BIN, CONTEXT_BIN, TERMINATING_BIN, bin_cycles, copy_contexts,  # noqa: E402
                               exp_golomb_bins, init_contexts, row_bins)


def random_levels(rng, beats, density, magnitude):
    levels = []
    for _ in range(4 * beats):
        if rng.random() >= density:
            levels.append(0)
            continue
        value = rng.randint(1, magnitude)
        levels.append(-value if rng.random() < 0.5 else value)
    return levels


class RoundTrip(unittest.TestCase):
    def check_row(self, levels, slice_qp=26, contexts=None):
        if contexts is None:
            contexts = init_contexts(slice_qp)
        before = copy_contexts(contexts)
        coded = code_row(levels, contexts)
        self.assertEqual(contexts, before)
        self.assertEqual(coded.predicted, len(coded.payload))
        decoded, after = decode_row(coded.payload, contexts, len(levels) // 4)
        self.assertEqual(decoded, levels)
        self.assertEqual(after, coded.contexts)
        stored = StoredRow(levels)
        self.assertEqual(stored.levels(), levels)
        return coded

    def test_random_rows(self):
        rng = random.Random(7)
        for _ in range(200):
            beats = rng.randint(1, 80)
            density = rng.choice([0.02, 0.2, 0.6, 0.95])
            magnitude = rng.choice([1, 2, 4, 30, 1100, 32767])
            self.check_row(random_levels(rng, beats, density, magnitude), rng.randint(0, 63))

    def test_all_zero_rows(self):
        for beats in (1, 3, 4, 5, 64, 100):
            levels = [0] * (4 * beats)
            self.check_row(levels)
            self.assertEqual(StoredRow(levels).words, [])

    def test_one_level_at_last_position(self):
        for value in (1, -1, 7, -32768):
            levels = [0] * 4 * 37
            levels[-1] = value
            self.check_row(levels)

    def test_unit_levels(self):
        rng = random.Random(3)
        self.check_row([rng.choice([1, -1]) for _ in range(4 * 50)])

    def test_extreme_levels(self):
        self.check_row([32767, -32768, 0, 1] * 16)
        self.check_row([-32768] * 8)

    def test_one_beat_rows(self):
        for levels in ([0, 0, 0, 0], [0, 0, 0, -1], [5, 0, 0, 0], [1, 2, 3, 4]):
            self.check_row(levels)

    def test_short_long_boundaries(self):
        levels = [-1024, 1023, 1024, -1025] * 4 + [0] * 15 + [3] + [0] * 16 + [4] + [0] * 15
        self.check_row(levels)
        records = pack_records(levels)
        self.assertEqual(records[0], (-1024) & 0x7FF)
        self.assertEqual(records[1], 1023)
        self.assertEqual(records[2:4], [0x8000, 1024])
        self.assertEqual(records[4:6], [0x8000, (-1025) & 0xFFFF])
        self.assertEqual(records[24], (15 << 11) | 3)
        self.assertEqual(records[25:27], [0x8000 | 16, 4])

    def test_long_runs(self):
        levels = [0] * 40000 + [9] + [0] * 32768 + [-2] + [0] * 2
        levels += [0] * (-len(levels) % 4)
        self.check_row(levels)
        records = pack_records(levels)
        self.assertEqual(records[:4], [0xFFFF, 0x0000, 0x8000 | (40000 - 32768), 9])
        self.assertEqual(records[4:6], [0xFFFF, 0x0000])
        self.assertEqual(records[6:], [-2 & 0x7FF])

    def test_max_beats_sparse_row(self):
        rng = random.Random(11)
        levels = [0] * (4 * 16384)
        for _ in range(40):
            levels[rng.randrange(len(levels))] = rng.randint(-300, 300) or 1
        self.check_row(levels)

    def test_full_last_word(self):
        levels = [0] * 4 * 20
        for index in range(0, 64, 4):
            levels[index] = 2
        records = pack_records(levels)
        self.assertEqual(len(records), 16)
        words = records_to_words(records)
        self.assertEqual(len(words), 2)
        self.assertNotEqual(words[1] >> 112, 0)
        self.check_row(levels)

    def test_pads_and_straddle(self):
        levels = [1] * 7 + [2000] + [0] * 8
        records = pack_records(levels)
        self.assertEqual(len(records), 9)
        words = records_to_words(records)
        self.assertEqual(words[0] >> 112, 0x8000)
        self.assertEqual(words[1], 2000)
        self.assertEqual(unpack_records(records + [0] * 7, len(levels)), levels)

    def test_contexts_across_rows(self):
        rng = random.Random(5)
        contexts = init_contexts(30)
        rows = [random_levels(rng, rng.randint(1, 40), 0.4, 20) for _ in range(6)]
        payloads = []
        for levels in rows:
            coded = code_row(levels, contexts)
            payloads.append(coded.payload)
            contexts = coded.contexts
        state = init_contexts(30)
        for levels, payload in zip(rows, payloads):
            decoded, state = decode_row(payload, state, len(levels) // 4)
            self.assertEqual(decoded, levels)
        self.assertEqual(state, contexts)
        with self.assertRaises((DecodeError, AssertionError)):
            decoded, _ = decode_row(payloads[-1], init_contexts(30), len(rows[-1]) // 4)
            self.assertEqual(decoded, rows[-1])

    def test_corrupt_payload(self):
        rng = random.Random(9)
        levels = random_levels(rng, 30, 0.5, 10)
        coded = code_row(levels, init_contexts(20))
        damaged = bytearray(coded.payload)
        damaged[len(damaged) // 2] ^= 0x10
        with self.assertRaises((DecodeError, AssertionError)):
            decoded, _ = decode_row(bytes(damaged), init_contexts(20), 30)
            self.assertEqual(decoded, levels)


class Binarization(unittest.TestCase):
    def test_exp_golomb(self):
        self.assertEqual(exp_golomb_bins(0), [0])
        self.assertEqual(exp_golomb_bins(1), [1, 0, 0])
        self.assertEqual(exp_golomb_bins(2), [1, 0, 1])
        self.assertEqual(exp_golomb_bins(3), [1, 1, 0, 0, 0])
        self.assertEqual(exp_golomb_bins(6), [1, 1, 0, 1, 1])

    def test_group_contexts(self):
        bins = row_bins([0, 1, -2, 5] + [0] * 12)
        expected = [
            (CONTEXT_BIN, 0, 1),
            (CONTEXT_BIN, 2, 0),
            (CONTEXT_BIN, 5, 1), (CONTEXT_BIN, 50, 0), (BYPASS_BIN, None, 0),
            (CONTEXT_BIN, 9, 1), (CONTEXT_BIN, 51, 1), (CONTEXT_BIN, 58, 0), (BYPASS_BIN, None, 1),
            (CONTEXT_BIN, 13, 1), (CONTEXT_BIN, 55, 1), (CONTEXT_BIN, 58, 1),
            (BYPASS_BIN, None, 1), (BYPASS_BIN, None, 0), (BYPASS_BIN, None, 1), (BYPASS_BIN, None, 0),
            (CONTEXT_BIN, 16, 0), (CONTEXT_BIN, 18, 0), (CONTEXT_BIN, 20, 0),
        ]
        for i in range(7, 16):
            expected.append((CONTEXT_BIN, 2 + 3 * i, 0))
        expected.append((TERMINATING_BIN, None, 1))
        self.assertEqual(bins, expected)

    def test_inferred_sig_and_cgf_context(self):
        bins = row_bins([0] * 16 + [0] * 3 + [-1])
        self.assertEqual(bins[0], (CONTEXT_BIN, 0, 0))
        self.assertEqual(bins[1], (CONTEXT_BIN, 0, 1))
        self.assertEqual([b[1] for b in bins[2:5]], [2, 5, 8])
        self.assertEqual(bins[5], (CONTEXT_BIN, 50, 0))
        self.assertEqual(bins[6], (BYPASS_BIN, None, 1))
        self.assertEqual(bins[7][0], TERMINATING_BIN)
        second = row_bins([0] * 3 + [1] + [0] * 12 + [2] + [0] * 3)
        self.assertEqual([b[1] for b in second[1:8]], [2, 5, 8, 11, 50, None, 15])
        self.assertEqual(second[8][1], 18)
        self.assertEqual(second[19], (CONTEXT_BIN, 1, 1))

    def test_cycle_rule(self):
        c = (CONTEXT_BIN, 2, 0)
        b = (BYPASS_BIN, None, 1)
        t = (TERMINATING_BIN, None, 1)
        self.assertEqual(len(bin_cycles([c, b, b, b, b, c, t])), 3)
        self.assertEqual(len(bin_cycles([c, b, b, b, b, b, c, t])), 4)
        self.assertEqual(len(bin_cycles([c, b] + [b] * 8 + [t])), 4)
        self.assertEqual(len(bin_cycles([c, c, c, t])), 4)
        self.assertEqual([len(x) for x in bin_cycles([c] + [b] * 9 + [t])], [5, 4, 1, 1])

    def test_context_initialization(self):
        contexts = init_contexts(26)
        self.assertEqual(contexts[0], [73 - 64, 1])
        self.assertEqual(contexts[1], [73 - 64, 1])
        self.assertEqual(contexts[2], [63 - 51, 0])
        self.assertEqual(contexts[3], [63 - 62, 0])
        self.assertEqual(contexts[4], [73 - 64, 1])
        self.assertEqual(contexts[49], [73 - 64, 1])
        self.assertEqual(contexts[50], [63 - 55, 0])
        self.assertEqual(contexts[59], [63 - 52, 0])
        self.assertEqual(init_contexts(60), init_contexts(51))
        self.assertEqual(init_contexts(0)[0], [90 - 64, 1])


class CoderArithmetic(unittest.TestCase):
    def test_bytes_formula(self):
        rng = random.Random(13)
        for _ in range(300):
            levels = random_levels(rng, rng.randint(1, 30), rng.random(), rng.choice([1, 3, 200]))
            coded = code_row(levels, init_contexts(rng.randint(0, 51)))
            self.assertEqual(coded.predicted, len(coded.payload))

    def test_terminating_only_row(self):
        encoder = ArithmeticEncoder()
        encoder.encode_terminate()
        self.assertEqual(encoder.payload_bytes(), 2)
        self.assertEqual(encoder.flush(), bytes([0xFE, 0x80]))

    def round_trip_bins(self, bins, slice_qp):
        contexts = init_contexts(slice_qp)
        encoder_contexts = copy_contexts(contexts)
        encoder = ArithmeticEncoder()
        for cycle in bin_cycles(bins):
            bypass = [value for kind, _, value in cycle if kind == BYPASS_BIN]
            for kind, index, value in cycle:
                if kind == CONTEXT_BIN:
                    encoder.encode(encoder_contexts[index], value)
                elif kind == TERMINATING_BIN:
                    encoder.encode_terminate()
            if bypass:
                encoder.encode_bypass(bypass)
        predicted = encoder.payload_bytes()
        payload = encoder.flush()
        self.assertEqual(predicted, len(payload))
        decoder = ArithmeticDecoder(payload)
        for kind, index, value in bins:
            if kind == CONTEXT_BIN:
                self.assertEqual(decoder.decode(contexts[index]), value)
            elif kind == BYPASS_BIN:
                self.assertEqual(decoder.decode_bypass(), value)
            else:
                self.assertEqual(decoder.decode_terminate(), 1)
        decoder.check_end()
        self.assertEqual(contexts, encoder_contexts)
        return encoder

    def test_bins_round_trip(self):
        carries = 0
        for seed in range(200):
            rng = random.Random(seed)
            bins = []
            for _ in range(rng.randint(200, 800)):
                if rng.random() < 0.6:
                    bins.append((BYPASS_BIN, None, rng.randint(0, 1)))
                else:
                    index = rng.randrange(60)
                    bins.append((CONTEXT_BIN, index, int(rng.random() < 0.1 + index / 70)))
            bins.append((TERMINATING_BIN, None, 1))
            carries += self.round_trip_bins(bins, rng.randint(0, 51)).carries
        self.assertGreater(carries, 10)

    def test_carry_through_pending_bytes(self):
        chains = 0
        for seed in range(420):
            rng = random.Random(seed)
            bins = [(BYPASS_BIN, None, rng.randint(0, 1)) for _ in range(750)]
            bins.append((TERMINATING_BIN, None, 1))
            chains += self.round_trip_bins(bins, 26).carried_chains
        self.assertGreater(chains, 2)

    def test_flush_paths(self):
        encoder = ArithmeticEncoder()
        encoder.bits_left = 14
        encoder.pending = 3
        encoder.buffered = 0x12
        encoder.low = (1 << 18) | (0xA5 << 8) | 0x3F
        self.assertEqual(encoder.flush(), bytes([0x13, 0x00, 0x00, 0x29, 0x60]))
        encoder = ArithmeticEncoder()
        encoder.bits_left = 14
        encoder.pending = 3
        encoder.buffered = 0x12
        encoder.low = (0xA5 << 8) | 0x3F
        self.assertEqual(encoder.flush(), bytes([0x12, 0xFF, 0xFF, 0x29, 0x60]))

    def test_payload_words(self):
        payload = bytes(range(1, 20))
        words = payload_words(payload, True, True)
        self.assertEqual(len(words), 3)
        self.assertEqual(words[0], (0x0807060504030201, 0xFF, 0, 2))
        self.assertEqual(words[2], (0x131211, 0x07, 1, 3))
        words = payload_words(bytes(range(8)), False, False)
        self.assertEqual(words, [(0x0706050403020100, 0xFF, 1, 0)])


if __name__ == "__main__":
    unittest.main()
