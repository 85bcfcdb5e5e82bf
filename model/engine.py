"""Functional model of the multi-tau engine: octaves, history, fill counts, bins and halves."""

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
OCTAVES = 32
LAGS = range(8, 16)
BINS = 256
FILL_LIMIT = 30


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value >> 31 else value


def trailing_zeros32(value):
    value &= MASK32
    if value == 0:
        return OCTAVES - 1
    return (value & -value).bit_length() - 1


def octaves_of(n):
    """Octaves that sample n updates: 0 to tz(n[31:0]), all 32 when n[31:0] is zero."""
    return range(trailing_zeros32(n) + 1)


def bin_index(octave, lag):
    return 8 * octave + lag - 8


def bin_address(octave, lag, half):
    """Bank (0 even, 1 odd) and macro address {half, k[4:1], m - 8}."""
    return octave & 1, (half << 7) | ((octave >> 1) << 3) | (lag - 8)


class HistoryError(AssertionError):
    pass


class Engine:
    """Engine state after a core reset; every method is one event seen by the engine."""

    def __init__(self, counter_bits=36):
        self.counter_bits = counter_bits
        self.counter_mask = (1 << counter_bits) - 1
        self.n = 0
        self.count = 0
        self.run_id = 0
        self.fill = [0] * OCTAVES
        # Each slot holds (value, octave index j, run) so that reads can be checked.
        self.history = [[None] * 32 for _ in range(OCTAVES)]
        self.bins = [[0] * BINS for _ in range(2)]
        self.valid = [[False] * BINS for _ in range(2)]
        self.terms = [[0] * BINS for _ in range(2)]
        self.active = 0
        self.swap_n = 0
        self.swap_count = 0
        self.restart_n = 0
        self.restart_count = 0
        self.restart_flag = [False, False]
        self.saturated = [False, False]
        self.running = False
        self.check_history = True

    # Host and restart events

    def load_n(self, value):
        assert not self.running
        self.n = value & ((1 << 36) - 1)

    def start(self):
        assert not self.running
        self.running = True
        self.restart()

    def stop(self):
        self.running = False

    def restart(self):
        self.fill = [0] * OCTAVES
        self.run_id += 1
        self.restart_n = self.n
        self.restart_count = self.count
        self.restart_flag[self.active] = True

    def set_half(self, wanted):
        """Change of the wanted active half at a point where no sample is in flight."""
        if wanted == self.active:
            return False
        self.valid[wanted] = [False] * BINS
        self.terms[wanted] = [0] * BINS
        self.restart_flag[wanted] = False
        self.active = wanted
        self.swap_n = self.n
        self.swap_count = self.count
        return True

    @property
    def shadow(self):
        return 1 - self.active

    def shadow_bins(self):
        half = self.shadow
        return [self.bins[half][b] if self.valid[half][b] else 0 for b in range(BINS)]

    def shadow_terms(self):
        half = self.shadow
        return [self.terms[half][b] if self.valid[half][b] else 0 for b in range(BINS)]

    # Samples

    def take(self, u, half=None):
        """Take sample u with the present n; half is the half that it was queued with."""
        if half is None:
            half = self.active
        n = self.n
        for octave in octaves_of(n):
            self.octave_update(octave, n, u, half)
        self.n = (self.n + 1) & ((1 << 36) - 1)
        self.count = (self.count + 1) & MASK64

    def octave_update(self, octave, n, u, half):
        j = (n & self.counter_mask) >> octave
        period = 1 << (self.counter_bits - octave)
        fill = self.fill[octave]
        slots = self.history[octave]
        for lag in LAGS:
            if fill >= 2 * lag:
                near = self.read(slots, j, lag, period)
                far = self.read(slots, j, 2 * lag, period)
                difference = signed32(u - 2 * near + far)
                self.add(half, bin_index(octave, lag), difference * difference)
        slots[j & 31] = (u & MASK32, j, self.run_id)
        self.fill[octave] = min(fill + 1, FILL_LIMIT)

    def read(self, slots, j, distance, period):
        entry = slots[(j - distance) & 31]
        if self.check_history:
            if entry is None or entry[2] != self.run_id or entry[1] != (j - distance) % period:
                raise HistoryError(f"slot of j - {distance} at j = {j} holds {entry}")
        return 0 if entry is None else entry[0]

    def add(self, half, index, square):
        base = self.bins[half][index] if self.valid[half][index] else 0
        total = base + square
        if total > MASK64:
            total = MASK64
            bank = (index >> 3) & 1
            self.saturated[bank] = True
        self.bins[half][index] = total
        self.valid[half][index] = True
        self.terms[half][index] += 1


def octave_updates_between(first_n, first_count, end_count, octave):
    """Samples of octave k among counts [first_count, end_count) when n = first_n at first_count."""
    total = end_count - first_count
    period = 1 << octave
    offset = (-first_n) % period
    if total <= offset:
        return 0
    return (total - offset - 1) // period + 1


def expected_terms(interval_start, interval_end, restarts, skipped_per_lag=lambda lag: 2 * lag):
    """Host-side term count of every bin from the indices.

    interval_start and interval_end are (n, count) at the swap boundaries. restarts lists (n, count)
    of the restarts inside the interval or before it, in order; the last one before the interval
    also matters, because its first updates may lie in the interval. After a restart the first 2m
    updates of an octave add nothing to its lag m.
    """
    terms = [0] * BINS
    start_n, start_count = interval_start
    _, end_count = interval_end
    runs = []
    points = sorted(restarts, key=lambda item: item[1])
    for position, (n, count) in enumerate(points):
        stop = points[position + 1][1] if position + 1 < len(points) else end_count
        runs.append((n, count, stop))
    for run_n, run_count, run_stop in runs:
        low = max(run_count, start_count)
        high = min(run_stop, end_count)
        if high <= low:
            continue
        low_n = (run_n + (low - run_count)) & ((1 << 36) - 1)
        for octave in range(OCTAVES):
            before = octave_updates_between(run_n, run_count, low, octave)
            inside = octave_updates_between(low_n, low, high, octave)
            for lag in LAGS:
                skipped = max(0, skipped_per_lag(lag) - before)
                terms[bin_index(octave, lag)] += max(0, inside - skipped)
    return terms
