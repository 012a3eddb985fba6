"""Arithmetic decoder and syntax parser for row payloads."""
from .syntax import CTX_CGF, CTX_GT1, CTX_GT2, CTX_SIG, GROUP, copy_contexts
from .tables import NEXT_LPS, NEXT_MPS, RANGE_LPS


class DecodeError(Exception):
    pass


class ArithmeticDecoder:
    def __init__(self, payload):
        self.payload = payload
        self.position = 0
        self.range = 510
        self.value = 0
        for _ in range(9):
            self.value = (self.value << 1) | self._read_bit()

    def _read_bit(self):
        byte = self.position >> 3
        if byte >= len(self.payload):
            raise DecodeError("read past the end of the payload")
        bit = (self.payload[byte] >> (7 - (self.position & 7))) & 1
        self.position += 1
        return bit

    def _renormalize(self):
        while self.range < 256:
            self.range <<= 1
            self.value = (self.value << 1) | self._read_bit()

    def decode(self, context):
        state, mps = context
        lps = RANGE_LPS[state][(self.range >> 6) & 3]
        self.range -= lps
        if self.value < self.range:
            value = mps
            context[0] = NEXT_MPS[state]
        else:
            self.value -= self.range
            self.range = lps
            value = 1 - mps
            if state == 0:
                context[1] = 1 - mps
            context[0] = NEXT_LPS[state]
        self._renormalize()
        return value

    def decode_bypass(self):
        self.value = (self.value << 1) | self._read_bit()
        if self.value >= self.range:
            self.value -= self.range
            return 1
        return 0

    def decode_terminate(self):
        self.range -= 2
        if self.value >= self.range:
            return 1
        self._renormalize()
        return 0

    def check_end(self):
        """The last bit read is the stop bit, followed by zeros to the end."""
        if self.position == 0 or self.position > 8 * len(self.payload):
            raise DecodeError("stop bit outside the payload")
        last = self.position - 1
        if (self.payload[last >> 3] >> (7 - (last & 7))) & 1 != 1:
            raise DecodeError("stop bit is not 1")
        if 8 * len(self.payload) - self.position >= 8:
            raise DecodeError("payload continues after the stop bit")
        while self.position < 8 * len(self.payload):
            if self._read_bit():
                raise DecodeError("nonzero alignment bit")


def _decode_exp_golomb(decoder):
    value = 0
    k = 0
    while decoder.decode_bypass():
        value += 1 << k
        k += 1
        if k > 20:
            raise DecodeError("Exp-Golomb prefix too long")
    suffix = 0
    for _ in range(k):
        suffix = (suffix << 1) | decoder.decode_bypass()
    return value + suffix


def _decode_group(decoder, contexts, count):
    group = [0] * count
    nonzero_seen = 0
    ones_seen = 0
    above_one = 0
    above_two = 0
    for i in range(count):
        if i == count - 1 and nonzero_seen == 0:
            significant = 1
        else:
            neighbours = 0
            if i >= 1 and group[i - 1] != 0:
                neighbours += 1
            if i >= 2 and group[i - 2] != 0:
                neighbours += 1
            significant = decoder.decode(contexts[CTX_SIG + 3 * i + neighbours])
        if not significant:
            continue
        magnitude = 1
        if decoder.decode(contexts[CTX_GT1 + 4 * above_one + min(ones_seen, 3)]):
            magnitude = 2
            if decoder.decode(contexts[CTX_GT2 + above_two]):
                magnitude = 3 + _decode_exp_golomb(decoder)
        negative = decoder.decode_bypass()
        group[i] = -magnitude if negative else magnitude
        nonzero_seen += 1
        if magnitude == 1:
            ones_seen += 1
        if magnitude > 1:
            above_one = 1
        if magnitude > 2:
            above_two = 1
    return group


def decode_row(payload, contexts, beats):
    """Decode one row payload. Returns the levels and the context states at the row's end."""
    contexts = copy_contexts(contexts)
    decoder = ArithmeticDecoder(payload)
    total = 4 * beats
    levels = []
    previous = 0
    for start in range(0, total, GROUP):
        count = min(GROUP, total - start)
        flag = decoder.decode(contexts[CTX_CGF + previous])
        if flag:
            levels.extend(_decode_group(decoder, contexts, count))
        else:
            levels.extend([0] * count)
        previous = flag
    if decoder.decode_terminate() != 1:
        raise DecodeError("terminating bin is 0")
    decoder.check_end()
    return levels, contexts
