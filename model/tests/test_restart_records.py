"""Restart records, the host's term count from them, and starts that keep the fill counts."""

import random

from engine import (BINS, FILL_LIMIT, OCTAVES, Engine, HistoryError, HostCount, RestartRecord,
                    bin_index, expected_terms)
from scenarios import slot_writes

N_MASK = (1 << 36) - 1

# Worked example of the specification (Term counts): the registers after the flip that closes
# the fifth hour's interval
EXAMPLE_START = 71_999_999_990
EXAMPLE_END = 0x14_F46B03E7
EXAMPLE_FIRST = (0x1_D6EEC933, 0x11_D6EEC933)
EXAMPLE_LAST = (0x3_94E735AC, 0x13_94E735AC)


def octave_updates(run, interval, octave):
    """Position in its run of every octave update of a run inside an interval, by enumeration."""
    run_n, run_count, run_end = run
    start, end = interval
    period = 1 << octave
    first_j = -(-run_n // period)
    positions = []
    j = first_j
    while True:
        count = run_count + j * period - run_n
        if count >= min(run_end, end):
            return positions
        if count >= start:
            positions.append((j, j - first_j))
        j += 1


def test_worked_example_by_enumeration():
    interval = (EXAMPLE_START, EXAMPLE_END)
    runs = [(0, 0, EXAMPLE_FIRST[1]),
            (EXAMPLE_FIRST[0], EXAMPLE_FIRST[1], EXAMPLE_LAST[1]),
            (EXAMPLE_LAST[0], EXAMPLE_LAST[1], EXAMPLE_END)]
    assert EXAMPLE_END == 89_999_999_975
    assert EXAMPLE_FIRST == (7_900_940_595, 76_620_417_331)
    assert EXAMPLE_LAST == (15_383_082_412, 84_102_559_148)

    # per run: the range of j = n[35:27], updates inside, updates before, terms of lag 15
    table = [(25, 58, 34, 537, 34), (59, 114, 56, 0, 26), (115, 158, 44, 0, 14)]
    total = 0
    for run, (low, high, inside, before, terms) in zip(runs, table):
        updates = octave_updates(run, interval, 27)
        assert (updates[0][0] % 512, updates[-1][0] % 512, len(updates)) == (low, high, inside)
        assert updates[0][1] == before
        counted = sum(1 for _, position in updates if position >= 30)
        assert counted == terms
        total += counted
    assert total == 74

    # with the last restart alone, the first run would reach it, and the count would be 104
    alone = [(0, 0, EXAMPLE_LAST[1]), runs[2]]
    counted = [sum(1 for _, position in octave_updates(run, interval, 27) if position >= 30)
               for run in alone]
    assert counted == [90, 14]


def test_worked_example_by_the_host_count():
    record = (2, EXAMPLE_FIRST, EXAMPLE_LAST)
    terms = expected_terms((EXAMPLE_START, EXAMPLE_END), (0, 0), record)
    assert terms[bin_index(27, 15)] == 74

    # the interval before ended 1,188,493,040 samples after a restart
    restart_count = EXAMPLE_START - 1_188_493_040
    carried = (restart_count % (1 << 36), restart_count)
    terms = expected_terms((EXAMPLE_START, EXAMPLE_END), carried, record)
    assert terms[bin_index(27, 15)] == 53


def record_of(engine):
    record = engine.shadow_record
    return record.number, record.first, record.last


def test_records_per_half():
    engine = Engine()
    assert record_of(engine) == (0, (0, 0), (0, 0))
    engine.load_n(100)
    engine.start()
    for _ in range(10):
        engine.take(1)
    engine.restart()
    for _ in range(5):
        engine.take(1)
    engine.set_half(1)
    assert record_of(engine) == (2, (100, 0), (110, 10))
    assert engine.shadow == 0

    # the new active half starts at zero and leaves the shadow's record alone
    engine.restart()
    engine.take(1)
    assert record_of(engine) == (2, (100, 0), (110, 10))
    engine.set_half(0)
    assert record_of(engine) == (1, (115, 15), (115, 15))

    # a half that becomes active clears its number and keeps its indices
    engine.set_half(1)
    assert record_of(engine) == (0, (100, 0), (110, 10))

    # the number stops at 15
    for _ in range(20):
        engine.take(1)
        engine.restart()
    engine.set_half(0)
    number, first, last = record_of(engine)
    assert number == 15 and first == (117, 17) and last == (136, 36)


def random_history(seed, intervals=8):
    """An engine driven through intervals with 0 to 3 restarts each, and what the host reads."""
    rng = random.Random(seed)
    engine = Engine()
    engine.load_n(((1 << 36) - rng.randrange(1, 4000)) if seed % 2 else rng.randrange(1 << 36))
    engine.start()
    reads = []
    for interval in range(intervals):
        restarts = rng.choice([0, 1, 2, 2, 3])
        points = sorted(rng.randrange(1, 900) for _ in range(restarts))
        length = rng.randrange(max(points + [0]) + 1, 1200)
        for position in range(length):
            for _ in range(points.count(position)):
                engine.restart()
            engine.take(rng.getrandbits(32))
        engine.set_half(1 - engine.active)
        reads.append((engine.swap_count, record_of(engine), engine.shadow_terms()))
    return reads


def test_host_count_equals_the_engine_terms():
    exact = inexact = 0
    for seed in range(12):
        host = HostCount()
        for end, record, terms in random_history(seed):
            derived = host.close(end, record)
            if record[0] >= 3:
                assert derived is None
                inexact += 1
            else:
                assert derived == terms, (seed, end, record)
                exact += 1
    assert exact > 50 and inexact > 5


def test_a_count_from_the_last_restart_alone_is_caught():
    caught = 0
    for seed in range(12):
        host = HostCount()
        for end, record, terms in random_history(seed):
            start, carried = host.start, host.carried
            host.close(end, record)
            if record[0] == 2 and max(terms) > 0:
                alone = expected_terms((start, end), carried, (1, record[2], record[2]))
                caught += alone != terms
    assert caught > 5


def test_a_kept_start_keeps_the_fill_counts():
    engine = Engine()
    engine.load_n(0)
    engine.start()
    for _ in range(40):
        engine.take(3)
    assert engine.fill[0] == FILL_LIMIT and not engine.fill_kept
    engine.stop()
    engine.start(keep_fill=True)
    assert engine.fill[0] == FILL_LIMIT and engine.fill_kept
    assert record_of(engine) == (0, (0, 0), (0, 0))
    engine.set_half(1)
    assert record_of(engine) == (2, (0, 0), (40, 40))

    # an ordinary start clears the counts again, but not FILL_KEPT
    engine.stop()
    engine.start()
    assert engine.fill == [0] * OCTAVES and engine.fill_kept


def test_an_unwritten_history_slot_is_refused():
    engine = Engine()
    engine.load_n(1 << 31)
    engine.start()
    engine.take(5)
    engine.fill = [FILL_LIMIT] * OCTAVES
    engine.stop()
    engine.load_n(1 << 32)
    engine.start(keep_fill=True)
    try:
        engine.take(7)
    except HistoryError as error:
        assert "never written" in str(error)
    else:
        raise AssertionError("a read of an unwritten slot passed")


def kept_engine(wrong_octave=None):
    """The specification's three steps, with a slot fault in one octave when asked."""

    class Engine_(Engine):
        def octave_update(self, octave, n, u, half):
            if octave == wrong_octave:
                n ^= 1 << (octave + 2)
            super().octave_update(octave, n, u, half)

    engine = Engine_()
    engine.check_history = wrong_octave is None
    rng = random.Random(5)
    kept = [(h % 32 + 1) << 31 for h in range(32)]
    for last, samples in slot_writes(kept + kept[:4]):
        engine.stop()
        engine.load_n(last - samples + 1)
        engine.start()
        for _ in range(samples):
            engine.take(rng.getrandbits(32))
    fills = []
    for load in kept + kept[:4]:
        engine.stop()
        engine.load_n(load)
        engine.start(keep_fill=True)
        engine.take(rng.getrandbits(32))
        fills.append(min(engine.fill))
    return engine, fills


def test_kept_starts_fill_every_octave_and_reach_every_bin():
    engine, fills = kept_engine()
    assert fills[29] == FILL_LIMIT
    assert all(engine.valid[0])
    assert min(engine.terms[0][bin_index(k, 15)] for k in range(OCTAVES)) >= 2
    assert min(engine.terms[0][bin_index(k, 8)] for k in range(OCTAVES)) >= 16
    assert all(engine.bins[0])


def test_a_wrong_slot_in_octave_20_changes_its_bins():
    right, _ = kept_engine()
    wrong, _ = kept_engine(wrong_octave=20)
    changed = [index // 8 for index in range(BINS) if right.bins[0][index] != wrong.bins[0][index]]
    assert set(changed) == {20}


def test_a_restart_with_no_sample_since_replaces_the_last():
    # power-up: an ADC reset's restart with the engine stopped, then the first start
    engine = Engine()
    engine.restart()
    engine.load_n(77)
    engine.start()
    engine.set_half(1)
    assert record_of(engine) == (1, (77, 0), (77, 0))

    # stop, ADC reset, load and start in mid-interval: one restart more, with the start's n
    for _ in range(50):
        engine.take(1)
    engine.stop()
    engine.restart()
    engine.load_n(1 << 33)
    engine.start()
    for _ in range(10):
        engine.take(1)
    engine.restart()
    engine.restart()
    engine.set_half(0)
    assert record_of(engine) == (2, ((1 << 33), 50), ((1 << 33) + 10, 60))

    # the first restart after a swap counts although no sample came since the last one
    engine.restart()
    engine.set_half(1)
    assert record_of(engine) == (1, ((1 << 33) + 10, 60), ((1 << 33) + 10, 60))


def test_a_folded_record_keeps_the_count_exact():
    # one ADC reset in the first hour after power-up (design review C9): 38 + 37 terms
    reset_at = 9_000_000_000
    end = 18_000_000_000
    terms = expected_terms((0, end), None, (2, (0, 0), (reset_at % (1 << 36), reset_at)))
    assert terms[bin_index(27, 15)] == 38 + 37


def test_a_record_that_counts_every_restart_is_caught():
    class Unfolded(RestartRecord):
        def add(self, point, sampled):
            super().add(point, True)

    engine = Engine()
    engine.records = [Unfolded(), Unfolded()]
    engine.restart()
    engine.start()
    engine.set_half(1)
    assert record_of(engine)[0] == 2
