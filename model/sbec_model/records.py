"""Level records, store words and the requantizer."""

RECORDS_PER_WORD = 8
STORE_WORDS = 256
RUN_SPLIT = 32768
SHORT_RUN_MAX = 15
SHORT_LEVEL_MIN = -1024
SHORT_LEVEL_MAX = 1023


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def pack_records(levels):
    """Records of one row in intake order, without pads."""
    records = []
    run = 0
    for level in levels:
        if level == 0:
            run += 1
            if run == RUN_SPLIT:
                records.append(0x8000 | (RUN_SPLIT - 1))
                records.append(0)
                run = 0
            continue
        if run <= SHORT_RUN_MAX and SHORT_LEVEL_MIN <= level <= SHORT_LEVEL_MAX:
            records.append((run << 11) | (level & 0x7FF))
        else:
            records.append(0x8000 | run)
            records.append(level & 0xFFFF)
        run = 0
    return records


def records_to_words(records):
    """Store words of a row: records from [15:0] upward, pads in the last word."""
    words = []
    for start in range(0, len(records), RECORDS_PER_WORD):
        chunk = records[start:start + RECORDS_PER_WORD]
        chunk = chunk + [0] * (RECORDS_PER_WORD - len(chunk))
        word = 0
        for slot, record in enumerate(chunk):
            word |= record << (16 * slot)
        words.append(word)
    return words


def words_to_records(words):
    records = []
    for word in words:
        for slot in range(RECORDS_PER_WORD):
            records.append((word >> (16 * slot)) & 0xFFFF)
    return records


def unpack_records(records, count):
    """Levels of a row of count levels from its records; pads are skipped."""
    levels = []
    index = 0
    while index < len(records):
        record = records[index]
        if record == 0:
            index += 1
            continue
        if record & 0x8000:
            run = record & 0x7FFF
            if index + 1 >= len(records):
                raise ValueError("long record without its level")
            level = to_signed(records[index + 1], 16)
            index += 2
        else:
            run = (record >> 11) & 0xF
            level = to_signed(record, 11)
            index += 1
        levels.extend([0] * run)
        levels.append(level)
    if len(levels) > count:
        raise ValueError("records hold more levels than the row")
    levels.extend([0] * (count - len(levels)))
    return levels


def halve(level):
    magnitude = (abs(level) + 1) >> 1
    return -magnitude if level < 0 else magnitude


def requantize_records(records):
    """Double-step requantization of every record level; runs and pads stay."""
    result = []
    index = 0
    while index < len(records):
        record = records[index]
        if record == 0:
            result.append(0)
            index += 1
        elif record & 0x8000:
            result.append(record)
            result.append(halve(to_signed(records[index + 1], 16)) & 0xFFFF)
            index += 2
        else:
            level = halve(to_signed(record, 11))
            result.append((record & 0x7800) | (level & 0x7FF))
            index += 1
    return result
