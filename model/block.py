# ============================================================================
# block.py    untimed block model from detector ports
# ============================================================================

import multiprocessing
import os

from model import trellis
from model.trellis import FORMATS, MARKER

# The model is untimed. It does not model the flush gap, the latency or a
# block buffer overflow, so it gives the outputs of a sender that keeps to
# rules S1 to S5.

RESET_DROP = 3
ARM_QUIET = 128
MARKER_SPACING = 1024
LANES = 8
TRACKS = 4
WINDOW = 64
PAYLOAD = 5
LENGTH_MIN = 16


# ----------------------------------------------------------------------------
# Stimulus building
# ----------------------------------------------------------------------------

def marker():
    return MARKER


def packet(length, pattern):
    """Five payload symbols, as signed LLR codes, for length and pattern."""
    value = (length & 0xFF) | ((pattern & 0xFFFF) << 8)
    return [(value >> (5 * i)) & 0x1F for i in range(PAYLOAD)]


def idle(count):
    return [(1, [0] * LANES, [0] * LANES) for _ in range(count)]


def reset(count):
    return [(0, [0] * LANES, [0] * LANES) for _ in range(count)]


def lanes_cycle(symbols):
    """One cycle from a list of eight symbols, None for an invalid lane."""
    valid = [0 if symbol is None else 1 for symbol in symbols]
    llr = [0 if symbol is None else symbol for symbol in symbols]
    return (1, valid, llr)


# ----------------------------------------------------------------------------
# Port parsing
# ----------------------------------------------------------------------------

class DataSet:
    def __init__(self, lane, epoch, number):
        self.lane = lane
        self.epoch = epoch
        self.number = number
        self.symbols = []
        self.cycles = []
        self.ended = False


def parse(cycles):
    """Split the detector stream into data sets and configurations."""
    data_sets = [[] for _ in range(LANES)]
    configs = {}

    # The epoch counts reset assertions, so it is 0 before the first one
    # and every symbol accepted after the first reset has epoch 1 or more.
    epoch = 0
    in_reset = True
    initialised = False
    release = None
    armed = False
    quiet = 0
    current = [None] * LANES
    count = [0] * LANES
    last_marker = None
    payload = []
    payload_left = 0
    payload_good = False

    def close_all():
        for lane in range(LANES):
            if current[lane] is not None:
                data_sets[lane].append(current[lane])
                current[lane] = None

    for edge, (rst_n, valid, llr) in enumerate(cycles):

        # reset and arming
        if not rst_n:
            if not in_reset:
                close_all()
            if not in_reset or edge == 0:
                epoch += 1
            in_reset = True
            continue
        if in_reset:
            in_reset = False
            if edge == 0:
                continue
            initialised = True
            release = edge
            armed = False
            quiet = 0
            current = [None] * LANES
            count = [0] * LANES
            last_marker = None
            payload_left = 0
        if not initialised or edge < release + RESET_DROP:
            continue
        if not armed:
            if any(valid[lane] and llr[lane] == MARKER for lane in range(LANES)):
                quiet = 0
            else:
                quiet += 1
                armed = quiet >= ARM_QUIET
            continue

        # lanes
        for lane in range(LANES):
            if not valid[lane]:
                continue
            symbol = llr[lane]

            if lane == 0 and payload_left:
                payload.append(symbol & 0x3F)
                payload_left -= 1
                if payload_left == 0 and payload_good:
                    value = 0
                    for i, code in enumerate(payload):
                        value |= (code & 0x1F) << (5 * i)
                    length = value & 0xFF
                    if all(code < 0x20 for code in payload) and length >= LENGTH_MIN:
                        configs[(epoch, current[0].number)] = (length, (value >> 8) & 0xFFFF)
                continue

            if symbol == MARKER:
                if current[lane] is not None:
                    current[lane].ended = True
                    data_sets[lane].append(current[lane])
                current[lane] = DataSet(lane, epoch, count[lane])
                count[lane] += 1
                if lane == 0:
                    payload_good = last_marker is None or edge - last_marker >= MARKER_SPACING
                    last_marker = edge
                    payload = []
                    payload_left = PAYLOAD
                continue

            if current[lane] is not None:
                current[lane].symbols.append(symbol)
                current[lane].cycles.append(edge)

    # a data set still open is kept unterminated
    close_all()
    return data_sets, configs


