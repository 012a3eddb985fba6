"""Slice engine: intake records, coding of a row and payload words."""
from .coder import encode_bins
from .records import (halve, pack_records, records_to_words, requantize_records, unpack_records,
                      words_to_records, STORE_WORDS)
from .syntax import bin_cycles, copy_contexts, row_bins

LANES = 4


class CodedRow:
    def __init__(self, payload, predicted, cycles, contexts):
        self.payload = payload
        self.predicted = predicted
        self.cycles = cycles
        self.contexts = contexts


def code_row(levels, contexts):
    """Code a row from the given context states; the caller's states are left untouched."""
    states = copy_contexts(contexts)
    bins = row_bins(levels)
    payload, predicted = encode_bins(bins, states)
    return CodedRow(payload, predicted, len(bin_cycles(bins)), states)


def beats_to_levels(beats):
    levels = []
    for beat in beats:
        levels.extend(beat)
    return levels


def levels_to_beats(levels):
    return [levels[start:start + LANES] for start in range(0, len(levels), LANES)]


class StoredRow:
    """A row as the intake writes it into an engine's store."""

    def __init__(self, levels):
        self.count = len(levels)
        self.records = pack_records(levels)
        self.words = records_to_words(self.records)

    @property
    def fits(self):
        return len(self.words) <= STORE_WORDS

    def levels(self):
        return unpack_records(words_to_records(self.words), self.count)

    def requantize(self):
        requantized = requantize_records(words_to_records(self.words))
        stored = StoredRow([])
        stored.count = self.count
        stored.records = requantize_records(self.records)
        stored.words = records_to_words(requantized)[:len(self.words)]
        return stored


def requantize_levels(levels):
    return [halve(level) for level in levels]


def payload_words(payload, first_row, discarded):
    """64-bit payload words as (data, keep, last, user) tuples."""
    words = []
    for start in range(0, len(payload), 8):
        chunk = payload[start:start + 8]
        data = 0
        for index, value in enumerate(chunk):
            data |= value << (8 * index)
        last = start + 8 >= len(payload)
        keep = (1 << len(chunk)) - 1
        user = (2 if first_row else 0) | (1 if (last and discarded) else 0)
        words.append((data, keep, int(last), user))
    return words
