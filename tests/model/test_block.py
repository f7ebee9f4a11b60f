# ============================================================================
# test_block.py    unit tests of the block model from detector ports
# ============================================================================

import random

from model import block
from model.block import idle, lanes_cycle, marker, packet, reset

LENGTH = 40
PATTERN = 0x5A3C


def marker_group():
    return [lanes_cycle([marker()] * 8)]


def payload(symbols):
    return [lanes_cycle([symbol] + [None] * 7) for symbol in symbols]


def data(count, seed):
    rng = random.Random(seed)
    return [lanes_cycle([rng.randint(-31, 31), rng.randint(-31, 31)] + [None] * 6)
            for _ in range(count)]


def armed_start():
    return reset(4) + idle(3 + block.ARM_QUIET)


def test_arming_ignores_early_marker():
    cycles = reset(4) + idle(20) + marker_group() + payload(packet(LENGTH, PATTERN))
    cycles += data(300, 1) + idle(128)
    first = len(cycles)
    cycles += marker_group() + payload(packet(LENGTH, PATTERN)) + idle(128)
    cycles += data(600, 2) + idle(128) + marker_group()
    lanes = block.run(cycles)
    assert lanes[0] and lanes[1]
    assert all(record["set"] == 0 and record["in_cycle"] > first for record in lanes[0] + lanes[1])
    assert all(record["epoch"] == 1 for record in lanes[0])


def test_marker_group_straddling_reset_is_ignored():
    early_lanes = [None] * 4 + [marker()] * 4
    late_lanes = [marker()] * 4 + [None] * 4
    cycles = reset(3) + [(0,) + lanes_cycle(early_lanes)[1:]] + idle(block.RESET_DROP + 5)
    cycles += [lanes_cycle(late_lanes)] + payload(packet(LENGTH, PATTERN)) + data(600, 3)
    cycles += marker_group() + idle(128)
    assert block.run(cycles) == [[] for _ in range(8)]


def test_arming_needs_quiet_edges():
    tail = payload(packet(LENGTH, PATTERN)) + data(300, 12) + idle(800) + marker_group()
    cycles = reset(4) + idle(2 + block.ARM_QUIET) + marker_group() + tail
    assert block.run(cycles)[0] == []
    cycles = reset(4) + idle(3 + block.ARM_QUIET) + marker_group() + tail
    assert len(block.run(cycles)[0]) == 300


def test_early_packet_is_dropped():
    cycles = armed_start() + marker_group() + payload(packet(LENGTH, PATTERN)) + idle(128)
    cycles += data(600, 4)
    cycles += marker_group() + payload(packet(LENGTH, PATTERN)) + idle(128)
    cycles += data(600, 5) + idle(400) + marker_group()
    lanes = block.run(cycles)
    assert {record["set"] for record in lanes[0]} == {0}
    assert len(lanes[0]) == 150 * 4


def test_bad_payload_drops_packet_without_shift():
    good = packet(LENGTH, PATTERN)
    bit_five = list(good)
    bit_five[2] = -1
    with_marker = list(good)
    with_marker[1] = marker()

    results = []
    for symbols in (good, bit_five, with_marker):
        cycles = armed_start() + marker_group() + payload(symbols) + data(600, 6)
        cycles += idle(500) + marker_group() + payload(good) + data(300, 7)
        cycles += idle(128) + marker_group()
        results.append(block.run(cycles)[0])
        data_sets, _ = block.parse(cycles)
        assert [len(data_set.symbols) for data_set in data_sets[0]] == [600, 300, 0]
    assert {record["set"] for record in results[0]} == {0, 1}
    for lane in results[1:]:
        assert {record["set"] for record in lane} == {1}
        assert lane == [record for record in results[0] if record["set"] == 1]


def test_short_length_is_dropped():
    cycles = armed_start() + marker_group() + payload(packet(15, PATTERN)) + data(300, 8)
    cycles += idle(800) + marker_group()
    assert block.run(cycles)[0] == []
    cycles = armed_start() + marker_group() + payload(packet(16, PATTERN)) + data(300, 8)
    cycles += idle(800) + marker_group()
    assert len(block.run(cycles)[0]) == 300


def test_no_configuration_gives_no_output():
    cycles = armed_start() + marker_group() + data(600, 9) + idle(800) + marker_group()
    assert block.run(cycles) == [[] for _ in range(8)]


def test_output_order():
    cycles = armed_start() + marker_group() + payload(packet(LENGTH, PATTERN)) + idle(128)
    cycles += data(4 * 150 + 2, 10) + idle(400) + marker_group()
    records = block.run(cycles)[1]
    assert len(records) == 602
    slots = []
    for record in records:
        key = (record["window"], record["track"])
        if not slots or slots[-1] != key:
            slots.append(key)
    assert slots == [(n, k) for n in range(3) for k in range(4)]
    for n, k in slots:
        steps = [record["step"] for record in records if (record["window"], record["track"]) == (n, k)]
        last = min(64 * n + 63, 150 if k < 2 else 149)
        assert steps == list(range(last, 64 * n - 1, -1))


def test_unterminated_set_waits_for_the_next_slot():
    cycles = armed_start() + marker_group() + payload(packet(LENGTH, PATTERN)) + idle(128)
    cycles += data(4 * 150, 11)
    records = block.run(cycles)[0]
    assert {(record["window"], record["track"]) for record in records} == {(0, k) for k in range(3)}
