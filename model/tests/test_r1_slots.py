"""Slot, lag and fill arithmetic of every octave across n = 2^32, 2^35 and the wrap at 2^36."""

import random

from engine import LAGS, OCTAVES, Engine, bin_index, octaves_of, signed32

N_MASK = (1 << 36) - 1
BOUNDARIES = (1 << 32, 1 << 35, 1 << 36)
UPDATES_BEFORE = 40
UPDATES_AFTER = 40
RESTART_AT = 55


class RecordingEngine(Engine):
    def __init__(self, **options):
        super().__init__(**options)
        self.check_history = False
        self.added = []

    def add(self, half, index, square):
        self.added.append((index, square))
        super().add(half, index, square)


class FillFromIndex(RecordingEngine):
    """Wrong on purpose: takes the fill from the octave index j instead of a count."""

    def octave_update(self, octave, n, u, half):
        self.fill[octave] = min((n >> octave) & 31, 30)
        super().octave_update(octave, n, u, half)


def octave_errors(engine_class, octave, boundary, seed=1, **options):
    """Drive one octave's updates around a boundary and list every difference from first principles."""
    engine = engine_class(**options)
    engine.start()
    rng = random.Random(seed * 1000 + octave)
    values = []
    errors = []
    run_start = 0
    step = 1 << octave
    first = (boundary - UPDATES_BEFORE * step) & N_MASK
    for i in range(UPDATES_BEFORE + UPDATES_AFTER):
        if i == RESTART_AT:
            engine.restart()
            run_start = i
        n = (first + i * step) & N_MASK
        if octave not in octaves_of(n):
            errors.append(f"k={octave}: n={n:#x} does not update the octave")
        if octave > 0:
            between = (n + (step >> 1)) & N_MASK
            if octave in octaves_of(between):
                errors.append(f"k={octave}: n={between:#x} updates the octave")
        u = rng.getrandbits(32)
        values.append(u)
        engine.added = []
        engine.octave_update(octave, n, u, 0)
        expected = []
        for lag in LAGS:
            if i - run_start >= 2 * lag:
                difference = signed32(u - 2 * values[i - lag] + values[i - 2 * lag])
                expected.append((bin_index(octave, lag), difference * difference))
        if engine.added != expected:
            errors.append(f"k={octave}: update {i} at n={n:#x} added {len(engine.added)} terms,"
                          f" {len(expected)} expected, or other values")
        if engine.fill[octave] != min(i - run_start + 1, 30):
            errors.append(f"k={octave}: fill {engine.fill[octave]} after update {i}")
    return errors


def all_errors(engine_class, **options):
    errors = []
    for boundary in BOUNDARIES:
        for octave in range(OCTAVES):
            errors += octave_errors(engine_class, octave, boundary, **options)
    return errors


def test_octave_sets_at_the_boundaries():
    for boundary in BOUNDARIES:
        n = boundary & N_MASK
        assert list(octaves_of(n)) == list(range(32))
        assert list(octaves_of((n - 1) & N_MASK)) == [0]
        for octave in range(32):
            assert list(octaves_of(n + (1 << octave))) == list(range(octave + 1))


def test_slots_lags_and_fill_of_every_octave():
    errors = all_errors(RecordingEngine)
    assert not errors, "\n".join(errors[:20])


def test_a_32_bit_counter_is_caught():
    errors = all_errors(RecordingEngine, counter_bits=32)
    assert errors, "the check missed a 32-bit sample counter"
    failing = {int(error.split(":")[0][2:]) for error in errors}
    assert failing == set(range(28, 32)), failing


def test_fill_taken_from_n_is_caught():
    errors = all_errors(FillFromIndex)
    assert errors, "the check missed a fill count taken from n"


def naive_bins(words, start_n, restart_positions=(0,)):
    """Bins by the definition: per octave the list of its samples since the last restart."""
    bins = [0] * 256
    terms = [0] * 256
    series = [[] for _ in range(OCTAVES)]
    for position, u in enumerate(words):
        if position in restart_positions:
            series = [[] for _ in range(OCTAVES)]
        n = (start_n + position) & N_MASK
        for octave in range(OCTAVES):
            if n % (1 << octave):
                continue
            history = series[octave]
            for lag in LAGS:
                if len(history) >= 2 * lag:
                    difference = signed32(u - 2 * history[-lag] + history[-2 * lag])
                    index = bin_index(octave, lag)
                    bins[index] = min(bins[index] + difference * difference, (1 << 64) - 1)
                    terms[index] += 1
            history.append(u)
    return bins, terms


def test_engine_against_definition_through_the_wrap():
    rng = random.Random(7)
    for start in ((1 << 36) - 300, (1 << 32) - 300, (1 << 35) - 37):
        words = [rng.getrandbits(20) for _ in range(700)]
        engine = Engine()
        engine.load_n(start)
        engine.start()
        for position, u in enumerate(words):
            if position == 350:
                engine.restart()
            engine.take(u)
        bins, terms = naive_bins(words, start, (0, 350))
        assert engine.bins[0] == bins
        assert engine.terms[0] == terms
