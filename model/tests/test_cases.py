import itertools
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

import gen_cases  # noqa: E402
from sbec_model.block import Block  # noqa: E402
from sbec_model.decoder import decode_row  # noqa: E402
from sbec_model.syntax import init_contexts  # noqa: E402

CASES = Path(__file__).resolve().parent.parent.parent / "tests" / "cases"
REG_SLICES = 0x020
REG_SLICE_QP = 0x040


def to_signed(value):
    return value - 0x10000 if value & 0x8000 else value


def halve(level):
    magnitude = (abs(level) + 1) >> 1
    return -magnitude if level < 0 else magnitude


def payload_of(test, words, first_row, discarded):
    payload = bytearray()
    for index, (data, keep, last, user) in enumerate(words):
        final = index == len(words) - 1
        test.assertEqual(last, int(final))
        test.assertEqual(user >> 1, int(first_row))
        test.assertEqual(user & 1, int(final and discarded))
        if not final:
            test.assertEqual(keep, 0xFF)
        test.assertIn(keep, (0x01, 0x03, 0x07, 0x0F, 0x1F, 0x3F, 0x7F, 0xFF))
        for byte in range(bin(keep).count("1")):
            payload.append((data >> (8 * byte)) & 0xFF)
    return bytes(payload)


class CaseFiles(unittest.TestCase):
    def test_files_are_current(self):
        for run in gen_cases.RUNS:
            case = run()
            path = CASES / f"{case.name}.txt"
            self.assertTrue(path.exists(), f"{path} missing")
            self.assertEqual(path.read_text(), case.text(), f"{path} is not the generator's output")

    def test_order_dependent_verdict_is_refused(self):
        mark = gen_cases.run_workload().block.controller.globals.mark
        with self.assertRaises(AssertionError):
            gen_cases.workload_case(mark - 200).check()
        with self.assertRaises(AssertionError):
            gen_cases.workload_case(mark + 400).check()

    def test_payloads_decode(self):
        for run in gen_cases.RUNS:
            with self.subTest(run=run.__name__[4:]):
                case = run()
                self.assertEqual(self.check_file(CASES / f"{case.name}.txt"), case.block.order.errors)

    def check_file(self, path):
        lines = [line.split() for line in path.read_text().splitlines() if line and not line.startswith("#")]
        staging = {}
        committed = []
        active = {}
        pending = {}
        contexts = {}
        row_count = {}
        sequence = {}
        seen_since_commit = {}
        index = 0
        rows = 0
        errors = 0
        while index < len(lines):
            fields = lines[index]
            index += 1
            if fields[0] == "set":
                staging[int(fields[1], 16)] = int(fields[2], 16)
                continue
            if fields[0] == "rq_hold":
                self.assertEqual(len(fields), 2)
                self.assertGreater(int(fields[1]), 0)
                continue
            if fields[0] == "hold":
                self.assertEqual(len(fields), 3)
                self.assertGreater(int(fields[1]), 0)
                self.assertGreaterEqual(int(fields[2]), 0)
                self.assertEqual(lines[index][0], "row")
                continue
            if fields[0] == "commit":
                committed.append(dict(staging))
                if len(committed) == 1:
                    for slice_index in range(4):
                        active[slice_index] = committed[0]
                else:
                    # slices not active under the set in effect switch at once
                    slices = min(max(active[0][REG_SLICES], 1), 3)
                    for slice_index in range(4):
                        if slice_index >= slices:
                            active[slice_index] = committed[-1]
                            pending.pop(slice_index, None)
                        else:
                            pending[slice_index] = committed[-1]
                            seen_since_commit[slice_index] = False
                continue
            self.assertEqual(fields[0], "row")
            rows += 1
            slice_index, number, beats, first, reencode = (int(value) for value in fields[1:])
            self.assertEqual(number, sequence.get(slice_index, 0))
            sequence[slice_index] = number + 1
            if first and pending.get(slice_index) is not None and seen_since_commit[slice_index]:
                active[slice_index] = pending.pop(slice_index)
            if slice_index in pending:
                seen_since_commit[slice_index] = True
            if first:
                row_count[slice_index] = 0
                qp = (active[slice_index][REG_SLICE_QP] >> (8 * slice_index)) & 0x3F
                contexts[slice_index] = init_contexts(qp)
            row = row_count[slice_index]
            row_count[slice_index] = row + 1

            levels = []
            for beat in range(beats):
                kind, value = lines[index]
                index += 1
                self.assertEqual(kind, "lv")
                word = int(value, 16)
                self.assertEqual(len(value), 32)
                for lane in range(4):
                    levels.append(to_signed((word >> (16 * lane)) & 0xFFFF))
                self.assertEqual((word >> 64) & 3, slice_index)
                self.assertEqual((word >> 66) & 1, int(first and beat == 0))
                # a flag that the intake does not follow counts like a wrong index
                errors += ((word >> 69) & 0x3FFF != beat or (word >> 83) & 0xFF != row
                           or (word >> 67) & 1 != int(beat == 0) or (word >> 68) & 1 != int(beat == beats - 1))
                self.assertEqual(word >> 91, 0)
            words = {"bs": [], "rbs": [], "rq": []}
            while lines[index][0] in words:
                kind = lines[index][0]
                words[kind].append([int(value, 16) for value in lines[index][1:]])
                index += 1
            first_payload = payload_of(self, words["bs"], first, reencode)
            decoded, after = decode_row(first_payload, contexts[slice_index], beats)
            self.assertEqual(decoded, levels)
            self.assertEqual(lines[index][0], "bytes")
            first_bytes, second_bytes = int(lines[index][1]), int(lines[index][2])
            self.assertEqual(first_bytes, len(first_payload))
            if reencode:
                requantized = [halve(level) for level in levels]
                second_payload = payload_of(self, words["rbs"], first, False)
                decoded, after = decode_row(second_payload, contexts[slice_index], beats)
                self.assertEqual(decoded, requantized)
                self.assertEqual(second_bytes, len(second_payload))
                self.assertEqual(len(words["rq"]), beats)
                for beat, (data, last) in enumerate(words["rq"]):
                    lanes = [to_signed((data >> (16 * lane)) & 0xFFFF) for lane in range(4)]
                    self.assertEqual(lanes, requantized[4 * beat:4 * beat + 4])
                    self.assertEqual(last, int(beat == beats - 1))
            else:
                self.assertEqual(second_bytes, 0)
                self.assertEqual(words["rbs"] + words["rq"], [])
            contexts[slice_index] = after
            self.assertEqual(lines[index + 1][0], "cycles")
            self.assertGreater(int(lines[index + 1][1]), 0)
            self.assertEqual(lines[index + 2], ["end"])
            index += 3
        self.assertGreater(rows, 0)
        return errors


