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


class Block:
    def __init__(self, settings, num_engines=NUM_ENGINES):
        self.num_engines = num_engines
        self.controller = RateController(settings, num_engines)
        self.contexts = [reset_contexts() for _ in range(num_engines)]
        self.sequence = [0] * num_engines

    def commit(self, settings):
        return self.controller.capture(settings)

    def tick(self):
        self.controller.tick()

    def next_row(self, slice_index):
        """Row index and frame_first flag of the slice's next row as a well-behaved source sends it."""
        row = self.controller.count[slice_index]
        return row, row == 0

    def code(self, slice_index, levels, frame_first=None):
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

        # RE-ENCODE
        result.reencode = True
        requantized = stored.requantize()
        result.requantized = requantized.levels()
        if result.requantized != requantize_levels(levels):
            raise AssertionError("requantized records differ from the requantized levels")
        result.second = code_row(result.requantized, checkpoint)
        verdict = self.controller.row_end(slice_index, result.second.predicted, frame_first,
                                          stored.fits, True)
        result.verdicts.append(verdict)
        self.contexts[slice_index] = result.second.contexts
        result.qp = verdict.qp
        return result
