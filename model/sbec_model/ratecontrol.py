"""Settings and the rate controller as a transaction-level model."""
from .syntax import clip

NUM_ENGINES = 3
HISTORY_WORDS = 256
FULLNESS_MAX = (1 << 24) - 1
QP_LIMIT = 51
FRAC = (0, 2, 4, 5)

# REGISTER ADDRESSES
REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_SLICES = 0x020
REG_ROWS = 0x024
REG_BEATS = 0x028
REG_ROW_TIME = 0x02C
REG_DRAIN = 0x030
REG_MARK = 0x034
REG_ROW_TARGET = 0x038
REG_QP_LIMITS = 0x03C
REG_SLICE_QP = 0x040

SETTINGS_REGISTERS = (REG_SLICES, REG_ROWS, REG_BEATS, REG_ROW_TIME, REG_DRAIN, REG_MARK,
                      REG_ROW_TARGET, REG_QP_LIMITS, REG_SLICE_QP)

DEFAULTS = {
    REG_SLICES: 3,
    REG_ROWS: 16,
    REG_BEATS: 480,
    REG_ROW_TIME: 0,
    REG_DRAIN: 0,
    REG_MARK: 0xFFFFFF,
    REG_ROW_TARGET: 1024,
    REG_QP_LIMITS: 51 << 8,
    REG_SLICE_QP: 0x1A1A1A1A,
}

MASKS = {
    REG_SLICES: 0x7,
    REG_ROWS: 0x1FF,
    REG_BEATS: 0x7FFF,
    REG_ROW_TIME: 0xFFFFFF,
    REG_DRAIN: 0xFFFFFF,
    REG_MARK: 0xFFFFFF,
    REG_ROW_TARGET: 0xFFFF,
    REG_QP_LIMITS: 0x3F3F,
    REG_SLICE_QP: 0x3F3F3F3F,
}


class Settings:
    """One settings set as the registers hold it, with the fields clipped where used."""

    def __init__(self, registers=None, num_engines=NUM_ENGINES):
        self.registers = dict(DEFAULTS)
        self.num_engines = num_engines
        for address, value in (registers or {}).items():
            self.registers[address] = value & MASKS[address]

    def changed(self, registers):
        merged = dict(self.registers)
        merged.update(registers)
        return Settings(merged, self.num_engines)

    @property
    def slices(self):
        return clip(1, self.num_engines, self.registers[REG_SLICES])

    @property
    def rows(self):
        return clip(1, 256, self.registers[REG_ROWS])

    @property
    def beats(self):
        value = self.registers[REG_BEATS]
        return 16384 if value == 0 else min(value, 16384)

    @property
    def row_time(self):
        return self.registers[REG_ROW_TIME]

    @property
    def drain(self):
        return self.registers[REG_DRAIN]

    @property
    def mark(self):
        return self.registers[REG_MARK]

    @property
    def row_target(self):
        return max(1, self.registers[REG_ROW_TARGET])

    @property
    def qp_min(self):
        return self.registers[REG_QP_LIMITS] & 0x3F

    @property
    def qp_max(self):
        return min(QP_LIMIT, (self.registers[REG_QP_LIMITS] >> 8) & 0x3F)

    def slice_qp(self, slice_index):
        return (self.registers[REG_SLICE_QP] >> (8 * slice_index)) & 0x3F

    def geometry(self):
        return (self.slices, self.rows, self.beats)


def log_size(value):
    """L(x): six times the base-2 logarithm in steps of 1/6, for x >= 1."""
    msb = value.bit_length() - 1
    below = ((value << 2) >> msb) & 3
    return 6 * msb + FRAC[below]


def phi(fullness, mark):
    half = mark >> 1
    if fullness <= half:
        return 0
    if fullness <= half + (mark >> 2):
        return 1
    if fullness <= mark:
        return 3
    return 6


def reencode_rule(fullness, bits, mark):
    return fullness <= mark and fullness + bits > mark


class Verdict:
    def __init__(self, reencode, qp=None, big=False, still_over=False):
        self.reencode = reencode
        self.qp = qp
        self.big = big
        self.still_over = still_over