# ----------------------------------------------------------------------------
# Track decoding
# ----------------------------------------------------------------------------

def decode_track(fmt, llrs, terminated, length, pattern, window_count):
    """Extrinsic LLRs of windows 0 to window_count - 1, as lists by window."""
    steps = len(llrs)
    bms = [trellis.branch_metric(fmt, x) for x in llrs]
    groups = [trellis.group_of(pattern, t % length) for t in range(steps)]
    ends = [t % length == length - 1 for t in range(steps)]
    if terminated and steps:
        ends[steps - 1] = True

    # forward over the windows that are decoded
    forward = []
    forward_maxima = []
    vector = trellis.start_forward(fmt)
    for t in range(min(steps, WINDOW * window_count)):
        maxima = trellis.column_maxima(fmt, vector)
        forward.append(vector)
        forward_maxima.append(maxima)
        vector = trellis.forward_step(fmt, vector, bms[t], groups[t], ends[t], maxima)

    windows = []
    for n in range(window_count):
        first = WINDOW * n
        after = first + WINDOW

        # acquisition over window n + 1, or the boundary start
        vector = trellis.start_backward(fmt)
        if after < steps:
            acquired_last = min(steps, after + WINDOW) - 1
            for t in range(acquired_last, after - 1, -1):
                end = ends[t]
                vector = trellis.backward_step(fmt, vector, bms[t], groups[t], end)

        # backward and combiner
        outputs = []
        for t in range(min(steps, after) - 1, first - 1, -1):
            if ends[t]:
                vector = trellis.end_mask(vector)
            value = trellis.combine(fmt, forward[t], vector, groups[t], forward_maxima[t])
            outputs.append((t, value))
            vector = trellis.backward_step(fmt, vector, bms[t], groups[t], False)
        windows.append(outputs)
    return windows


def decode_set(fmt, data_set, config):
    """Output records of one data set in slot order."""
    length, pattern = config
    tracks = []
    for k in range(TRACKS):
        llrs = data_set.symbols[k::TRACKS]
        cycles = data_set.cycles[k::TRACKS]
        steps = len(llrs)
        if data_set.ended:
            window_count = -(-steps // WINDOW)
        else:
            # Without its marker, slot (k, n) starts only once window n + 1 of
            # track k is closed by a step of window n + 2.
            window_count = max(0, (steps - 1) // WINDOW - 1)
        windows = decode_track(fmt, llrs, data_set.ended, length, pattern, window_count)
        tracks.append((windows, cycles))

    # An open data set sends a window only once the slot after its own has
    # started, because the backward pass runs in that next slot.
    slots = []
    most = max(len(windows) for windows, _ in tracks)
    for n in range(most):
        for k in range(TRACKS):
            if n >= len(tracks[k][0]):
                if not data_set.ended:
                    break
                continue
            slots.append((k, n))
        else:
            continue
        break
    if not data_set.ended:
        slots = slots[:-1]

    records = []
    for k, n in slots:
        windows, cycles = tracks[k]
        for t, value in windows[n]:
            records.append({
                "llr": value,
                "track": k,
                "window": n % 256,
                "set": data_set.number,
                "step": t,
                "in_cycle": cycles[t],
                "epoch": data_set.epoch,
            })
    return records


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

def decode_task(task):
    width, data_set, config = task
    return decode_set(FORMATS[width], data_set, config)


def run(cycles, width=8, workers=None):
    """Per lane, the output records for a list of (rst_n, valid, llr) cycles."""
    data_sets, configs = parse(cycles)
    tasks = []
    owners = []
    for lane in range(LANES):
        for data_set in data_sets[lane]:
            config = configs.get((data_set.epoch, data_set.number))
            if config is not None:
                tasks.append((width, data_set, config))
                owners.append(lane)

    # decode data sets in parallel when there is enough work
    if workers is None:
        workers = int(os.environ.get("MODEL_WORKERS", "8"))
    symbols = sum(len(task[1].symbols) for task in tasks)
    if workers > 1 and symbols > 20000:
        with multiprocessing.get_context("fork").Pool(workers) as pool:
            results = pool.map(decode_task, tasks, chunksize=1)
    else:
        results = [decode_task(task) for task in tasks]

    lanes = [[] for _ in range(LANES)]
    for lane, records in zip(owners, results):
        lanes[lane].extend(records)
    return lanes
