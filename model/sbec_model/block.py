"""Whole-block transaction model: engines, requantizer and rate controller."""
from .engine import StoredRow, code_row, levels_to_beats, payload_words, requantize_levels
from .ratecontrol import NUM_ENGINES, RateController
from .syntax import copy_contexts, init_contexts, reset_contexts


class RowResult:
    """Everything seen at the ports for one row."""

    def __init__(self, slice_index, sequence, row, frame_first, levels):
        self.slice = slice_index
        self.sequence = sequence
        self.row = row
        self.frame_first = frame_first
        self.levels = levels
        self.beats = len(levels) // 4
        self.reencode = False
        self.first = None
        self.second = None
        self.requantized = None
        self.fits = True
        self.words = 0
        self.verdicts = []
        self.qp = None
        self.checkpoint = None
        self.stored = None

    @property
    def first_words(self):
        return payload_words(self.first.payload, self.frame_first, self.reencode)

    @property
    def second_words(self):
        return payload_words(self.second.payload, self.frame_first, False)

    @property
    def requantized_beats(self):
        return levels_to_beats(self.requantized)

    @property
    def accepted_bytes(self):
        return len(self.second.payload) if self.reencode else len(self.first.payload)


MAX_BEATS = 16384


class OrderCheck:
    """The intake's own count of each engine's beats and rows, and the beats that fail it."""

    def __init__(self, num_engines):
        self.num_engines = num_engines
        self.open = [False] * num_engines
        self.beat = [0] * num_engines
        self.row = [0] * num_engines
        self.errors = 0

    def check(self, word, beats, slices):
        slice_index = (word >> 64) & 3
        frame_start = (word >> 66) & 1
        row_start = (word >> 67) & 1
        row_end = (word >> 68) & 1
        beat = (word >> 69) & 0x3FFF
        row = (word >> 83) & 0xFF
        engine = slice_index % self.num_engines
        opens = not self.open[engine]
        index = 0 if opens else self.beat[engine]
        expected_row = 0 if frame_start and opens else self.row[engine]
        # a row closes at its last possible beat even without row_end
        last = row_end or index == MAX_BEATS - 1
        error = (beat != index or row != expected_row or (row_end and beat != beats - 1)
                 or slice_index >= slices or row_start != opens or last != row_end)
        self.open[engine] = not last
        self.beat[engine] = 0 if last else index + 1
        self.row[engine] = expected_row + int(last)
        self.errors += int(error)
        return error


class Block:
    def __init__(self, settings, num_engines=NUM_ENGINES):
        self.num_engines = num_engines
        self.controller = RateController(settings, num_engines)
        self.contexts = [reset_contexts() for _ in range(num_engines)]
        self.sequence = [0] * num_engines
        self.order = OrderCheck(num_engines)

    def commit(self, settings):
        return self.controller.capture(settings)

    def tick(self):
        self.controller.tick()

    def next_row(self, slice_index):
        """Row index and frame_first flag of the slice's next row as a well-behaved source sends it."""
        row = self.controller.count[slice_index]
        return row, row == 0

    def intake(self, word):
        """Order check of one beat against the settings of its engine's slice; True counts in ERR_COUNT."""
        engine = ((word >> 64) & 3) % self.num_engines
        return self.order.check(word, self.controller.active[engine].beats, self.controller.globals.slices)

    def code(self, slice_index, levels, frame_first=None):
        result = self.first_pass(slice_index, levels, frame_first)
        if result.reencode:
            self.second_pass(result)
        return result

    def first_pass(self, slice_index, levels, frame_first=None):
        """Codes the row and judges it. A re-encoded row waits for second_pass, so that
        other rows' verdicts can come between its verdict and its re-encoded pass."""
        row, first_of_frame = self.next_row(slice_index)
        if frame_first is None:
            frame_first = first_of_frame
        if frame_first:
            row = 0
        active = self.controller.active[slice_index]
        if frame_first:
            checkpoint = init_contexts(active.slice_qp(slice_index))
        else:
            checkpoint = copy_contexts(self.contexts[slice_index])

        result = RowResult(slice_index, self.sequence[slice_index], row, frame_first, list(levels))
        self.sequence[slice_index] += 1
        stored = StoredRow(levels)
        if stored.levels() != list(levels):
            raise AssertionError("records do not give back the row's levels")
        result.fits = stored.fits
        result.words = len(stored.words)
        result.records = len(stored.records)

        # FIRST PASS
        result.first = code_row(levels, checkpoint)
        verdict = self.controller.row_end(slice_index, result.first.predicted, frame_first,
                                          stored.fits, False)
        result.verdicts.append(verdict)
        if not verdict.reencode:
            self.contexts[slice_index] = result.first.contexts
            result.qp = verdict.qp
            return result
        result.reencode = True
        result.checkpoint = checkpoint
        result.stored = stored
        return result

    def second_pass(self, result):
        """The re-encoded pass of a row whose first pass was judged for re-encoding."""
        if not result.reencode or len(result.verdicts) != 1:
            raise AssertionError("second pass of a row without a pending re-encode")
        requantized = result.stored.requantize()
        result.requantized = requantized.levels()
        if result.requantized != requantize_levels(result.levels):
            raise AssertionError("requantized records differ from the requantized levels")
        result.second = code_row(result.requantized, result.checkpoint)
        verdict = self.controller.row_end(result.slice, result.second.predicted, result.frame_first,
                                          result.stored.fits, True)
        result.verdicts.append(verdict)
        self.contexts[result.slice] = result.second.contexts
        result.qp = verdict.qp