class RateController:
    """Fullness, verdicts, history and quantizers, driven by an ordered list of events."""

    def __init__(self, settings, num_engines=NUM_ENGINES):
        self.num_engines = num_engines
        self.fullness = 0
        self.active = [settings] * num_engines
        self.globals = settings
        self.pending = None
        self.switched = [True] * num_engines
        self.valid = [[0, 0] for _ in range(num_engines)]
        self.slot = [0] * num_engines
        self.count = [0] * num_engines
        self.history = [0] * HISTORY_WORDS
        self.qp = [0] * num_engines
        self.quantizers = []
        self.rows_accepted = 0
        self.reencodes = 0
        self.still_over = 0
        self.big_rows = 0
        self.new_slices = []
        for slice_index in range(settings.slices):
            self._first_quantizer(slice_index)

    # SETTINGS
    def _first_quantizer(self, slice_index):
        active = self.active[slice_index]
        value = clip(active.qp_min, active.qp_max, active.slice_qp(slice_index))
        self.qp[slice_index] = value
        self.quantizers.append((slice_index, value))

    def capture(self, settings):
        """A later set arrives; False when an earlier set is still pending."""
        if self.pending is not None:
            return False
        old = self.globals
        self.pending = settings
        if settings.geometry() != old.geometry():
            self.valid = [[0, 0] for _ in range(self.num_engines)]
        self.switched = [slice_index >= old.slices for slice_index in range(self.num_engines)]
        for slice_index in range(old.slices, self.num_engines):
            self.active[slice_index] = settings
        self._complete_switch()
        self._send_new_slices()
        return True

    def _switch(self, slice_index):
        if self.pending is None or self.switched[slice_index]:
            return
        if self.pending.geometry() != self.active[slice_index].geometry():
            self.valid[slice_index] = [0, 0]
        self.active[slice_index] = self.pending
        self.switched[slice_index] = True
        self._complete_switch()

    def _complete_switch(self):
        if not all(self.switched):
            return
        old_slices = self.globals.slices
        self.globals = self.pending
        self.pending = None
        self.new_slices = list(range(old_slices, self.globals.slices))

    def _send_new_slices(self):
        # a judged row's quantizer leaves ahead of the first quantizers of new slices
        for slice_index in self.new_slices:
            self._first_quantizer(slice_index)
        self.new_slices = []

    # DRAIN
    def tick(self):
        self.fullness = max(0, self.fullness - self.globals.drain)

    # ROW END
    def _end_frame(self, slice_index):
        self.valid[slice_index][self.slot[slice_index]] = 1
        self.slot[slice_index] ^= 1
        self.count[slice_index] = 0
        self._switch(slice_index)

    def row_end(self, slice_index, payload_bytes, frame_first, fits, second):
        if frame_first and self.count[slice_index] != 0:
            self._end_frame(slice_index)
        mark = self.globals.mark
        bits = 8 * payload_bytes
        before = self.fullness
        crosses = reencode_rule(before, bits, mark)
        if not second and fits and crosses:
            self.reencodes += 1
            return Verdict(True)
        self.fullness = min(FULLNESS_MAX, before + bits)
        verdict = Verdict(False)
        if not second and not fits and crosses:
            self.big_rows += 1
            verdict.big = True
        if second and before + bits > mark:
            self.still_over += 1
            verdict.still_over = True
        verdict.qp = self._accept(slice_index, payload_bytes, frame_first, second)
        return verdict

    def _address(self, slice_index, row):
        return (slice_index * self.active[slice_index].rows + row) % HISTORY_WORDS

    def _accept(self, slice_index, payload_bytes, frame_first, second):
        self.rows_accepted += 1
        row = 0 if frame_first else self.count[slice_index]
        entry_qp = self.qp[slice_index] + (6 if second else 0)
        entry = ((entry_qp & 0x3F) << 16) | min(payload_bytes, 0xFFFF)
        address = self._address(slice_index, row)
        shift = 32 * self.slot[slice_index]
        word = self.history[address] & ~(0xFFFFFFFF << shift)
        self.history[address] = word | (entry << shift)
        self.count[slice_index] = row + 1
        if row >= self.active[slice_index].rows - 1:
            self._end_frame(slice_index)
        value = self.next_quantizer(slice_index)
        self.qp[slice_index] = value
        self.quantizers.append((slice_index, value))
        self._send_new_slices()
        return value

    def base(self, slice_index):
        active = self.active[slice_index]
        word = self.history[self._address(slice_index, self.count[slice_index])]
        sizes = []
        for slot in range(2):
            if self.valid[slice_index][slot]:
                entry = (word >> (32 * slot)) & 0xFFFFFFFF
                qp = (entry >> 16) & 0x3F
                payload_bytes = entry & 0xFFFF
                sizes.append(qp + log_size(max(1, payload_bytes)))
        if not sizes:
            return active.slice_qp(slice_index)
        if len(sizes) == 1:
            size = sizes[0]
        else:
            size = (sizes[0] + sizes[1] + 1) >> 1
        return size - log_size(active.row_target)

    def next_quantizer(self, slice_index):
        active = self.active[slice_index]
        step = phi(self.fullness, self.globals.mark)
        return clip(active.qp_min, active.qp_max, self.base(slice_index) + step)
