"""Coding groups, bins, context selection and context initialization."""

NUM_CTX = 60
CTX_CGF = 0
CTX_SIG = 2
CTX_GT1 = 50
CTX_GT2 = 58
GROUP = 16

CONTEXT_BIN = "c"
BYPASS_BIN = "b"
TERMINATING_BIN = "t"

# INITIALIZATION SLOPES AND OFFSETS
INIT_CGF = (-10, 90)
INIT_SIG = ((-8, 64), (-6, 72), (-4, 80))
INIT_GT1 = (-4, 62)
INIT_GT2 = (-2, 56)


def clip(low, high, value):
    if value < low:
        return low
    if value > high:
        return high
    return value


def init_pair(slope, offset, slice_qp):
    pre = clip(1, 126, ((slope * clip(0, 51, slice_qp)) >> 4) + offset)
    if pre <= 63:
        return [63 - pre, 0]
    return [pre - 64, 1]


def init_contexts(slice_qp):
    contexts = []
    for index in range(NUM_CTX):
        if index < CTX_SIG:
            slope, offset = INIT_CGF
        elif index < CTX_GT1:
            slope, offset = INIT_SIG[(index - CTX_SIG) % 3]
        elif index < CTX_GT2:
            slope, offset = INIT_GT1
        else:
            slope, offset = INIT_GT2
        contexts.append(init_pair(slope, offset, slice_qp))
    return contexts


def reset_contexts():
    return [[0, 0] for _ in range(NUM_CTX)]


def copy_contexts(contexts):
    return [list(pair) for pair in contexts]


def exp_golomb_bins(value):
    bins = []
    k = 0
    while value >= (1 << k):
        bins.append(1)
        value -= 1 << k
        k += 1
    bins.append(0)
    for bit in range(k - 1, -1, -1):
        bins.append((value >> bit) & 1)
    return bins


def group_bins(group):
    """Bins of one coding group after its cgf bin, in coding order."""
    bins = []
    count = len(group)
    nonzero_seen = 0
    ones_seen = 0
    above_one = 0
    above_two = 0
    for i, level in enumerate(group):
        magnitude = abs(level)
        if i == count - 1 and nonzero_seen == 0:
            significant = 1
        else:
            neighbours = 0
            if i >= 1 and group[i - 1] != 0:
                neighbours += 1
            if i >= 2 and group[i - 2] != 0:
                neighbours += 1
            significant = int(level != 0)
            bins.append((CONTEXT_BIN, CTX_SIG + 3 * i + neighbours, significant))
        if not significant:
            continue
        greater1 = int(magnitude > 1)
        bins.append((CONTEXT_BIN, CTX_GT1 + 4 * above_one + min(ones_seen, 3), greater1))
        if greater1:
            greater2 = int(magnitude > 2)
            bins.append((CONTEXT_BIN, CTX_GT2 + above_two, greater2))
            if greater2:
                for bit in exp_golomb_bins(magnitude - 3):
                    bins.append((BYPASS_BIN, None, bit))
        bins.append((BYPASS_BIN, None, int(level < 0)))
        nonzero_seen += 1
        if magnitude == 1:
            ones_seen += 1
        if magnitude > 1:
            above_one = 1
        if magnitude > 2:
            above_two = 1
    return bins


def row_bins(levels):
    """Every bin of a row in coding order, ending with the terminating bin."""
    bins = []
    previous = 0
    for start in range(0, len(levels), GROUP):
        group = levels[start:start + GROUP]
        flag = int(any(group))
        bins.append((CONTEXT_BIN, CTX_CGF + previous, flag))
        if flag:
            bins.extend(group_bins(group))
        previous = flag
    bins.append((TERMINATING_BIN, None, 1))
    return bins


def bin_cycles(bins):
    """Split bins into engine cycles by the cycle rule."""
    cycles = []
    index = 0
    while index < len(bins):
        cycle = []
        if bins[index][0] != BYPASS_BIN:
            cycle.append(bins[index])
            index += 1
        bypass = 0
        while index < len(bins) and bins[index][0] == BYPASS_BIN and bypass < 4:
            cycle.append(bins[index])
            index += 1
            bypass += 1
        cycles.append(cycle)
    return cycles