class QueuedReencodes(unittest.TestCase):
    RUNS = (gen_cases.run_reencode_queued, gen_cases.run_reencode_queued_flowing,
            gen_cases.run_reencode_queued_rq_hold, gen_cases.run_reencode_queued_three)

    def test_slices_reencoded_together(self):
        for run in self.RUNS:
            with self.subTest(run=run.__name__[4:]):
                case = run()
                self.assertEqual(len(case.queues), 1)
                _, results = case.queues[0]
                slices = case.block.controller.globals.slices
                self.assertEqual(sorted(result.slice for result in results), list(range(slices)))
                reencoded = [result for segment in case.segments for result in segment if result.reencode]
                self.assertEqual(reencoded, [result for result in case.segments[0] if result in results])
                for result in results:
                    self.assertTrue(result.verdicts[0].reencode and result.verdicts[1].still_over)

    def test_verdicts_need_the_queue(self):
        # The same rows on a fresh model, each large row coded to its end before the next is
        # judged: only the first is re-encoded, so the case fails unless the later verdicts
        # come while the first re-encode is outstanding.
        for run in self.RUNS:
            with self.subTest(run=run.__name__[4:]):
                case = run()
                _, results = case.queues[0]
                for order in itertools.permutations(results):
                    block = Block(case.settings)
                    reencoded = []
                    for result in case.segments[0]:
                        if result in order[1:]:
                            continue
                        rows = order if result is order[0] else (result,)
                        for row in rows:
                            if block.code(row.slice, row.levels).reencode:
                                reencoded.append(row)
                    self.assertEqual(reencoded, [order[0]])

    def test_mark_outside_window_is_refused(self):
        # From the fullness after the opening rows up to that of a row's own opening row and its
        # re-encoded pass, less one bit.
        case = gen_cases.run_reencode_queued_flowing()
        openings = [result for result in case.segments[0] if result.sequence == 0]
        _, results = case.queues[0]
        low = sum(8 * len(result.first.payload) for result in openings)
        high = min(8 * (len(opening.first.payload) + len(result.second.payload))
                   for opening in openings for result in results if result.slice == opening.slice)
        for mark in (low, high - 1):
            self.assertEqual(gen_cases.run_reencode_queued_flowing(mark=mark).summary()[2], 2)
        with self.assertRaisesRegex(AssertionError, "depends on the order of row ends"):
            gen_cases.run_reencode_queued_flowing(mark=low - 1)
        with self.assertRaises(AssertionError):
            gen_cases.run_reencode_queued_flowing(mark=high)
        with self.assertRaisesRegex(AssertionError, "is not re-encoded"):
            gen_cases.run_reencode_queued_flowing(mark=gen_cases.FULL_MARK)

    def test_queue_check_refuses_a_verdict_that_holds_anyway(self):
        case = gen_cases.run_reencode_queued()
        _, results = case.queues[0]
        first, second = results
        mark = first.mark
        case._check_queue(first, results, [mark - 8 * len(second.second.payload) + 1])
        with self.assertRaisesRegex(AssertionError, "does not need the queue"):
            case._check_queue(first, results, [mark - 8 * len(second.second.payload)])


if __name__ == "__main__":
    unittest.main()
