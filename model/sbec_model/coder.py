"""Binary arithmetic coder with buffered-byte carry resolution."""
from .tables import NEXT_LPS, NEXT_MPS, RANGE_LPS
from .syntax import CONTEXT_BIN, TERMINATING_BIN, bin_cycles


class ArithmeticEncoder:
    def __init__(self):
        self.low = 0
        self.range = 510
        self.bits_left = 23
        self.buffered = 0xFF
        self.pending = 0
        self.output = bytearray()
        self.carries = 0
        self.carried_chains = 0

    def _emit(self, value):
        self.output.append(value & 0xFF)

    def _renormalize(self):
        while self.range < 256:
            self.range <<= 1
            self.low <<= 1
            self.bits_left -= 1

    def _write_out(self):
        while self.bits_left < 12:
            lead = self.low >> (24 - self.bits_left)
            self.bits_left += 8
            self.low &= (1 << (32 - self.bits_left)) - 1
            if lead == 0xFF:
                self.pending += 1
            elif self.pending > 0:
                carry = lead >> 8
                if carry:
                    self.carries += 1
                    if self.pending > 1:
                        self.carried_chains += 1
                self._emit(self.buffered + carry)
                for _ in range(self.pending - 1):
                    self._emit(0xFF + carry)
                self.buffered = lead & 0xFF
                self.pending = 1
            else:
                self.buffered = lead
                self.pending = 1

    def encode(self, context, value):
        state, mps = context
        lps = RANGE_LPS[state][(self.range >> 6) & 3]
        self.range -= lps
        if value != mps:
            self.low += self.range
            self.range = lps
            if state == 0:
                context[1] = 1 - mps
            context[0] = NEXT_LPS[state]
        else:
            context[0] = NEXT_MPS[state]
        self._renormalize()
        self._write_out()

    def encode_bypass(self, values):
        count = len(values)
        number = 0
        for value in values:
            number = (number << 1) | value
        self.low = (self.low << count) + self.range * number
        self.bits_left -= count
        self._write_out()

    def encode_terminate(self):
        self.range -= 2
        self.low += self.range
        self.range = 2
        self._renormalize()
        self._write_out()

    def payload_bytes(self):
        """Payload length as known right after the terminating bin."""
        return len(self.output) + self.pending + (25 - self.bits_left + 7) // 8

    def flush(self):
        if (self.low >> (32 - self.bits_left)) != 0:
            self._emit(self.buffered + 1)
            for _ in range(self.pending - 1):
                self._emit(0x00)
            self.low -= 1 << (32 - self.bits_left)
        else:
            if self.pending > 0:
                self._emit(self.buffered)
            for _ in range(self.pending - 1):
                self._emit(0xFF)
        tail = []
        count = 24 - self.bits_left
        for bit in range(count - 1, -1, -1):
            tail.append(((self.low >> 8) >> bit) & 1)
        tail.append(1)
        while len(tail) % 8:
            tail.append(0)
        for start in range(0, len(tail), 8):
            value = 0
            for bit in tail[start:start + 8]:
                value = (value << 1) | bit
            self._emit(value)
        return bytes(self.output)


def encode_bins(bins, contexts):
    """Code a row's bins; contexts are updated in place. Returns payload and predicted length."""
    encoder = ArithmeticEncoder()
    predicted = None
    for cycle in bin_cycles(bins):
        bypass = []
        for kind, index, value in cycle:
            if kind == CONTEXT_BIN:
                encoder.encode(contexts[index], value)
            elif kind == TERMINATING_BIN:
                encoder.encode_terminate()
                predicted = encoder.payload_bytes()
            else:
                bypass.append(value)
        if bypass:
            encoder.encode_bypass(bypass)
    payload = encoder.flush()
    return payload, predicted
