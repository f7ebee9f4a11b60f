# ============================================================================
# test_trellis.py    unit tests of formats, recursions and combiner
# ============================================================================

import pytest

from model import trellis
from model.block import decode_track
from model.trellis import FORMATS, GROUP_01, GROUP_10, ModuloError

WITNESS_LLRS = [31] + [-31] * 4 + [31] * 7
WITNESS_GROUPS = [1, 1, 1, 2, 2, 2, 2, 2, 1, 1, 1, 2]


def run_forward(fmt, llrs, groups):
    vector = trellis.start_forward(fmt)
    for llr, group in zip(llrs, groups):
        vector = trellis.forward_step(fmt, vector, trellis.branch_metric(fmt, llr), group, False)
    return vector


# ----------------------------------------------------------------------------
# Branch metrics
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("width, llr, expected", [
    (8, 31, 7), (8, -31, -7), (8, -7, -1), (8, 3, 0), (8, -4, -1),
    (7, 31, 3), (7, -31, -3), (7, -15, -1), (7, 7, 0), (7, -8, -1),
])
def test_branch_metric_truncates_toward_zero(width, llr, expected):
    assert trellis.branch_metric(FORMATS[width], llr) == expected


def test_format_constants():
    assert (FORMATS[8].branch_max, FORMATS[8].scale, FORMATS[8].half) == (7, 4, 128)
    assert (FORMATS[7].branch_max, FORMATS[7].scale, FORMATS[7].half) == (3, 8, 64)


# ----------------------------------------------------------------------------
# Spread witness
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("width, column, spread", [
    (8, [56, 42, 28, 28, 14, 14, 0, -14], 70),
    (7, [24, 18, 12, 12, 6, 6, 0, -6], 30),
])
def test_witness_distances_are_exact(width, column, spread):
    fmt = FORMATS[width]
    vector = run_forward(fmt, WITNESS_LLRS, WITNESS_GROUPS)
    exact, metric, mask = vector
    assert [exact[4 * r] for r in range(8)] == column
    assert all((mask >> (4 * r)) & 1 for r in range(8))
    assert all(metric[s] == exact[s] % fmt.modulus for s in range(32) if (mask >> s) & 1)

    distance = trellis.distances(fmt, vector)
    assert distance[0] == 0
    assert distance[28] == spread
    backward = trellis.end_mask(trellis.start_backward(fmt))
    assert -31 <= trellis.combine(fmt, vector, backward, GROUP_01) <= 31


def test_modulo_compare_error_is_caught():
    fmt = FORMATS[8]
    high = (120, 120, 1)
    low = (-30, -30 % 256, 1)
    with pytest.raises(ModuloError):
        trellis.max2(fmt, high, low)
    assert trellis.max2(fmt, (100, 100, 1), (-20, 236, 1))[0] == 100


def test_seven_bit_rejects_half_scale_witness():
    fmt = FORMATS[7]
    halved = trellis.Format(8, divisor=2)
    vector = trellis.start_forward(fmt)
    with pytest.raises(ModuloError):
        for llr, group in zip(WITNESS_LLRS, WITNESS_GROUPS):
            bm = trellis.branch_metric(halved, llr)
            vector = trellis.forward_step(fmt, vector, bm, group, False)
        trellis.column_maxima(fmt, vector)


# Codeword length 17 with only positions 0 and 16 in group 10 lets two run
# lengths of one column differ by 10B, so halved branch metrics break the
# root compare of the column tree at both widths.
COUNTER_LLRS = [31 if t in (7, 9, 17, 25, 30, 31, 32, 33) else -31 for t in range(34)] + [0] * 30


@pytest.mark.parametrize("width", [8, 7])
def test_column_tree_counterexample(width):
    halved = trellis.Format(width, divisor=1 << (9 - width))
    with pytest.raises(ModuloError):
        decode_track(halved, COUNTER_LLRS, True, 17, 0x0001, 1)
    decode_track(FORMATS[width], COUNTER_LLRS, True, 17, 0x0001, 1)


# ----------------------------------------------------------------------------
# Masks and combiner
# ----------------------------------------------------------------------------

