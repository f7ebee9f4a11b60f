# ============================================================================
# trellis.py    number formats, recursions and combiner
# ============================================================================

# Every recursion is run twice in step: once in SM_WIDTH-bit modulo
# arithmetic as the hardware does it, and once in unbounded integers with
# None for a masked state. A vector is a tuple (exact, metric, mask). Each
# compare and each distance of the modulo version is checked against the
# exact one, and ModuloError is raised on the first disagreement.

# ----------------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------------

STATES = 32
RUN_MAX = 7
LLR_MAX = 31
MARKER = -32
GROUP_01 = 1
GROUP_10 = 2

ALL_VALID = (1 << STATES) - 1
END_KEEP = sum(1 << (4 * r) for r in range(RUN_MAX + 1))


class Format:
    def __init__(self, width, divisor=None):
        self.width = width
        self.divisor = divisor or 1 << (10 - width)
        self.branch_max = LLR_MAX // self.divisor
        self.scale = self.divisor
        self.modulus = 1 << width
        self.modmask = self.modulus - 1
        self.half = 1 << (width - 1)

    def __repr__(self):
        return f"Format({self.width})"


FORMATS = {8: Format(8), 7: Format(7)}


class ModuloError(Exception):
    pass


class MonotoneError(Exception):
    pass


def branch_metric(fmt, llr):
    magnitude = abs(llr) // fmt.divisor
    return magnitude if llr >= 0 else -magnitude


def group_of(pattern, position):
    return GROUP_10 if (pattern >> (position % 16)) & 1 else GROUP_01


# ----------------------------------------------------------------------------
# Start vectors
# ----------------------------------------------------------------------------

def start_forward(fmt):
    exact = [0 if s % 4 == 0 else None for s in range(STATES)]
    return exact, [0] * STATES, END_KEEP


def start_backward(fmt):
    return [0] * STATES, [0] * STATES, ALL_VALID


def end_mask(vector):
    exact, metric, mask = vector
    kept = [value if s % 4 == 0 else None for s, value in enumerate(exact)]
    return kept, metric, mask & END_KEEP


# ----------------------------------------------------------------------------
# Checked compare
# ----------------------------------------------------------------------------

def max2(fmt, a, b):
    """Return the larger of two (exact, metric, valid) triples."""
    if a[2] and b[2]:
        take_a = ((a[1] - b[1]) & fmt.modmask) < fmt.half
        if take_a != (a[0] >= b[0]):
            raise ModuloError(
                f"{fmt}: modulo compare of {a[1]} and {b[1]} "
                f"disagrees with exact {a[0]} and {b[0]}")
        return a if take_a else b
    return a if a[2] else b


def column_maxima(fmt, vector):
    exact, metric, mask = vector
    maxima = []
    for q in range(4):
        leaves = [(exact[s], metric[s], (mask >> s) & 1) for s in range(q, STATES, 4)]
        low = max2(fmt, max2(fmt, leaves[0], leaves[1]), max2(fmt, leaves[2], leaves[3]))
        high = max2(fmt, max2(fmt, leaves[4], leaves[5]), max2(fmt, leaves[6], leaves[7]))
        maxima.append(max2(fmt, low, high))
    return maxima


def reference(fmt, maxima):
    return max2(fmt, max2(fmt, maxima[0], maxima[1]), max2(fmt, maxima[2], maxima[3]))


# ----------------------------------------------------------------------------
# Recursions
# ----------------------------------------------------------------------------

def forward_step(fmt, vector, bm, group, end, maxima=None):
    exact, metric, mask = vector
    if maxima is None:
        maxima = column_maxima(fmt, vector)

    new_exact = [None] * 4 + exact[:28]
    new_metric = [0] * 4 + metric[:28]
    new_mask = (mask << 4) & ALL_VALID
    for q in range(4):
        column_exact, column_metric, column_valid = maxima[q ^ group]
        if column_valid:
            new_exact[q] = column_exact + bm
            new_mask |= 1 << q
        new_metric[q] = (column_metric + bm) & fmt.modmask

    result = (new_exact, new_metric, new_mask)
    if end:
        result = end_mask(result)
    return result


def backward_step(fmt, vector, bm, group, end):
    if end:
        vector = end_mask(vector)
    exact, metric, mask = vector
    modmask = fmt.modmask

    new_exact = [None] * STATES
    new_metric = [0] * STATES
    new_mask = 0
    for p in range(4):
        source = p ^ group
        reset_valid = (mask >> source) & 1
        reset = (exact[source] + bm if reset_valid else None,
                 (metric[source] + bm) & modmask,
                 reset_valid)
        for r in range(RUN_MAX):
            s = 4 * r + p
            stay = 4 * (r + 1) + p
            best = max2(fmt, (exact[stay], metric[stay], (mask >> stay) & 1), reset)
            new_exact[s], new_metric[s] = best[0], best[1]
            new_mask |= best[2] << s
        s = 4 * RUN_MAX + p
        new_exact[s], new_metric[s] = reset[0], reset[1]
        new_mask |= reset_valid << s

    # A path valid from run length r + 1 is valid from r, so backward metrics
    # never increase with run length and run length 0 holds each column's
    # maximum, also in the modulo compare that the hardware makes.
    for p in range(4):
        for r in range(RUN_MAX):
            longer = 4 * (r + 1) + p
            if (new_mask >> longer) & 1:
                shorter = 4 * r + p
                if not (new_mask >> shorter) & 1 or new_exact[shorter] < new_exact[longer]:
                    raise MonotoneError(f"backward metric rises with run length at state {longer}")
                if ((new_metric[p] - new_metric[longer]) & modmask) >= fmt.half:
                    raise MonotoneError(f"backward state {longer} leads run length 0 in the modulo compare")
    return new_exact, new_metric, new_mask


# ----------------------------------------------------------------------------
# Combiner
# ----------------------------------------------------------------------------

def distances(fmt, vector, maxima=None):
    exact, metric, mask = vector
    if maxima is None:
        maxima = column_maxima(fmt, vector)
    ref_exact, ref_metric, ref_valid = reference(fmt, maxima)
    result = [None] * STATES
    if not ref_valid:
        return result
    for s in range(STATES):
        if (mask >> s) & 1:
            distance = (ref_metric - metric[s]) & fmt.modmask
            if distance != ref_exact - exact[s]:
                raise ModuloError(
                    f"{fmt}: distance {distance} of state {s} disagrees with "
                    f"exact {ref_exact - exact[s]}")
            result[s] = distance
    return result


def combine(fmt, forward, backward, group, forward_maxima=None):
    """Extrinsic LLR of one real step from A_t and the end-masked D_{t+1}."""
    source = distances(fmt, forward, forward_maxima)
    target = distances(fmt, backward)

    sum_zero = None
    for s in range(4 * RUN_MAX):
        if source[s] is not None and target[s + 4] is not None:
            total = source[s] + target[s + 4]
            if sum_zero is None or total < sum_zero:
                sum_zero = total

    sum_one = None
    for p in range(4):
        destination = target[p ^ group]
        if destination is None:
            continue
        for r in range(RUN_MAX + 1):
            if source[4 * r + p] is not None:
                total = source[4 * r + p] + destination
                if sum_one is None or total < sum_one:
                    sum_one = total

    if sum_one is None and sum_zero is None:
        return 0
    if sum_one is None:
        return -LLR_MAX
    if sum_zero is None:
        return LLR_MAX
    return max(-LLR_MAX, min(LLR_MAX, (sum_zero - sum_one) * fmt.scale))
