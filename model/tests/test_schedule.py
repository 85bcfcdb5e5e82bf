"""Cycle model: same sums as the functional engine, bounded queue, swap and host-read latencies."""

import random

from engine import Engine
from schedule import QUEUE_DEPTH, Schedule, burst_run

BURST = 1 << 32


def functional(start_n, words, swap_at=None):
    engine = Engine()
    engine.load_n(start_n)
    engine.start()
    for word in words:
        if swap_at is not None and engine.n == swap_at:
            engine.set_half(1 - engine.active)
        engine.take(word)
    return engine


def half_content(schedule, half):
    content = [0] * 256
    for bank in schedule.banks:
        for (entry_half, index), total in bank.memory.items():
            if entry_half == half and (entry_half, index) in bank.valid:
                content[index] = total
    return content


def random_words(count, seed):
    rng = random.Random(seed)
    return [rng.getrandbits(32) for _ in range(count)]


def test_pipeline_sums_equal_functional_sums_through_a_swap_in_the_burst():
    start = BURST - 48
    words = random_words(900, 11)
    swap_at = BURST + 1
    schedule = burst_run(start, len(words), host=("alternate", 0), swap_at=swap_at, words=words)
    engine = functional(start, words, swap_at)
    assert schedule.shadow == 0 and schedule.swap is None
    assert schedule.shadow_bins() == engine.shadow_bins()
    assert half_content(schedule, 1) == [engine.bins[1][b] if engine.valid[1][b] else 0
                                         for b in range(256)]
    assert schedule.saturated == engine.saturated


def pipeline_sums(forward_depth, stream):
    """Feed one bank's pipeline with (bin, square) per cycle, None for an idle cycle."""
    schedule = Schedule({"forward_depth": forward_depth})
    bank = schedule.banks[0]
    expected = {}
    for t, update in enumerate(stream):
        if update is not None:
            index, square = update
            schedule.issue(bank, 0, index, square, t)
            expected[index] = min(expected.get(index, 0) + square, (1 << 64) - 1)
        schedule.retire(bank, t)
    for t in range(len(stream), len(stream) + 4):
        schedule.retire(bank, t)
    return {index: bank.memory[(0, index)] for index in expected}, expected


def back_to_back_stream():
    rng = random.Random(13)
    stream = []
    for _ in range(400):
        choice = rng.random()
        if choice < 0.1:
            stream.append(None)
        else:
            square = (1 << 62) if rng.random() < 0.05 else rng.getrandbits(40)
            stream.append((rng.randrange(3), square))
    return stream


def test_forwarding_covers_updates_one_to_three_cycles_apart():
    stream = back_to_back_stream()
    distances = {t - s for t in range(len(stream)) for s in range(max(0, t - 3), t)
                 if stream[t] and stream[s] and stream[t][0] == stream[s][0]}
    assert distances == {1, 2, 3}
    got, expected = pipeline_sums(3, stream)
    assert got == expected
    assert (1 << 64) - 1 in got.values()


def test_two_deep_forwarding_is_caught():
    try:
        got, expected = pipeline_sums(2, back_to_back_stream())
    except AssertionError as error:
        assert "while its write is performed" in str(error)
    else:
        assert got != expected


def test_same_bin_updates_are_at_least_eight_cycles_apart():
    # The bank issues eight steps of distinct bins per octave update, so forwarding never
    # triggers in a real schedule; the test records that distance.
    schedule = burst_run(BURST - 64, 64 + 512, 16.0, host=("even", 0))
    assert schedule.closest_same_bin >= 8, schedule.closest_same_bin


def test_queue_holds_the_longest_burst_with_host_reads():
    for period in (16.5, 16.0):
        for host in (None, ("even", 0), ("alternate", 0)):
            schedule = burst_run(BURST - 64, 64 + 1024, period, host=host)
            assert schedule.drops == 0
            assert schedule.peak <= QUEUE_DEPTH
            assert schedule.host_latency <= 17


def test_a_short_queue_overflows_at_the_burst():
    schedule = burst_run(BURST - 64, 64 + 512, 16.5, options={"queue_depth": 8})
    assert schedule.drops > 0


def test_swap_inside_the_burst_is_pending_for_under_200_cycles():
    schedule = burst_run(BURST - 16, 300, swap_at=BURST + 1, host=("even", 0))
    assert 100 < schedule.swap_latency < 200, schedule.swap_latency