def masked_reference_vector(masked_metric):
    exact = [None] * 32
    metric = [0] * 32
    exact[4] = 10
    metric[4] = 10
    exact[1] = 60
    metric[1] = 60
    metric[0] = masked_metric
    return exact, metric, (1 << 4) | (1 << 1)


def test_reference_comes_from_mask():
    fmt = FORMATS[8]
    distance = trellis.distances(fmt, masked_reference_vector(140))
    assert distance[1] == 0
    assert distance[4] == 50
    assert distance[0] is None

    backward = trellis.start_backward(fmt)
    results = {trellis.combine(fmt, masked_reference_vector(value), backward, GROUP_10)
               for value in (0, 140, 200, 255)}
    assert len(results) == 1


def test_empty_transition_rules():
    fmt = FORMATS[8]
    forward = trellis.start_forward(fmt)
    only_reset = ([None, None, 0] + [None] * 29, [0] * 32, 1 << 2)
    only_stay = ([None] * 4 + [0] + [None] * 27, [0] * 32, 1 << 4)
    empty = ([None] * 32, [0] * 32, 0)
    assert trellis.combine(fmt, forward, only_stay, GROUP_01) == -31
    assert trellis.combine(fmt, forward, only_reset, GROUP_10) == 31
    assert trellis.combine(fmt, forward, empty, GROUP_01) == 0


def test_seven_zeros_at_data_set_end():
    fmt = FORMATS[8]
    bits = [1, 1, 1, 1, 0, 0, 0, 1, 1, 0, 0, 0, 0, 0, 0, 0]
    llrs = [20 if bit else -20 for bit in bits]
    windows = decode_track(fmt, llrs, True, 16, 0x0000, 1)
    outputs = dict(windows[0])
    assert sorted(outputs) == list(range(16))
    assert all(outputs[t] < 0 for t in range(9, 16))

    vector = trellis.start_forward(fmt)
    for t, llr in enumerate(llrs):
        vector = trellis.forward_step(fmt, vector, trellis.branch_metric(fmt, llr),
                                      GROUP_01, t == 15)
    assert (vector[2] >> 28) & 1


def test_single_group_10_position_is_zero():
    fmt = FORMATS[8]
    llrs = [31, -5, 12, 31, -31, 31, 7, -2, 31, 31, -9, 4, 20, -20, 31, 3]
    assert trellis.group_of(1 << 5, 5) == GROUP_10
    assert trellis.group_of(1 << 5, 21) == GROUP_10
    assert trellis.group_of(1 << 5, 4) == GROUP_01
    windows = decode_track(fmt, llrs, True, 16, 1 << 5, 1)
    outputs = dict(windows[0])
    assert outputs[5] == -31
    assert any(outputs[t] > -31 for t in outputs if t != 5)


def test_forced_end_at_last_real_step():
    fmt = FORMATS[8]
    llrs = [31, -5, 12, 31, -31, 31, 7, -2, 31, 31, -9, 4, 20, -20, 31, 3, 9, -9, 31, 31]
    windows = decode_track(fmt, llrs, True, 16, 1 << 3, 1)
    outputs = dict(windows[0])
    assert sorted(outputs) == list(range(20))
    assert outputs[3] == -31
    assert outputs[19] == -31


def test_backward_monotone_check_fails_on_rising_input():
    fmt = FORMATS[8]
    exact = [4 * (s // 4) for s in range(32)]
    vector = (exact, [value % fmt.modulus for value in exact], trellis.ALL_VALID)
    with pytest.raises(trellis.MonotoneError):
        trellis.backward_step(fmt, vector, 0, GROUP_01, False)


def test_backward_monotone_check_fails_on_modulo_lead():
    # With the reset source of column 1 masked, run lengths 0 and 1 of that
    # column come out 140 apart: ordered in exact metrics, but beyond the
    # 8-bit modulo compare.
    fmt = FORMATS[8]
    exact = [0] * 32
    exact[5] = 200
    exact[9] = 60
    vector = (exact, [value % fmt.modulus for value in exact], trellis.ALL_VALID & ~1)
    with pytest.raises(trellis.MonotoneError, match="modulo"):
        trellis.backward_step(fmt, vector, 0, GROUP_01, False)
